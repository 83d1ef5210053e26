/^module / {
  delete port
  header = $0
  sub(/^module [^(]*\(/, "", header)
  sub(/\);.*/, "", header)
  count = split(header, names, /, */)
  for (i = 1; i <= count; i++) {
    port[names[i]] = 1
  }
}

# Internal nodes stay out of the activity trace, which halves its cost. Flops and latches start
# with Q = 0 as in the RTL simulation, since the testbench expects quiet outputs from the start.
/^  (reg|wire) [^ ]+;$/ {
  name = $2
  sub(/;$/, "", name)
  if (!(name in port)) {
    print "  /*verilator tracing_off*/"
    if (name == "IQN") {
      print "  reg IQN = 1'b1;"
    } else {
      print
    }
    print "  /*verilator tracing_on*/"
    next
  }
}

{
  print
}
