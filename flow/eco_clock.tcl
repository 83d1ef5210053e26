# PORT REGISTER SKEW ON THE ROUTED DATABASE
# Routing moves the port registers' clock arrivals away from the tree stage's estimates, so the
# tree stage's two moves are made again on the routed parasitics, and the caller legalizes and
# routes the changed nets. Offsets count from the mean of all the clock's registers, as sign-off and
# the port budgets take it.

source flow/clock_raise.tcl

# Arrivals in ps at the slow and fast scenes, with the clock pin, of each port register of a clock
proc port_register_arrivals {clock registers} {
  set arrivals [dict create]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $latencies $clock]} {
    foreach {pin corners} [dict get $latencies $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $registers $inst]} {
        continue
      }
      foreach scene {slow fast} {
        if {![dict exists $corners $scene]} {
          error "no $scene arrival at [get_full_name $pin]"
        }
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clock pin of port register [$inst getName] not found in the database"
      }
      dict set arrivals $inst [list [sta::time_sta_ui [dict get $corners slow]] \
        [sta::time_sta_ui [dict get $corners fast]] $iterm]
    }
  }
  if {![dict size $arrivals]} {
    error "no port registers on $clock"
  }
  return $arrivals
}

# Mean arrival over all the clock's registers, as sign-off and the port budgets take it, and the widest
# offset of a port register from it, at scene index 0 (slow) or 1 (fast)
proc port_register_spread {clock arrivals index} {
  lassign [::clock_arrival::measure $clock] name pins means
  set scene [lindex {slow fast} $index]
  if {![dict exists $means $scene]} {
    error "no mean arrival of $clock at the $scene corner"
  }
  set mean [sta::time_sta_ui [dict get $means $scene]]
  set values [lmap times [dict values $arrivals] { lindex $times $index }]
  set widest [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
  return [list $mean $widest]
}

proc eco_port_skew {early_ps late_ps {clocks {core_clk ring_clk}}} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set buffer_delay 31.0

  # CONSTRAINTS AS AFTER THE TREE
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_TREE_SDC)
  foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
      error "no clock $clock in $::env(CLOCK_TREE_SDC)"
    }
  }

  # PORT REGISTERS
  set registers [dict create]
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [sta::sta_to_db_inst [[get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 100000] {
    dict set registers [sta::sta_to_db_inst [[get_property $path startpoint] instance]] 1
  }
  set before [dict create]
  set spread [dict create]
  foreach clock $clocks {
    dict set before $clock [port_register_arrivals $clock $registers]
    dict set spread $clock [concat [port_register_spread $clock [dict get $before $clock] 0] \
      [port_register_spread $clock [dict get $before $clock] 1]]
  }

  # LATE PORT REGISTERS
  # Each one more than late_ps after the mean at the slow corner is raised on the tree
  # (flow/clock_raise.tcl). The late ones go first, so that the early step below measures again and
  # delays any register that the move took past the mean by more than early_ps.
  set changes [dict create]
  foreach clock $clocks {
    set arrivals [dict get $before $clock]
    lassign [port_register_spread $clock $arrivals 0] mean
    set late_pins {}
    dict for {inst times} $arrivals {
      lassign $times slow fast clock_pin
      if {$slow - $mean > $late_ps} {
        lappend late_pins $clock_pin
      }
    }
    if {[llength $late_pins]} {
      dict for {inst what} [raise_clock_pins $late_pins eco_port_leaf] {
        dict lappend changes $inst $what
      }
    }
  }

  # EARLY PORT REGISTERS
  # Each one more than early_ps before the mean at the slow corner gets a buffer on its own clock pin,
  # at the register, for each 31 ps that it lacks
  set serial 0
  foreach clock $clocks {
    set arrivals [port_register_arrivals $clock $registers]
    lassign [port_register_spread $clock $arrivals 0] mean
    dict for {inst times} $arrivals {
      lassign $times slow fast clock_pin
      set lack [expr {$mean - $early_ps - $slow}]
      if {$lack <= 0} {
        continue
      }
      set count [expr {int(ceil($lack / $buffer_delay))}]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst eco_port_delay_$serial] ne "NULL" || [$block findNet eco_port_delay_${serial}_net] ne "NULL"} {
          incr serial
        }
        set name eco_port_delay_$serial
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set upstream [$clock_pin getNet]
        $clock_pin disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
      }
      dict lappend changes $inst [expr {$count == 1 ? "a buffer on its clock pin" : "$count buffers on its clock pin"}]
    }
  }

  # CHECK
  # The same measure on the edited netlist, with the port budgets counted from the new mean.
  # The new and changed nets have no parasitics until the route is extracted again.
  if {[dict size $changes]} {
    read_sdc $::env(CLOCK_TREE_SDC)
  }
  set changed 0
  foreach clock $clocks {
    set arrivals [dict get $before $clock]
    set touched 0
    foreach inst [dict keys $arrivals] {
      if {[dict exists $changes $inst]} {
        incr touched
      }
    }
    set after $arrivals
    if {$touched} {
      set after [port_register_arrivals $clock $registers]
    }
    lassign [dict get $spread $clock] slow_mean slow_widest fast_mean fast_widest
    lassign [port_register_spread $clock $after 0] new_slow_mean new_slow_widest
    lassign [port_register_spread $clock $after 1] new_fast_mean new_fast_widest
    set out 0
    dict for {inst times} $after {
      set offset [expr {[lindex $times 0] - $new_slow_mean}]
      if {$offset < -$early_ps || $offset > $late_ps} {
        incr out
      }
      if {[dict exists $changes $inst]} {
        puts [format "ECO port register %s on %s: %+.1f ps from the mean at the slow corner, now %+.1f ps; %s" \
          [$inst getName] $clock [expr {[lindex [dict get $arrivals $inst] 0] - $slow_mean}] $offset \
          [join [dict get $changes $inst] ", "]]
      }
    }
    if {!$touched && !$out} {
      puts [format "ECO port skew %s: %d port registers within %.1f ps before and %.1f ps after the mean at the slow corner, nothing to do; widest offset %.1f ps at the slow corner, %.1f ps at the fast corner" \
        $clock [dict size $after] $early_ps $late_ps $slow_widest $fast_widest]
      continue
    }
    puts [format "ECO port skew %s: %d of %d port registers changed, %d beyond %.1f ps before or %.1f ps after the mean at the slow corner; widest offset %.1f ps, now %.1f ps at the slow corner, %.1f ps, now %.1f ps at the fast corner" \
      $clock $touched [dict size $after] $out $early_ps $late_ps $slow_widest $new_slow_widest $fast_widest $new_fast_widest]
    incr changed $touched
  }
  return $changed
}
