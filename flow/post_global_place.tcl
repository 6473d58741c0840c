# ======================================================================
# post_global_place.tcl
# Scan stitching and stage checks after global placement
# ======================================================================

source $::env(SCAN_STITCH_TCL)
source $::env(PLACE_CHECKS_TCL)
