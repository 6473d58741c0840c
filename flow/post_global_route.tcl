# ======================================================================
# post_global_route.tcl
# ls_clk balance on global routes, then hold repair
# ======================================================================

# The ls_clk branches are balanced on the global routes, which see the
# long leaf wires of the large regions that placement estimates miss.
# New delay buffers join the routes incrementally.
global_route -start_incremental
estimate_parasitics -global_routing

namespace eval clock_balance {
  variable parasitics global_routing
  variable prefix     clock_delay_grt
  variable ls_clk     1
}
source $::env(CLOCK_BALANCE_TCL)

estimate_parasitics -global_routing
set extra [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
repair_timing_helper {*}$extra

# Shift mode: one scan clock on all three ports turns the paths between
# the functional domains into paths of one clock, which functional hold
# repair never sees, and the chains' QN to SI links are timed only here.
# Hold is repaired under the shift constraints, and the functional ones
# are then read back. What routing and extraction still move is left to
# the repair on the routed block.
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$extra -verbose
unset_case_analysis [get_ports scan_en]
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing
repair_timing_helper -setup

# Setup repair may take out buffers of the scan_en tree, whose leaves
# then drive over a hundred SE pins, so slew and capacitance are repaired
# once more.
repair_design_helper

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
