# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 STRAP PATTERN
# The straps come in VDD and VSS pairs, 1.0 um apart, one pair centred on each SRAM column's centre
# line and one on the channel between the columns. An SRAM's supply current enters its M4 stripes at
# the macro's centre, and the channel's rails are only as long as the channel is wide, so each of
# them needs a strap of both nets close by. The pitch is the distance between the column centres
# divided so that it stays within 14 um; the pattern then repeats over the whole core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend sram_centers [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set sram_centers [lsort -integer -unique $sram_centers]
if {[llength $sram_centers] != 2} {
  error "expected the SRAMs in two columns, found column centres at {$sram_centers}"
}
lassign $sram_centers west_center east_center
# flow/pdn_straps.tcl widens the straps to 2.0 um after pdngen (POST_PDN_TCL). Drawn at 2.0 um here,
# the channel pair spans the whole channel between the SRAM columns and pdngen cannot repair the
# channel's rails (PDN-0179, run v6).
set strap_width 1.6
set strap_spacing 1.0
set divisions 1
while {($east_center - $west_center) / double($divisions) > 14.0 * $dbu} {
  incr divisions
}
set strap_pitch_dbu [expr {($east_center - $west_center) / $divisions}]
set strap_pitch [expr {double($strap_pitch_dbu) / $dbu}]
set core_x0 [[$block getCoreArea] xMin]
# pdngen measures the offset to the centre line of the pair's first strap
set first_dbu [expr {$west_center - round(($strap_spacing + $strap_width) / 2.0 * $dbu) - $core_x0}]
set strap_offset [expr {double($first_dbu % $strap_pitch_dbu) / $dbu}]
puts [format "M9 straps: pairs every %.3f um, first strap centred %.3f um from the core edge, column centres %.3f and %.3f um" \
  $strap_pitch $strap_offset [expr {double($west_center) / $dbu}] [expr {double($east_center) / $dbu}]]

# RAILS AND M9 STRAPS
# M1 and M2 rails under every row. M3 to M7 are left to signals, so the rails climb to the M9 straps
# by via stacks two cuts wide, where each strap crosses a rail of its net. The straps are the block's
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# M8 STRAPS AND THE SECOND SET OF M9 STRAPS
# M8 runs parallel to the rails, so it joins the mesh from above only. A grid of its own, built after
# the rails, keeps their stacks first. pdngen draws the M8 straps whole over the other net's stacks,
# so flow/pdn_straps.tcl cuts them around those stacks after pdngen.
# Where an M8 strap crosses an M9 strap of its net, the rails' own stacks already rise through it, so
# the crossing gets one row of V8 cuts on the strap's centre line, which lies halfway between two
# rails (an offset of 7.5 rows): a full array there put 2,484 pairs of V8 cuts closer than the 57 nm
# that the rules allow, against the rail stacks' cuts.
# M8 cannot pass over the SRAMs, whose grid owns M5 to M8 there, so over them the M9 straps had no
# lateral path to a bump but their own length: the straps of the SRAM block ran 70 um to the nearest
# fed strap, and in an own estimate with the SRAMs at 2.5 mW the drop at their centres was 10% and 7%.
# This grid therefore adds a second set of M9 pairs halfway between the first, which join the M8
# straps and, over the SRAMs, the SRAMs' stripes, but not the rails, so that the rails' stacks (and
# the tracks that they take from M3 to M8) are not doubled. The same estimate then gave 3.1% and 2.7%,
# with the feed points on the first set of straps left out; sign-off's run is the figure that counts.
# The drop analysis feeds both sets, so both are the block's supply pins.
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.025
# The offset is taken modulo the pitch: pdngen starts the pattern at the offset, so with the first
# set's offset plus half a pitch (13.74 um, above the pitch) the pair that belongs 0.38 um from the
# core edge was missing, and in run v3 the west part of the west SRAM column (6.3 um of its 16.7 um
# width) had no M9 strap over it.
set mesh_offset [expr {fmod($strap_offset + $strap_pitch / 2.0, $strap_pitch)}]
add_pdn_stripe -grid mesh -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $mesh_offset
add_pdn_connect -grid mesh -layers {M8 M9} -max_rows 1 -cut_pitch {0.114 0.114}

# SRAMS
# Each SRAM's M4 supply stripes run east-west under the M9 straps of both sets and are joined where
# they cross. Built last, so that the second set is there to join. A stack as wide as the strap had
# M7 landings 1.51 um wide, against the rules' 0.64 um (M7.W.2); six columns of cuts keep them at
# 0.60 um. Each SRAM's current passes these stacks, so they keep as many columns as that allows.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.5 2.5 2.5 2.5}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 6
# The platform's via rule gives these stacks a single V5 cut; flow/pdn_cuts.tcl, after pdngen, gives
# them rows of cuts (POST_PDN_TCL)
