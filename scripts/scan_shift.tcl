set design $::env(SCAN_DESIGN)
set out $::env(SCAN_OUT)
set chains 8

# DESIGN
if {[file extension $design] == ".odb"} {
  read_db $design
} else {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $design
  link_design mrd
}
set block [ord::get_db_block]

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

# Scan inputs and output ports reached from a net through buffers and inverters, with the
# number of inversions on the way
proc chain_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inversions
    if {$current == "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] != "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin == "SI"} {
        lappend loads [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] == "OUTPUT" && [regexp {^scan_out\[} [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
  }
  return $loads
}

# TRACE
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, and every QN inverts
set on_chain {}
set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_flops($chain) {}
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input == "NULL" || [$input getNet] == "NULL"} {
    fail "scan_in\[$chain\] is not connected"
  }
  set net [$input getNet]
  set length 0
  set inversions 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      fail "chain $chain ends at net [$net getName] after $length flops without reaching scan_out\[$chain\]"
    }
    if {[llength $loads] > 1} {
      fail "chain $chain forks at net [$net getName] after $length flops"
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind == "port"} {
      if {$object != "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain meets flop $name a second time"
    }
    dict set on_chain $name $chain
    lappend chain_flops($chain) $object
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net == "NULL"} {
      fail "chain $chain stops at flop $name, whose QN is not connected"
    }
  }
  if {$length == 0} {
    fail "chain $chain holds no flop"
  }
  lappend table [list $chain $length [expr {$inversions % 2}]]
}

# Every scan flop must lie on a chain
set scan_flops 0
set other_flops 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  } elseif {[regexp {^DFF} $master]} {
    incr other_flops
  }
}
puts "scan flops $scan_flops, other flops $other_flops"
if {[llength $missing] > 0} {
  fail "[llength $missing] scan flops lie on no chain, for example [lrange $missing 0 4]"
}

# FAULT
# A chain can be opened for the fault run: the middle flop's scan input is disconnected after the
# trace, so only the simulation can find it
if {[info exists ::env(SCAN_BREAK)] && $::env(SCAN_BREAK) != ""} {
  set broken $::env(SCAN_BREAK)
  if {![info exists chain_flops($broken)]} {
    fail "there is no chain $broken to open"
  }
  set flop [lindex $chain_flops($broken) [expr {[llength $chain_flops($broken)] / 2}]]
  [$flop findITerm SI] disconnect
  puts "scan input of [$flop getName] opened, on chain $broken"
}

set stream [open $out/chains.txt w]
foreach row $table {
  lassign $row chain length inverted
  puts $stream "$chain $length $inverted"
}
close $stream
write_verilog $out/netlist.v
puts "SCAN TRACE DONE"
