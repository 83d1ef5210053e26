# The SAIF reader takes one top instance, and Verilator adds one for each package
/^ *\((INSTANCE|NET)/ {
  depth++
  if (depth == 1) {
    keep = ($2 == top)
  }
  if (keep) {
    print
  }
  next
}

/^ *\)$/ {
  closes_kept = (depth == 0 || keep)
  depth--
  if (closes_kept) {
    print
  }
  next
}

depth > 0 && !keep {
  next
}

# Verilator counts from time zero even when the trace opens later, so times move to the window
# that opened at "open". A net high at the opening gets one toggle too many, which can be undone
# exactly only for a net high in the whole window, the usual case of a static net.
/^\(DURATION [0-9]+\)$/ {
  duration = substr($2, 1, length($2) - 1) - open
  if (duration <= 0) {
    print "window.awk: the SAIF ends before the window opens" > "/dev/stderr"
    exit 1
  }
  print "(DURATION " duration ")"
  next
}

/\(T0 [0-9]+\) \(T1 [0-9]+\) .*\(TC [0-9]+\)\)$/ {
  # Wires of a flattened netlist carry '/', which the reader refuses. Only pins and ports are
  # annotated, and their names never do, so those wires are left out.
  if ($1 !~ /^\([A-Za-z0-9_.$\[\]\\]+$/) {
    next
  }
  indent = $0
  sub(/[^ ].*/, "", indent)
  high = $5
  sub(/\)/, "", high)
  high += 0
  toggles = $13
  sub(/\)\)/, "", toggles)
  toggles += 0
  if (high > duration) {
    print "window.awk: a net is high for longer than the window" > "/dev/stderr"
    exit 1
  }
  if (high == duration && toggles == 1) {
    toggles = 0
  }
  print indent $1 " (T0 " (duration - high) ") (T1 " high ") (TZ 0) (TX 0) (TB 0) (TC " toggles "))"
  next
}

{
  print
}
