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

# Qt here writes JPEG but not PNG, so the caller converts
set die [$block getDieArea]
set margin 2000
save_image -width 1400 -area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
  [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]] { ord::dbu_to_microns $value }] $::env(LAYOUT_IMAGE)
