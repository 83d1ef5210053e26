set block [ord::get_db_block]

# CLUSTER RELIEF
# The detailed placer takes any blockage as a hard one and fails its check on the taps inside the
# relief (DPL-0004), so the relief is taken out once global placement is done.
set relieved 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr relieved
  }
}
puts "Cluster relief: $relieved partial blockage taken out after global placement"

# NOTCH BLOCKAGE
# Added only now, because the global placer counts every placement blockage into the detector
# region's fixed area, which then comes out negative (GPL-0305). Until here the missing rows kept
# cells out of the notch.
source flow/notch.tcl
odb::dbBlockage_create $block {*}[notch_box $block]

# SCAN CHAINS
# Stitched on the positions that global placement found
source flow/scan_stitch.tcl
