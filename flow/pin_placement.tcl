# ======================================================================
# pin_placement.tcl
# Signal pins at their released shapes
# ======================================================================

# The pins of release 1.0 are the top's contract, so every signal pin is
# placed at its shape in the released list before global placement, and
# no pin is left to the pin placer. Supply shapes in the list come from
# the grid and are skipped here.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Released shapes
# ----------------------------------------------------------------------

set shapes [dict create]
set stream [open $::env(PIN_LIST) r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x0 y0 x1 y1]} {
    utl::error FLW 930 "Unreadable line in $::env(PIN_LIST): $line"
  }
  if {$name in {VDD VSS}} {
    continue
  }
  if {[dict exists $shapes $name]} {
    utl::error FLW 931 "Pin $name has more than one shape in $::env(PIN_LIST)."
  }
  dict set shapes $name [list $layer $x0 $y0 $x1 $y1]
}
close $stream

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Every signal port must have exactly one released shape, and every
# shape must name a port.
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $shapes $name] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  dict unset shapes $name
}
if {[llength $missing]} {
  utl::error FLW 932 "[llength $missing] ports have no released shape: [lrange $missing 0 9]"
}
if {[dict size $shapes]} {
  utl::error FLW 933 "[dict size $shapes] released pins name no port: [lrange [dict keys $shapes] 0 9]"
}
