source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# DESIGN
# One corner a session. With both loaded, the fast model takes the slow corner's clock-to-output,
# which hides hold misses at the chip level.
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEWS_DATABASE)
read_spef $views/mrd_$corner.spef

# CONSTRAINTS
# The functional mode alone. Its model also has the scan ports' arcs, because a scan flop's setup
# from SI has no condition on SE. In scan shift, OpenSTA passes no edge through a clock gate whose
# SE is held at 1, so a shift model would lack every register behind a gate.
#
# write_timing_model counts an input's driving cell into every arc from it, the clock's too, so the
# SDC is read with set_driving_cell skipped. The loads are set after the parasitics, which are then
# read again.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_driving_cells
}
set ::skipped_driving_cells 0
set ::clock_tree_built 1
source constraints/mrd_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "Skipped $::skipped_driving_cells set_driving_cell commands"
read_spef $views/mrd_$corner.spef

# MODEL
set model $views/mrd_$corner.lib
write_timing_model -library_name mrd_$corner -cell_name mrd $model.written

# SUPPLY PINS
# write_timing_model lists the supplies as plain inputs. They become pg_pins with a voltage map, as
# in the kit's Liberty, so that tools match them to the LEF's power pins and the netlist leaves them out.
set input [open $model.written r]
set text [read $input]
close $input
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "no nom_voltage in the written model"
}
set voltages {}
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set replacement "pg_pin(\"$name\") {\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    }"
  if {[regsub $pattern $text $replacement text] != 1} {
    error "the written model has no plain input pin $name"
  }
  append voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
}
regsub {(nom_voltage\s*:\s*[0-9.]+\s*;\n)} $text "\\1$voltages" text
set output [open $model w]
puts -nonewline $output $text
close $output
file delete $model.written
