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

# A unit is a flop, or a synchronizer's two stages, with its clock domain: the net on its clock
# pin, which is the root clock or one clock gate's output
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
    set domain [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $first_stages [$inst getName]]} {
      lappend units [list {*}[flop_center $inst] $domain [list [dict get $first_stages [$inst getName]] $inst]]
    } else {
      lappend units [list {*}[flop_center $inst] $domain [list $inst]]
    }
  }
  return $units
}

# Serpentine order in bands 5 um tall, west to east and back, from south to north
proc serpentine {units} {
  upvar 1 band band
  set ordered {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]
}

# ORDER BY CLOCK DOMAIN, THEN BY LOCATION
# Hold between two flops of one chain depends on the difference of their clock arrivals, which is
# small under one clock gate and up to 150 ps between gates of different units. Each chain therefore
# takes whole clock domains where it can: the domains are sorted by the x of their centroid and dealt
# out to the chains in that order, in equal counts of flops, so that a domain is cut at most where
# one chain ends. Within a chain the domains follow in serpentine order of their centroids, and
# the flops of each domain in serpentine order.
set band [expr {5 * $dbu}]
set chains {}
set domain_changes 0
foreach clock [lsort -unique $chain_clocks] {
  set chain_count [llength [lsearch -all $chain_clocks $clock]]
  set units [chain_units [dict get $domain_flops $clock]]
  set per_chain [expr {int(ceil([llength $units] / double($chain_count)))}]

  set by_domain [dict create]
  foreach unit $units {
    dict lappend by_domain [lindex $unit 2] $unit
  }
  set domains {}
  dict for {domain members} $by_domain {
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    set count [llength $members]
    lappend domains [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $domain [serpentine $members]]
  }

  # Deal the domains out in order of x, cutting a domain only at a chain's end
  set stream {}
  foreach domain [lsort -integer -index 0 $domains] {
    lappend stream {*}[lmap unit [lindex $domain 3] { list [lindex $domain 0] [lindex $domain 1] [lindex $domain 2] $unit }]
  }
  for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
    set part [lrange $stream [expr {$stripe * $per_chain}] [expr {($stripe + 1) * $per_chain - 1}]]
    # The chain's pieces of domains, in serpentine order of their centroids
    set piece_units [dict create]
    set centroids {}
    foreach entry $part {
      lassign $entry x y domain unit
      if {![dict exists $piece_units $domain]} {
        lappend centroids [list $x $y $domain]
      }
      dict lappend piece_units $domain $unit
    }
    set flops {}
    set previous_domain ""
    foreach centroid [serpentine $centroids] {
      set domain [lindex $centroid 2]
      foreach unit [dict get $piece_units $domain] {
        lappend flops {*}[lindex $unit 3]
      }
      if {$previous_domain ne ""} {
        incr domain_changes
      }
      set previous_domain $domain
    }
    lappend chains $clock $flops
  }
}
puts "Scan links between clock domains: $domain_changes"

# PORT NETS
# buffer_ports may already stand between a scan port and the core, but it skips an input that drives
# nothing yet. Such a scan input gets its buffer here, placed at the port for detailed placement to
# legalize, because sign-off wants a buffer at every input.
proc scan_in_net {port} {
  upvar 1 block block
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set name "scan_in_buffer_[string map {[ _ ] {}} $port]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  puts "Input $port had no buffer: $name added"
  return $buffered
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
