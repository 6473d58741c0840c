# ======================================================================
# post_cts.tcl
# Constraints on the built tree, then timing repair
# ======================================================================

# Port budgets count from the mean arrival at the registers, which the
# SDC reads off the tree once it is built. scan_en stays held at 0: the
# shift paths from QN to SI are repaired once, in shift mode, after
# global routing, since padding them here as well against the functional
# margin had put in about 6,500 hold buffers.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(FLOW_SDC_FILE)

# Macro clock gates back on the top of their trees: a read gate on its
# regional gate's output, a write gate on the disp_clk port net
set block [ord::get_db_block]
dict for {name clock} $clock_trunk::macro_gates {
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    utl::error FLW 956 "Clock net $clock of macro gate $name is gone after the tree."
  }
  [[$block findInst $name] findITerm CLK] connect $net
}
utl::report "Post CTS: [dict size $clock_trunk::macro_gates] macro clock gates on the top of their trees"

estimate_parasitics -placement

# Placement estimates leave out the detours of the long leaf wires, so
# only the disp_clk and reg_clk trees are matched to ls_clk now; the
# ls_clk branches are balanced on the global routes.
namespace eval clock_balance {
  variable parasitics placement
  variable prefix     clock_delay_cts
  variable ls_clk     0
}
source $::env(CLOCK_BALANCE_TCL)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper {*}[expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]

set_placement_padding -global \
  -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
