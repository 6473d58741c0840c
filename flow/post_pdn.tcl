# ======================================================================
# post_pdn.tcl
# After the power grid: spare cells, then the floorplan DEF for checks
# ======================================================================

source $::env(PROJECT_DIR)/flow/spare_cells.tcl
source $::env(PROJECT_DIR)/flow/floorplan_def.tcl
