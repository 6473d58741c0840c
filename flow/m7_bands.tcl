# ======================================================================
# m7_bands.tcl
# M7 bands reserved for the top's display buses
# ======================================================================

source $::env(PLAN_TCL)

set plan  [plan::geometry]
set block [ord::get_db_block]
set die   [$block getDieArea]
set m7    [[ord::get_db_tech] findLayer M7]

# Each band is a routing blockage on M7 over the full die height, laid
# before the grid so that no strap or via of the block enters it.
foreach band [dict get $plan bands] {
  lassign $band x0 x1
  odb::dbObstruction_create $block $m7 [plan::to_dbu $x0] [$die yMin] [plan::to_dbu $x1] [$die yMax]
  utl::report [format "M7 band %.3f to %.3f um, %.3f um wide" $x0 $x1 [expr {$x1 - $x0}]]
}
