# ======================================================================
# macro_placement.tcl
# Register file macros in two columns facing a channel
# ======================================================================

source $::env(PLAN_TCL)

set plan [plan::geometry]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# The macros' pins lie on their west edge, so a macro faces east when
# mirrored (MY). The plan gives each macro's site and orientation.
set sites [dict get $plan sites]
foreach entry [plan::macros] {
  lassign $entry inst stream half
  lassign [dict get $sites [expr {$stream eq "packet" ? "packet" : "$stream $half"}]] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM

  # The halo is a placement blockage, so that the placer keeps it free
  # as the cut rows will
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_x0, [plan::to_um [$box xMin]] - $halo_x)}] [expr {max($core_y0, [plan::to_um [$box yMin]] - $halo_y)}] \
    [expr {min($core_x1, [plan::to_um [$box xMax]] + $halo_x)}] [expr {min($core_y1, [plan::to_um [$box yMax]] + $halo_y)}]]
  utl::report [format "Macro %-40s %-6s %-6s at %8.3f %8.3f %s" [$inst getName] $stream $half $x $y $orientation]
}
