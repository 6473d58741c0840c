# ======================================================================
# floorplan_def.tcl
# Floorplan as DEF for the checks
# ======================================================================

write_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
