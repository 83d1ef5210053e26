source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source flow/notch.tcl
set views $::env(VIEWS_DIR)

# DESIGN
# The slow corner's Liberty tells logic cells from physical-only ones
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
# The plain netlist leaves out fillers, taps and decaps, as simulation and timing expect. The one
# with supplies keeps every cell, for LVS and power checks at the chip level.
write_verilog -remove_cells [find_physical_only_masters] $views/mrd.v
write_verilog -include_pwr_gnd $views/mrd_power.v

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same extraction. An unrouted
# database can only give estimates, which the views' check refuses.
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/mrd_slow.spef
} elseif {$::env(VIEWS_PARASITICS) eq "estimate"} {
  estimate_parasitics -global_routing -spef_file $views/mrd_slow.spef
} else {
  error "VIEWS_PARASITICS is extract or estimate, not $::env(VIEWS_PARASITICS)"
}
file copy -force $views/mrd_slow.spef $views/mrd_fast.spef
set record [open $::env(VIEWS_REPORTS)/parasitics.txt w]
puts $record $::env(VIEWS_PARASITICS)
close $record

# Signal nets that join two pins or more, which the SPEF must all carry
set connected 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr connected
  }
}
set record [open $::env(VIEWS_REPORTS)/nets.txt w]
puts $record "$connected signal nets"
close $record

# ABSTRACT
# The die is the L's bounding rectangle and the notch belongs to the data converter. The LEF keeps
# SIZE as that rectangle, cuts every obstruction back to the L, and gives the L as a polygon on the
# OVERLAP layer, which placers read as a block's true outline.
set full_abstract $::env(VIEWS_REPORTS)/mrd_full.lef
write_abstract_lef -bloat_occupied_layers $full_abstract

set notch [notch_box $block]
lassign [lmap value $notch { expr {double($value) / $dbu} }] notch_x0 notch_y0 notch_x1 notch_y1
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die does not start at the origin"
}

proc microns {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "" || $text eq "-" ? "0" : $text}]
}

# The parts of a rectangle outside the notch: below it, above it, and beside it to the west and east
proc outside_notch {x0 y0 x1 y1} {
  global notch_x0 notch_y0 notch_x1 notch_y1
  if {$x1 <= $notch_x0 || $x0 >= $notch_x1 || $y1 <= $notch_y0 || $y0 >= $notch_y1} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set pieces {}
  if {$y0 < $notch_y0} {
    lappend pieces [list $x0 $y0 $x1 $notch_y0]
  }
  if {$y1 > $notch_y1} {
    lappend pieces [list $x0 $notch_y1 $x1 $y1]
  }
  set middle_y0 [expr {max($y0, $notch_y0)}]
  set middle_y1 [expr {min($y1, $notch_y1)}]
  if {$x0 < $notch_x0} {
    lappend pieces [list $x0 $middle_y0 $notch_x0 $middle_y1]
  }
  if {$x1 > $notch_x1} {
    lappend pieces [list $notch_x1 $middle_y0 $x1 $middle_y1]
  }
  return $pieces
}

set input [open $full_abstract r]
set output [open $views/mrd.lef w]
set in_obstructions 0
set rectangles_cut 0
while {[gets $input line] >= 0} {
  if {[string trim $line] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [string trim $line] eq "END"} {
    # Tools whose technology LEF lacks the OVERLAP layer drop what follows it, so it comes last
    set corners [list 0 0 $width 0 $width $notch_y0 $notch_x0 $notch_y0 $notch_x0 $height 0 $height]
    puts $output "    LAYER OVERLAP ;"
    puts $output "     POLYGON [join [lmap value $corners { microns $value }]] ;"
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set pieces [outside_notch $x0 $y0 $x1 $y1]
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
      incr rectangles_cut
    }
    foreach piece $pieces {
      puts $output "${indent}RECT  [join [lmap value $piece { microns $value }]] ;"
    }
    continue
  } elseif {$in_obstructions && ![regexp {^\s*LAYER\s+\S+\s*;} $line]} {
    error "unexpected line in the abstract's obstructions: $line"
  }
  puts $output $line
}
close $input
close $output
puts "Abstract: [microns $width] x [microns $height] um, notch from ([microns $notch_x0], [microns $notch_y0]),\
  $rectangles_cut obstructions cut back to the L"
