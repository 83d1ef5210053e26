# Splits the logic of the branch-metric unit by the registers that it feeds: each lane's term
# registers, the pattern sums (out_bm) and the rest. Writes 'instance label...' lines for
# scripts/power/breakdown.py.  CONE_DB=6_final.odb CONE_OUT=cone.txt openroad -no_init -exit cone.tcl
read_db $::env(CONE_DB)
set block [ord::get_db_block]
array set tag {}

proc is_stop {master} {
  foreach pattern {DFF* SDF* ICG* fakeram*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Backward through the logic from a register's D pin, up to the registers and gates that drive it
proc walk {iterm label} {
  global tag
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_stop [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[info exists tag($name)] && $label in $tag($name)} {
      continue
    }
    lappend tag($name) $label
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        walk $input $label
      }
    }
  }
}

set registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match u_branch_metric* $name] || !([string match SDF* $master] || [string match DFF* $master])} {
    continue
  }
  if {[regexp {g_lane\\?\[(\d)\\?\]} $name -> lane]} {
    set label lane$lane
  } elseif {[string match *out_bm* $name]} {
    set label sum
  } else {
    set label other
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      walk $iterm $label
    }
  }
  incr registers
}
if {!$registers} {
  puts "CONE FAIL: no register of u_branch_metric in $::env(CONE_DB)"
  exit 1
}
set stream [open $::env(CONE_OUT) w]
foreach name [lsort [array names tag]] {
  puts $stream "$name [lsort -unique $tag($name)]"
}
close $stream
puts "CONE DONE: [array size tag] cells from $registers registers"
