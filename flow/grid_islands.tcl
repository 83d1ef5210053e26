# SUPPLY ISLANDS
# The grid ECO's cut of the M8 straps (flow/grid_split.tcl) keeps each piece on a via of its own net,
# but at the die's east edge the last VSS pieces and the mesh strap that they reach were joined to the
# rest of VSS only through the M8 strap that was cut: on v6 the final report's grid check failed on
# eight M8 pieces and the M9 strap at x = 148.35 um (PSM-0069). Shapes that the grid check finds
# unconnected are taken off here with the vias inside them and any pin box that they carry.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_vt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  for {set round 1} {$round <= 3} {incr round} {
    utl::redirectStringBegin
    set failed [catch {check_power_grid -net $name} message]
    set text [utl::redirectStringEnd]
    set islands {}
    foreach {match x0 y0 x1 y1 layer} [regexp -all -inline \
        {Unconnected shape on net \S+ at \(([-0-9.]+)um, ([-0-9.]+)um\) - \(([-0-9.]+)um, ([-0-9.]+)um\), layer: (\w+)} $text] {
      lappend islands [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
        [expr {round($y1 * $dbu)}] $layer]
    }
    if {!$failed && ![llength $islands]} {
      puts "grid islands: $name connected"
      break
    }
    if {![llength $islands]} {
      error "grid islands: the check of $name failed, but named no shape: $message\n$text"
    }
    if {$round == 3} {
      error "grid islands: $name still has [llength $islands] unconnected shapes after two rounds"
    }

    # Wires that match an island, and vias that lie inside one
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach island $islands {
          lassign $island x0 y0 x1 y1 layer
          if {[$sbox isVia]} {
            set inside [expr {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1}]
          } else {
            set inside [expr {[[$sbox getTechLayer] getName] eq $layer && [$sbox xMin] == $x0 && [$sbox yMin] == $y0
              && [$sbox xMax] == $x1 && [$sbox yMax] == $y1}]
          }
          if {$inside} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }

    # Pin boxes on an island
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          foreach island $islands {
            lassign $island x0 y0 x1 y1 layer
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] >= $x0 && [$box xMax] <= $x1
                && [$box yMin] >= $y0 && [$box yMax] <= $y1 && $bpin ni $pins} {
              puts "grid islands: pin [$bterm getName] loses its box at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] um on $layer"
              lappend pins $bpin
            }
          }
        }
      }
    }
    foreach bpin $pins {
      odb::dbBPin_destroy $bpin
    }
    puts "grid islands: $name round $round, [llength $islands] unconnected shapes taken off"
  }
}
puts "grid islands: $removed wires and vias taken off"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
