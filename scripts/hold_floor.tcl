# ======================================================================
# hold_floor.tcl
# Hold slack of every endpoint with and without hold buffers
# ======================================================================

# ----------------------------------------------------------------------
# Design, parasitics and constraints as sign-off reads them
# ----------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
  read_spef $::env(SPEF_FILE)
  sta::set_path_divider /
}

# The port budgets of the SDC count from the clock arrivals, so the
# parasitics go in before it. They are read again after it, because the
# timer keeps the reduced nets from before set_load otherwise.
read_parasitics
set ::clock_tree_built 1
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

proc hold_slacks {} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000] {
    dict set found [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $found
}

proc names_matching {block pattern} {
  lmap inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    $inst getName
  }
}

# ----------------------------------------------------------------------
# Extracted, with the hold buffers
# ----------------------------------------------------------------------

set buffers [lsort [names_matching $block {^hold\d+$}]]
if {[llength $buffers] == 0} {
  error "no hold buffers in $::env(DEF_FILE)"
}
set extracted [hold_slacks]
utl::report "Hold floor: [dict size $extracted] endpoints, worst [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps in the extracted design"

# Delay of each buffer, without the derate
set out [open $::env(BUFFER_FILE) w]
puts $out "buffer\tmaster\tdelay_rise\tdelay_fall"
foreach name $buffers {
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  puts $out [join [list $name [get_property [get_cells $name] ref_name] \
    [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]] \t]
}
close $out

# ----------------------------------------------------------------------
# Estimated, with and then without the hold buffers
# ----------------------------------------------------------------------

source $::env(SET_RC_TCL)
estimate_parasitics -placement
set estimated [hold_slacks]

# remove_buffers takes every buffer of the block, the clock tree with
# them, when its argument matches nothing, so the names are checked
# before and the counts after.
if {[llength [get_cells $buffers]] != [llength $buffers]} {
  error "hold buffer names do not resolve"
}
set cells_before [llength [$block getInsts]]
set clock_before [llength [names_matching $block {^(clkbuf_|clock_)}]]
remove_buffers {*}$buffers
set removed [expr {$cells_before - [llength [$block getInsts]]}]
set clock_after [llength [names_matching $block {^(clkbuf_|clock_)}]]
utl::report "Hold floor: removed $removed of [llength $buffers] hold buffers, clock buffers $clock_before before and $clock_after after"
if {$removed != [llength $buffers] || $clock_after != $clock_before} {
  error "buffer removal took other cells"
}

estimate_parasitics -placement
set bare [hold_slacks]

set out [open $::env(ENDPOINT_FILE) w]
puts $out "endpoint\textracted\testimated\testimated_bare"
foreach pin [lsort [dict keys [dict merge $extracted $bare]]] {
  set values [list $pin]
  foreach table [list $extracted $estimated $bare] {
    lappend values [expr {[dict exists $table $pin] ? [format %.3f [dict get $table $pin]] : "-"}]
  }
  puts $out [join $values \t]
}
close $out
