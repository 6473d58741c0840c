# ======================================================================
# post_pdn.tcl
# After the power grid: spare cells, then the floorplan DEF for checks
# ======================================================================

# A reference placement for a new spare plan is made without spares
if {$::env(SPARE_SITES) ne "none"} {
  source $::env(PROJECT_DIR)/flow/spare_cells.tcl
}
source $::env(PROJECT_DIR)/flow/floorplan_def.tcl
