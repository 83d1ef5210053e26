set platform $::env(PLATFORM_DIR)
set design $::env(POWER_DESIGN)
set step $::env(POWER_STEP)

# LIBRARIES
# Only the threshold flavours that the design uses, at the corner of power.sh
suppress_msg 1212
foreach flavour $::env(POWER_FLAVOURS) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_$::env(POWER_CORNER)_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
if {[file extension $design] == ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $design
  link_design mrd
}
set block [ord::get_db_block]

# PARASITICS
# A SPEF names nets as the database does, so it is read before the renaming below
set parasitics none
set unannotated 0
if {$step == "analysis"} {
  if {$::env(POWER_SPEF) != ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "SPEF [file tail $::env(POWER_SPEF)]"

    # Every driver of a net with loads must have parasitics. The tree's dummy loads drive nothing
    # and are the usual drivers left without them.
    set annotation_file $::env(POWER_OUT)/parasitics.txt
    report_parasitic_annotation -report_unannotated > $annotation_file
    set stream [open $annotation_file]
    foreach line [split [read $stream] "\n"] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin != ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] != ""} {
        set net [get_nets -quiet $name]
      } else {
        incr unannotated
        continue
      }
      if {$net == ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] + [llength $outputs] > 0} {
        incr unannotated
      }
    }
    close $stream
  } elseif {[file extension $design] == ".odb"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
}

# INSTANCE NAMES
# The SAIF reader takes no '/' inside a name, escaped or not, so flattened names get '.' in its place.
# The simulated netlist is written after the same renaming, so both sides agree.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0} {
    continue
  }
  set new_name [string map {\\/ . / .} $name]
  if {[$block findInst $new_name] != "NULL"} {
    puts "POWER ERROR renaming $name to $new_name meets an existing instance"
    exit 1
  }
  $inst rename $new_name
  incr renamed
}
puts "instances renamed for the SAIF reader: $renamed"

if {$step == "netlist"} {
  write_verilog $::env(POWER_NETLIST)
  exit 0
}

# ACTIVITY
read_sdc $::env(POWER_SDC)
# A routed database has its clock tree: with ideal clocks every clock pin would be taken at an ideal
# transition. On run v5 this changed the ratio of two-read to four-read power from 65.57% to 65.51%.
if {[string match "SPEF *" $parasitics]} {
  set_propagated_clock [all_clocks]
}
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
set annotation_file $::env(POWER_OUT)/annotation.txt
report_activity_annotation > $annotation_file
set annotated 0
set pins 0
set stream [open $annotation_file]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2 && [string is integer [lindex $line 1]]} {
    incr pins [lindex $line 1]
    if {[lindex $line 0] == "saif"} {
      set annotated [lindex $line 1]
    }
  }
}
close $stream

# POWER
report_power > $::env(POWER_OUT)/power.rpt
set power [sta::design_power [sta::cmd_scene]]
lassign [lrange $power 0 3] total_internal total_switching total_leakage total
lassign [lrange $power 16 19] macro_internal macro_switching macro_leakage macro

# POWER OF EACH CELL
# Name, cell, then internal, switching, leakage and total power in watts, for scripts/power/breakdown.py
set stream [open $::env(POWER_OUT)/instances.txt w]
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ne ""} {
    puts $stream "[get_full_name $cell] [get_property $cell ref_name] [lrange [sta::instance_power $cell [sta::cmd_scene]] 0 3]"
  }
}
close $stream

# POWER BY UNIT
# SRAMs, clock buffers and gates, hold buffers, and the rest by the top-level instance that they
# belong to
set unit_power [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[get_property $cell liberty_cell] eq ""} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    set unit "SRAMs"
  } elseif {[string match BUF* $master] && [regexp {^(clkbuf|clkload|delaybuf|sram_clock|leaf_split|port_delay)} $name]} {
    set unit "clock buffers"
  } elseif {[string match ICG* $master]} {
    set unit "clock gates"
  } elseif {[string match hold* $name]} {
    set unit "hold buffers"
  } elseif {[regexp {^(u_[a-z_]+)} $name -> unit]} {
  } else {
    set unit "top level"
  }
  set power [sta::instance_power $cell [sta::cmd_scene]]
  if {![dict exists $unit_power $unit]} {
    dict set unit_power $unit 0.0
  }
  dict set unit_power $unit [expr {[dict get $unit_power $unit] + [lindex $power 3]}]
}
set stream [open $::env(POWER_OUT)/units.txt w]
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $unit_power] {
  puts $stream [format "%-20s %8.3f mW" $unit [expr {$power * 1e3}]]
}
close $stream

set stream [open $::env(POWER_OUT)/result.txt w]
puts $stream "parasitics $parasitics"
puts $stream "unannotated $unannotated"
puts $stream "pins $pins"
puts $stream "annotated $annotated"
puts $stream "clock_period [get_property [get_clocks core_clk] period]"
puts $stream "internal_mw [expr {($total_internal - $macro_internal) * 1e3}]"
puts $stream "switching_mw [expr {($total_switching - $macro_switching) * 1e3}]"
puts $stream "leakage_mw [expr {($total_leakage - $macro_leakage) * 1e3}]"
puts $stream "cells_mw [expr {($total - $macro) * 1e3}]"
puts $stream "macro_mw [expr {$macro * 1e3}]"
close $stream
