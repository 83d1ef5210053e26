set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_raise.tcl
source flow/clock_leaves.tcl

# CLOCK NETS BELOW A NET
# Nets reached through clock buffers alone, and with the clock gates too
proc clock_nets_below {root through_gates} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
      } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match ICG* [$master getName]]}]
}

# SRAM CLOCK PINS
# The four clock pins sit in the channel between the SRAM columns. One buffer there drives them, fed
# from the net above the free leaf nearest to them, so that they arrive with the registers and load no
# register's leaf. A net is free when no clock gate stands between it and the SRAMs' old clock net.
set sram_pins {}
set sum_x 0
set sum_y 0
foreach {name net_name} $::sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  lappend sram_pins $pin
  incr sum_x $x
  incr sum_y $y
}
set center_x [expr {$sum_x / [llength $sram_pins]}]
set center_y [expr {$sum_y / [llength $sram_pins]}]

set feed ""
set feed_distance 0
foreach net [clock_nets_below [$block findNet [lindex $::sram_clocks 1]] 0] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      set leaf 1
    }
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$leaf && ($feed eq "" || $distance < $feed_distance)} {
    set feed [[[$driver getInst] findITerm A] getNet]
    set feed_distance $distance
  }
}
if {$feed eq ""} {
  error "no free leaf of the SRAMs' clock net"
}

set sram_net [odb::dbNet_create $block sram_clock]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] sram_clock_buffer]
$buffer setLocation $center_x $center_y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $feed
[$buffer findITerm Y] connect $sram_net
foreach pin $sram_pins {
  $pin connect $sram_net
}
puts "SRAM clock buffer at [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] um, fed from [$feed getName]"

# WIDE LEAVES
# The builder does not hold a small tree's leaves to its cluster diameter: one leaf of the ungated
# register tree drove 15 registers spread over 58 x 20 um, and in the routed run of 413f165 their
# clock slew reached 113 ps at TT against sign-off's 60 ps. A leaf buffer with a register whose clock
# slew exceeds 45 ps at the slow corner on placement estimates is split: its registers are halved
# along the wider side until each group is at most 20 um across (at least once), the buffer moves to
# the first group's centre, and each other group gets a copy of it at its own centre, fed from the
# same net, so that every register keeps its number of buffers to the root. Leaves under the bound
# are left alone, since each copy adds clock power.
set leaf_limit [expr {20 * $dbu}]
set leaf_slew_bound 45.0
estimate_parasitics -placement

proc sink_groups {iterms limit} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || max($width, $height) <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 2 }]
  set second [lmap point [lrange $sorted $half end] { lindex $point 2 }]
  return [concat [sink_groups $first $limit] [sink_groups $second $limit]]
}

# The builder's dummy loads balance a leaf's capacitance and drive nothing; they stay on the buffer
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}


set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver_inst} {
      continue
    }
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend loads $iterm
    } elseif {[$iterm isInputSignal] && ![is_dummy_load [$iterm getInst]]} {
      set leaf 0
    }
  }
  if {!$leaf || [llength $loads] < 2} {
    continue
  }
  set worst_slew 0.0
  foreach iterm $loads {
    set worst_slew [expr {max($worst_slew, [get_property [get_pins [$iterm getName]] slew_max])}]
  }
  if {$worst_slew <= $leaf_slew_bound} {
    continue
  }
  set xs [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $loads { lindex [[$iterm getInst] getLocation] 1 }]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set groups [sink_groups $loads [expr {min($leaf_limit, $span / 2)}]]
  if {[llength $groups] < 2} {
    continue
  }
  set input [[$driver_inst findITerm A] getNet]
  lassign [group_center [lindex $groups 0]] x y
  $driver_inst setLocation $x $y
  foreach group [lrange $groups 1 end] {
    set name "leaf_split_$split_buffers"
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
    lassign [group_center $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $new_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $new_net
    }
    incr split_buffers
  }
  puts [format "Leaf %s: %d registers, clock slew up to %.1f ps, split in %d groups" [$net getName] \
    [llength $loads] $worst_slew [llength $groups]]
  incr split_leaves
}
puts "Wide leaves split: $split_leaves, buffers added: $split_buffers"

# DUMMY LOADS
# The builder's dummy loads even out its leaves' capacitance at the price of clock power in every
# mode: on run v7 the 518 of them took 0.07 mW at two reads and 0.10 mW at four. They go, and the
# steps below measure the tree without them.
set dummies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE" || ![is_dummy_load $inst]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    odb::dbInst_destroy $inst
    incr dummies
  }
}
puts "Dummy loads taken out: $dummies"

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the registers' mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)

# PADDING BELOW THE MEDIAN
# The builder pads the shallow branches to match its own estimate of each gate's subtree, which is
# longer than the subtree proves to be, so the free and shallow registers come late. A delay buffer
# is taken out, from the root down, while every register below it stays at or above the median
# latency of the slow corner.
set latency [dict create]
foreach {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set latency [sta::sta_to_db_inst [$pin instance]] [sta::time_sta_ui [dict get $corners slow]]
}
set sorted [lsort -real [dict values $latency]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set buffer_delay 31.0

set removed 0
foreach net [clock_nets_below [$block findNet core_clk] 1] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} {
    continue
  }
  set registers {}
  foreach below [clock_nets_below $net 1] {
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal] && [dict exists $latency [$iterm getInst]]} {
        lappend registers [$iterm getInst]
      }
    }
  }
  if {![llength $registers]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}[lmap inst $registers { dict get $latency $inst }]]
  if {$earliest - $buffer_delay < $median} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach register $registers {
    dict set latency $register [expr {[dict get $latency $register] - $buffer_delay}]
  }
  incr removed
}
puts "Delay buffers taken out: $removed, median latency [format %.1f $median] ps"

# SMALL DELAY BUFFERS
# A delay buffer that drives only the next one of its chain needs no strength, and the chains run at
# the full clock rate in every mode. Their inner members become BUFx2, which on run v7's tree moved
# the registers below them by -36 to +9 ps at the slow corner (BUFx4: up to +63 ps); the last member
# of each chain keeps the tree's buffer, since it drives the branch.
set small_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set slimmed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf* [$inst getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] == 1 && [string match delaybuf* [[lindex $loads 0] getName]]} {
    $inst swapMaster $small_buffer
    incr slimmed
  }
}
puts "Delay buffers made BUFx2: $slimmed"

estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)

# LEAF BUFFERS
# Sizes, sink slew and arrival limits of flow/clock_leaves.tcl; 50 ps of slew at the slow corner
# leaves room under sign-off's 60 ps at TT for the routed wires. Smaller leaves load their parents
# less, so on run v7's placement most registers came earlier, by up to 65 ps; the port steps below
# and the repair after them work on the tree as it now is. The step stops at the leaves: resizing
# the buffers above them as well moved arrivals by up to 223 ps.
set leaf_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
resize_clock_leaves $leaf_sizes 50.0 8.0
estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)

# EARLY PORT REGISTERS
# Sign-off holds each register at a port of core_clk to within 55.6 ps (5% of the period) of the
# mean clock arrival of all the clock's registers, the mean that the port budgets count from. On the
# base run two of 202 came 95 ps before the mean at the slow corner, on a shallow gated branch. Each
# port register more than 40 ps early gets buffers on its own clock pin, one for each 31 ps that it
# lacks. Up to run v6 this step and the next took the port registers' own mean, which on v6's tree was
# 36 ps later than that of all registers, so the routed ECO had to move 14 late ones.
proc all_register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    error "no mean arrival of $clock at the slow corner"
  }
  return [sta::time_sta_ui [dict get $means slow]]
}
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 100000] {
  lappend port_registers [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
}
set port_latency [dict create]
foreach {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst in $port_registers} {
    dict set port_latency $inst [sta::time_sta_ui [dict get $corners slow]]
  }
}
set port_mean [all_register_mean core_clk]
set delayed 0
dict for {inst value} $port_latency {
  set lack [expr {$port_mean - 40.0 - $value}]
  if {$lack <= 0} {
    continue
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set clock_pin $iterm
    }
  }
  lassign [$inst getLocation] x y
  for {set index 0} {$index < int(ceil($lack / $buffer_delay))} {incr index} {
    set name "port_delay_${delayed}_$index"
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upstream [$clock_pin getNet]
    $clock_pin disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
  }
  puts [format "Port register %s: %.1f ps against a mean of %.1f ps, %d buffers on its clock pin" [$inst getName] \
    $value $port_mean [expr {int(ceil($lack / $buffer_delay))}]]
  incr delayed
}
puts "Early port registers delayed: $delayed of [dict size $port_latency]"

estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)

# LATE PORT REGISTERS
# In the routed run v3 one port register of the register file came 57.1 ps after the mean at the
# slow corner (limit 55.6 ps), which the step above cannot mend. With the early ones delayed, each
# port register more than 35 ps after the mean is raised on the tree (flow/clock_raise.tcl): it gets
# a leaf buffer of its own one level up, or where the stage above its leaf is not a buffer, its clock
# pin moves onto the leaf's input net. The limit is tighter than the early side's since the routed
# arrival of that register was 15 ps later than the estimate here.
# A new leaf hung straight on a clock gate's output takes the gate's weak drive: on run v7's tree one
# such register came out 66.8 ps late after the first round (80.4 ps before it). A second round
# measures again and raises what is still late.
set raised_total 0
for {set round 1} {$round <= 2} {incr round} {
  if {$round > 1} {
    estimate_parasitics -placement
    read_sdc $::env(CLOCK_TREE_SDC)
  }
  set port_latency [dict create]
  foreach {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst in $port_registers} {
      dict set port_latency $inst [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  set port_mean [all_register_mean core_clk]
  set late_pins {}
  dict for {inst value} $port_latency {
    if {$value - $port_mean <= 35.0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        lappend late_pins $iterm
        puts [format "Round %d, port register %s: %.1f ps after a mean of %.1f ps" $round [$inst getName] \
          [expr {$value - $port_mean}] $port_mean]
      }
    }
  }
  set raised [raise_clock_pins $late_pins port_leaf]
  dict for {inst what} $raised {
    puts "Round $round, port register [$inst getName]: $what"
  }
  puts "Round $round: late port registers raised: [dict size $raised] of [dict size $port_latency]"
  incr raised_total [dict size $raised]
}

estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)

# LEAVES OF THE PORT STEPS
# The late-port step adds BUFx12 leaves, sized here like the others but with 3 ps of arrival to
# spare, so that the port registers stay where the step put them.
resize_clock_leaves $leaf_sizes 50.0 3.0 port_leaf*
estimate_parasitics -placement
read_sdc $::env(CLOCK_TREE_SDC)

# TREE AND TIMING
proc report_timing_state {label} {
  puts "TIMING $label"
  foreach scene {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    puts [format "  %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $scene $setup $total $hold]
    foreach side {max min} {
      set path [lindex [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $side -scenes $scene \
        -sort_by_slack] 0]
      puts [format "  %s, register to register, %s: %.1f ps, %s to %s" $scene $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

foreach scene {slow fast} {
  report_clock_latency -clocks {core_clk ring_clk} -scenes $scene -include_internal_latency -digits 1
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_timing_state "after the tree"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout cap slew} -digits 1

# REPAIR
# Setup and hold at both corners, with the hold margin of the stage's settings
repair_timing_helper

# LEGALIZATION AND SUPPLIES
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_timing_state "after repair"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout cap slew} -digits 1
