# DESIGN
# make runs this through ORFS, which sets the flow's variables. CHECK_SDC names the constraints to
# read; the flow's own are the default.
source $::env(SCRIPTS_DIR)/load.tcl
set sdc_file $::env(RESULTS_DIR)/3_place.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# CONSTRAINTS THAT MATCH NOTHING
tee -quiet -variable sdc_log [list read_sdc $sdc_file]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no (ports|pins|cells|nets|clocks) match} $line]} {
    fail "$sdc_file: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
# In shift mode every clock gate has SE held at 1, and OpenSTA then passes no edge to its registers,
# so that mode is held only to its names.
if {![string match *shift* $sdc_file]} {
  tee -quiet -variable setup_log { check_setup -verbose }
  puts $setup_log
  foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count what]} {
      fail "check_setup: $count $what"
    }
  }
}

# MACROS
# Placed and fixed, inside the L-shaped core, clear of the notch and of one another
set die [$block getDieArea]
set core [$block getCoreArea]
source flow/notch.tcl
lassign [notch_box $block] notch_x notch_y

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fail "macro [$inst getName] enters the notch"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

set violations [check_placement -verbose]
if {$violations > 0} {
  fail "check_placement: $violations violations"
}

# SUPPLIES
# Every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    fail "check_power_grid $net: $message"
  }
}

# CLOCK GATES
# Each of the RTL's clock gates is still there, as the cell the RTL names
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set expected_gates [regexp -all {\mICGx1_ASAP7_75t_R\s} [read $netlist]]
close $netlist
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
      fail "clock gate [$inst getName] became [[$inst getMaster] getName]"
    }
  }
}
if {$gates != $expected_gates} {
  fail "$gates clock gates placed, $expected_gates in the netlist"
}

if {[llength $failures]} {
  error "[llength $failures] flow checks failed on $sdc_file"
}
puts "Flow checks passed on $sdc_file: [llength $macros] macros, $gates clock gates"
