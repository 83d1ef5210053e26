# OUTLINE
# The block is an L: a W x H rectangle less a north-east notch that the data converter owns.
# Core edges sit on the site and row grid, so the outline is rounded to it (all in nm here).
set site_width 54
set row_height 270
set margin [expr {round($::env(OUTLINE_MARGIN) * 1000)}]

set core_columns [expr {round(($::env(OUTLINE_WIDTH) * 1000 - 2 * $margin) / $site_width)}]
set core_rows [expr {round(($::env(OUTLINE_HEIGHT) * 1000 - 2 * $margin) / $row_height)}]
set width [expr {2 * $margin + $core_columns * $site_width}]
set height [expr {2 * $margin + $core_rows * $row_height}]

# NOTCH
set notch_columns [expr {round($::env(NOTCH_WIDTH_FRACTION) * $width / $site_width)}]
set notch_rows [expr {round($::env(NOTCH_HEIGHT_FRACTION) * $height / $row_height)}]
set notch_x [expr {$width - $notch_columns * $site_width}]
set notch_y [expr {$height - $notch_rows * $row_height}]

# DIE AND CORE
# The core is the L, with the margin kept from every edge, the notch's too. The die is its bounding
# rectangle, because on an L-shaped die the global placer diverges once a region is defined
# (GPL-0305). The notch is blocked instead, and the hand-off views carry the L.
# Corners counterclockwise from the origin
set die_corners [list 0 0 $width 0 $width $height 0 $height]
set core_corners [list \
  $margin $margin \
  [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $margin [expr {$height - $margin}]]

set ::env(DIE_AREA) [lmap value $die_corners { format %.3f [expr {$value / 1000.0}] }]
set ::env(CORE_AREA) [lmap value $core_corners { format %.3f [expr {$value / 1000.0}] }]

puts "Outline $::env(DIE_AREA)"
puts "Core $::env(CORE_AREA)"
