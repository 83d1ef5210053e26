set block [ord::get_db_block]

# NOTCH BLOCKAGE
# The global placer counts every placement blockage into each region's fixed area, and with the
# notch's blockage the detector region's free area came out negative (GPL-0305). Until now the
# notch's lack of rows has kept cells out; from here on a hard blockage does too.
source flow/notch.tcl
odb::dbBlockage_create $block {*}[notch_box $block]

# SCAN CHAINS
# Stitched on the positions that global placement found
source flow/scan_stitch.tcl
