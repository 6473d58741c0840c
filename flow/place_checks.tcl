# ======================================================================
# place_checks.tcl
# Stage checks after global placement
# ======================================================================

source $::env(PLAN_TCL)

namespace eval place_checks {
  variable failures 0
}

proc place_checks::report {name ok detail} {
  variable failures
  if {$ok} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

set block [ord::get_db_block]

# Cells added by port buffering and placement repair take their supplies
global_connect

write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Inside the core, on the manufacturing grid, fixed, apart, and in the
# orientation that faces their pins into the channel.
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set sites [dict get [plan::geometry] sites]
set boxes {}
set faults {}
foreach entry [plan::macros] {
  lassign $entry inst stream half
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "$name off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  set expected [lindex [dict get $sites [expr {$stream eq "packet" ? "packet" : "$stream $half"}]] 2]
  if {[$inst getOrient] ne $expected} {
    lappend faults "$name is [$inst getOrient], not $expected"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
place_checks::report macros [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : "9 macros placed legally"}]

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_pins 0
set first {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_pins
      if {[llength $first] < 5} {
        lappend first "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
place_checks::report supply_pins [expr {$open_pins == 0}] \
  "$open_pins supply pins off their net [join $first { }]"

# The cells are not yet legal, so the grid is checked as laid
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  place_checks::report grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Scan inputs that a design not yet stitched leaves open are let
# through, and counted.
set setup_report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose > $setup_report
set stream [open $setup_report]
set lines  [split [read $stream] "\n"]
close $stream
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}
set gaps       {}
set unstitched 0
set spare_clocks 0
set kind       ""
foreach line $lines {
  if {[regexp {^Warning: (.*)} $line -> kind]} {
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $kind] && [string match */SI $pin]
      && $unstitched < $open_scan_inputs} {
    incr unstitched
    continue
  }
  # Spare flops have their clock tied low (flow/spare_cells.tcl)
  if {[string match "*unclocked register*" $kind] && [string match spare_*/CLK $pin]} {
    incr spare_clocks
    continue
  }
  dict lappend gaps $kind $pin
}
set detail "$unstitched scan inputs open, $spare_clocks spare flop clocks tied low"
dict for {kind pins} $gaps {
  append detail "; $kind: [lrange $pins 0 4]"
}
place_checks::report check_setup [expr {[dict size $gaps] == 0}] $detail

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_3_worst_ends.rpt

if {$place_checks::failures} {
  utl::error FLW 930 "$place_checks::failures stage checks failed after global placement."
}
