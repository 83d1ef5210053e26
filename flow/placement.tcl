set block [ord::get_db_block]

# CLUSTER RELIEF
# The partial blockage of the floorplan has done its work in global placement. The detailed placer
# takes any blockage as a hard one, and with it in place run v6 failed its check on the 32 taps
# inside it (DPL-0004), so it is taken out here.
set relieved 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr relieved
  }
}
puts "Cluster relief: $relieved partial blockage taken out after global placement"

# NOTCH BLOCKAGE
# The global placer counts every placement blockage into each region's fixed area, and with the
# notch's blockage the detector region's free area came out negative (GPL-0305). Until now the
# notch's lack of rows has kept cells out; from here on a hard blockage does too.
source flow/notch.tcl
odb::dbBlockage_create $block {*}[notch_box $block]

# SCAN CHAINS
# Stitched on the positions that global placement found
source flow/scan_stitch.tcl
