set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# NOTCH
# The data converter's corner has no rows and an obstruction on every routing layer, so that no wire
# or strap enters it. Its hard placement blockage waits until after global placement (placement.tcl).
source flow/notch.tcl
set die [$block getDieArea]
set notch [notch_box $block]
puts "Notch [lmap value $notch { expr {$value / double($dbu)} }]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# NOTCH BAND
# Signal wires are kept off the notch's west and south edges, because a via pad on the last track
# beside the notch breaks the spacing rule to its obstruction. Each band edge lies 0.046 um past the
# nearest free M4 or M5 track, so that the track next to it is covered (run record of
# detailed routing, run v7).
proc notch_band_edge {edge band dbu} {
  set offset [expr {round(0.012 * $dbu)}]
  set pitch [expr {round(0.048 * $dbu)}]
  set clear [expr {round(0.046 * $dbu)}]
  set limit [expr {$edge - round($band * $dbu)}]
  set track [expr {$offset + int(floor(double($limit - $clear - $offset) / $pitch)) * $pitch}]
  return [expr {$track + $clear}]
}
set band_x [notch_band_edge [lindex $notch 0] $::env(NOTCH_BAND) $dbu]
set band_y [notch_band_edge [lindex $notch 1] $::env(NOTCH_BAND) $dbu]
set band [list $band_x $band_y [lindex $notch 2] [lindex $notch 3]]
set margin [expr {[$core xMin] - [$die xMin]}]
if {$band_x <= [lindex $notch 0] - $margin || $band_y <= [lindex $notch 1] - $margin} {
  error "the notch band reaches the core"
}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$band
}
puts "Notch band on M2 to M7: [lmap value $band { expr {$value / double($dbu)} }]"

# CLUSTER RELIEF
# A partial blockage thins global placement beside the notch's corner, where the wires between the
# two legs pass and the noise estimator's lane clock buffers otherwise pack too densely to route
# (run record of detailed routing, run v6).
set relief [list [expr {[lindex $notch 0] - round(29 * $dbu)}] [expr {[lindex $notch 1] + round(1 * $dbu)}] \
  [expr {[lindex $notch 0] - round(9 * $dbu)}] [expr {[lindex $notch 1] + round(18 * $dbu)}]]
set relief_blockage [odb::dbBlockage_create $block {*}$relief]
$relief_blockage setMaxDensity $::env(CLUSTER_RELIEF_DENSITY)
puts "Cluster relief: cells at most $::env(CLUSTER_RELIEF_DENSITY)% of [lmap value $relief { expr {$value / double($dbu)} }]"

# SRAMS
# A 2 x 2 block in the south-west corner of the core. Every SRAM pin is on the master's west edge,
# so the west column is mirrored to face east and the east column faces west, across one channel
# that holds the write data, address and read multiplexer logic. The two SRAMs of a column stand
# SRAM_STACK_GAP apart, so that the upper one's lowest pin can be reached.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != 4} {
  error "expected four fakeram_256x64 instances, found [llength $srams]"
}

set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set west_x [$core xMin]
set east_x [expr {$west_x + int(ceil(double($sram_width + $channel) / $site_width)) * $site_width}]
set south_y [$core yMin]
set stack_gap [expr {round($::env(SRAM_STACK_GAP) * $dbu)}]
set north_y [expr {$south_y + $sram_height + $stack_gap}]

# Half 0 in the west column, half 1 in the east, first SRAM of each half to the south
foreach inst $srams x [list $west_x $west_x $east_x $east_x] y [list $south_y $north_y $south_y $north_y] \
    orient {MY MY R0 R0} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient"
}

# SCAN FLOPS AND PINS
source flow/scan_insert.tcl
source flow/pins.tcl

# DETECTOR REGION
# The add-compare-select array and the survivor exchange are one recursion with wide fanout, so they
# are kept together in a region against the south edge, just west of the decision pins, where the
# output packer sits. It is sized for a density of one half, so that repair and the clock tree find
# room.
set detector_cells {}
set detector_area 0.0
foreach inst [$block getInsts] {
  if {[string match {u_acs[./]*} [$inst getName]] || [string match {u_survivor[./]*} [$inst getName]]} {
    lappend detector_cells $inst
    set master [$inst getMaster]
    set detector_area [expr {$detector_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {![llength $detector_cells]} {
  error "no cells of u_acs or u_survivor found by name"
}

set decision_west [$die xMax]
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]]} {
    set decision_west [expr {min($decision_west, [[[lindex [$bterm getBPins] 0] getBBox] xMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set side [expr {sqrt($detector_area / $::env(DETECTOR_REGION_DENSITY))}]
set width [expr {int(ceil($side / $site_width)) * $site_width}]
set height [expr {int(ceil($side / $row_height)) * $row_height}]
set gap [expr {round($::env(DETECTOR_REGION_GAP) * $dbu)}]
set region_x [expr {[$core xMin] + int(($decision_west - $gap - $width - [$core xMin]) / $site_width) * $site_width}]
set region_y [$core yMin]

set region [odb::dbRegion_create $block detector]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_x $region_y [expr {$region_x + $width}] [expr {$region_y + $height}]
set group [odb::dbGroup_create $region detector]
foreach inst $detector_cells {
  $group addInst $inst
}
puts "Detector region: [llength $detector_cells] cells, [format %.0f [expr {$detector_area / $dbu / $dbu}]] um2,\
  [format %.1f [expr {$width / double($dbu)}]] x [format %.1f [expr {$height / double($dbu)}]] um\
  at ([format %.1f [expr {$region_x / double($dbu)}]], [format %.1f [expr {$region_y / double($dbu)}]])"
