read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

gui::clear_highlights -1
gui::clear_selections

# PLACEMENT VIEW
# Cells, SRAMs, pins, blockages, the detector region and the M8 and M9 mesh; signal wires and rails hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# ROUTED VIEW
# With LAYOUT_VIEW=route the signal wires on M3 to M7 show instead of the supply mesh
if {[info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "route"} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
}

# Qt here writes JPEG but not PNG, so the caller converts
set die [$block getDieArea]
set margin 2000
save_image -width 1400 -area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
  [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]] { ord::dbu_to_microns $value }] $::env(LAYOUT_IMAGE)
