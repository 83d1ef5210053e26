set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# REFERENCES
# The SRAM block's outline and the notch's west edge bound the pin rows. The notch is the die's
# corner beyond the L-shaped core.
set sram_east [$die xMin]
set sram_north [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram_east [expr {max($sram_east, [[$inst getBBox] xMax])}]
    set sram_north [expr {max($sram_north, [[$inst getBBox] yMax])}]
  }
}
source flow/notch.tcl
set notch_x [lindex [notch_box $block] 0]

# Pins sit on the routing tracks of their layer: M4 (horizontal) on the west edge, M5 (vertical) on the
# south and north edges. A bus is spread evenly over its stretch, lowest bit first from south or west.
set track_offset [expr {round(0.012 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set pin_length 0.240
set pin_width 0.024

proc place_pin_row {ports edge low high} {
  upvar 1 dbu dbu die die track_offset track_offset track_pitch track_pitch pin_length pin_length pin_width pin_width
  set count [llength $ports]
  set step [expr {($high - $low) / double($count)}]
  if {$step < 2 * $track_pitch} {
    error "[llength $ports] pins do not fit on the $edge edge between [expr {$low / double($dbu)}] and [expr {$high / double($dbu)}] um"
  }
  set index 0
  foreach port $ports {
    set along [expr {round($low + $step * ($index + 0.5))}]
    incr index
    set along [expr {$track_offset + round(double($along - $track_offset) / $track_pitch) * $track_pitch}]
    set along [expr {$along / double($dbu)}]
    switch $edge {
      west {
        place_pin -pin_name $port -layer M4 -location [list [expr {[$die xMin] / double($dbu)}] $along] \
          -pin_size [list $pin_length $pin_width] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $port -layer M5 -location [list $along [expr {[$die yMin] / double($dbu)}]] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $port -layer M5 -location [list $along [expr {[$die yMax] / double($dbu)}]] \
          -pin_size [list $pin_width $pin_length] -force_to_die_boundary
      }
    }
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# SAMPLE STREAM, CORE CLOCK AND RESET
# West edge above the SRAMs, clock and reset lowest, nearest the middle of the core
set west_low [expr {$sram_north + round(4 * $dbu)}]
set west_high [expr {[$die yMax] - round(4 * $dbu)}]
place_pin_row [port_names {core_clk core_rst_n s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tuser* s_axis_tdata*}] \
  west $west_low $west_high

# TEST
# South edge just east of the SRAMs
set test_low [expr {$sram_east + round(4 * $dbu)}]
set test_high [expr {$test_low + round(14 * $dbu)}]
place_pin_row [port_names {test_mode scan_en scan_in* scan_out*}] south $test_low $test_high

# DECISION STREAM
# South edge under the output packer, at the east end of the south leg
set decision_high [expr {[$die xMax] - round(6 * $dbu)}]
set decision_low [expr {$decision_high - round(36 * $dbu)}]
place_pin_row [port_names {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata*}] south $decision_low $decision_high

# REGISTER RING
# North edge of the west leg, around its middle
set ring_center [expr {([$die xMin] + $notch_x) / 2}]
set ring_low [expr {$ring_center - round(15 * $dbu)}]
set ring_high [expr {$ring_center + round(15 * $dbu)}]
place_pin_row [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}] \
  north $ring_low $ring_high

# Every port must have found its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
    error "port [$bterm getName] has no place"
  }
}
