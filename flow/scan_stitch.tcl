set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS BY CLOCK
# Seven chains on the core clock and one on the ring clock, so that no chain crosses a domain
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}

set domain_flops [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set domain_flops $clock $flops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set clocked_flops [expr {[llength [dict get $domain_flops core_clk]] + [llength [dict get $domain_flops ring_clk]]}]
if {$clocked_flops != $scan_flops} {
  error "$scan_flops scan flops, but $clocked_flops of them belong to exactly one chain clock"
}

# SYNCHRONIZERS
# A synchronizer's first stage may feed its second stage and nothing else, so the pair stays
# together in its chain, first stage ahead, and no chain ends on a first stage. First stages keep
# their RTL name; the second is the flop whose D the first drives, through an inverter at most.
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next_net NULL
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
        set next_net [[$load findITerm Y] getNet]
      }
    }
    set net $next_net
  }
  error "synchronizer stage [$inst getName] drives no second stage"
}

proc chain_units {flops} {
  set first_stages [dict create]
  foreach inst $flops {
    if {[regexp {[./]stage1(\$.*)?$} [$inst getName]]} {
      dict set first_stages [[second_stage $inst] getName] $inst
    }
  }
  set units {}
  foreach inst $flops {
    if {[regexp {[./]stage1(\$.*)?$} [$inst getName]]} {
      continue
    }
    if {[dict exists $first_stages [$inst getName]]} {
      lappend units [list {*}[flop_center $inst] [list [dict get $first_stages [$inst getName]] $inst]]
    } else {
      lappend units [list {*}[flop_center $inst] [list $inst]]
    }
  }
  return $units
}

# ORDER BY LOCATION
# A domain's flops are cut into vertical stripes of equal count, one a chain. Within a stripe the
# chain runs in bands 5 um tall, west to east and back, from south to north.
set band [expr {5 * $dbu}]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set chain_count [llength [lsearch -all $chain_clocks $clock]]
  set units [lsort -integer -index 0 [chain_units [dict get $domain_flops $clock]]]
  set per_chain [expr {int(ceil([llength $units] / double($chain_count)))}]
  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set ordered {}
    foreach unit [lrange $units [expr {$stripe * $per_chain}] [expr {($stripe + 1) * $per_chain - 1}]] {
      lassign $unit x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key [lindex $unit 2]]
    }
    set flops {}
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend chains $clock $flops
  }
}

# PORT NETS
# buffer_ports may already stand between a scan port and the core
proc scan_in_net {port} {
  upvar 1 block block
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc connect_scan_out {port net} {
  upvar 1 block block
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  $bterm disconnect
  $bterm connect $net
}

# STITCH
# SDFH has only QN, so every stage inverts what it passes on
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach {clock flops} $chains {
  set previous [scan_in_net "scan_in\[$index\]"]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect_scan_out "scan_out\[$index\]" $previous
  puts $chain_file "chain $index $clock [llength $flops]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  puts "Scan chain $index on $clock: [llength $flops] flops"
  incr index
}
close $chain_file

# The RTL's constant drivers of scan_out are left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
