# ======================================================================
# repair_need.tcl
# Setup and limits of one repair buffer class removed
# ======================================================================

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set margin $::env(SETUP_MARGIN)
set class $::env(CLASS_NAME)

proc read_parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
  read_spef $::env(SPEF_FILE)
  sta::set_path_divider /
}

# ----------------------------------------------------------------------
# Class list
# ----------------------------------------------------------------------

# remove_buffers takes every buffer of the block, the clock tree with
# them, when its argument is empty or matches nothing. The list is
# therefore checked here, and the block is compared after the removal.
set listed {}
set stream [open $::env(CLASS_FILE)]
foreach line [split [read $stream] \n] {
  if {[string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
close $stream
if {[llength $listed] == 0} {
  fail "class $class: empty buffer list $::env(CLASS_FILE)"
}
set buffers {}
set inverters {}
foreach name $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "class $class: $name is no instance of $::env(DEF_FILE)"
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    lappend buffers $name
  } elseif {[regexp {^INV} $master]} {
    lappend inverters $name
  } else {
    fail "class $class: $name is a $master, no buffer or inverter"
  }
}
utl::report "Repair need: class $class, [llength $listed] listed, [llength $buffers] buffers, [llength $inverters] inverters"

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

# The port budgets of the SDC count from the clock arrivals, so the
# parasitics go in before it, and again after it for set_load.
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

proc setup_slacks {} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    dict set found [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $found
}

# Pins over the slew or capacitance limit, as {check pin} pairs
proc limit_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set found {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set check $kind
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$check eq ""} {
        fail "limit report line before any section: $line"
      }
      lappend found [list $check [lindex $line 0]]
    }
  }
  return $found
}

proc count_check {violators check} {
  llength [lsearch -all -index 0 $violators $check]
}

proc names_matching {block pattern} {
  lmap inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    $inst getName
  }
}

# ----------------------------------------------------------------------
# Extracted, with the buffers
# ----------------------------------------------------------------------

set extracted [setup_slacks]
set extracted_limits [limit_violators]
utl::report "Repair need: extracted, [dict size $extracted] endpoints, worst [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  slew [count_check $extracted_limits slew], capacitance [count_check $extracted_limits capacitance] over the limit"

# ----------------------------------------------------------------------
# Estimated, with the buffers
# ----------------------------------------------------------------------

source $::env(SET_RC_TCL)
estimate_parasitics -placement
set estimated [setup_slacks]
set estimated_limits [limit_violators]
utl::report "Repair need: estimated, [dict size $estimated] endpoints, worst [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  slew [count_check $estimated_limits slew], capacitance [count_check $estimated_limits capacitance] over the limit"

# Neighbourhood of each buffer: the pins of its two nets, and the
# endpoints that the loads of its input net reach
set pins_of {}
set master_of {}
set cone_of {}
set driver_of {}
set delay_of {}
foreach name $buffers {
  set inst [$block findInst $name]
  set pins {}
  set driver ""
  foreach term {A Y} {
    set net [[$inst findITerm $term] getNet]
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend pins $pin
      if {$term eq "A" && [$iterm isOutputSignal]} {
        set driver $pin
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
      if {$term eq "A" && [$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      }
    }
  }
  if {$driver eq ""} {
    fail "class $class: no driver on the input net of $name"
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == input"]
  dict set pins_of $name $pins
  dict set driver_of $name $driver
  dict set master_of $name [[$inst getMaster] getName]
  dict set cone_of $name [lmap pin [sta::find_fanout_pins $loads 1 1 0 0 0 0] {get_full_name $pin}]
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  dict set delay_of $name [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
}

# ----------------------------------------------------------------------
# Estimated, without the buffers
# ----------------------------------------------------------------------

set names_before [lmap inst [$block getInsts] {$inst getName}]
set clock_before [llength [names_matching $block {^(clkbuf_|clock_)}]]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
set names_after [lmap inst [$block getInsts] {$inst getName}]
set clock_after [llength [names_matching $block {^(clkbuf_|clock_)}]]
set kept_after [dict create {*}[concat {*}[lmap name $names_after {list $name 1}]]]
set gone [lmap name $names_before {
  if {[dict exists $kept_after $name]} continue
  set name
}]
set unlisted [lmap name $gone {
  if {$name in $buffers} continue
  set name
}]
set refused [lmap name $buffers {
  if {$name in $gone} continue
  set name
}]
utl::report "Repair need: removed [llength $gone] of [llength $buffers] buffers, clock buffers $clock_before before and $clock_after after"
if {[llength $unlisted] || $clock_after != $clock_before} {
  fail "class $class: the removal took [llength $unlisted] unlisted cells ([lrange $unlisted 0 4]), clock buffers $clock_before to $clock_after"
}
if {[llength $refused]} {
  utl::report "Repair need: [llength $refused] buffers refused by remove_buffers: $refused"
}

estimate_parasitics -placement
set bare [setup_slacks]
set bare_limits [limit_violators]

# ----------------------------------------------------------------------
# Endpoints, corrected by the extracted minus estimated slack
# ----------------------------------------------------------------------

set corrected {}
set out [open $::env(ENDPOINT_FILE) w]
puts $out "endpoint\textracted\testimated\testimated_bare\tcorrected_bare"
foreach pin [lsort [dict keys [dict merge $extracted $estimated $bare]]] {
  set values [list $pin]
  foreach table [list $extracted $estimated $bare] {
    lappend values [expr {[dict exists $table $pin] ? [format %.3f [dict get $table $pin]] : "-"}]
  }
  if {[dict exists $bare $pin] && [dict exists $extracted $pin] && [dict exists $estimated $pin]} {
    dict set corrected $pin [expr {[dict get $bare $pin] + [dict get $extracted $pin] - [dict get $estimated $pin]}]
    lappend values [format %.3f [dict get $corrected $pin]]
  } else {
    lappend values "-"
  }
  puts $out [join $values \t]
}
close $out

set below_zero 0
set below_margin 0
set worst 1e9
dict for {pin slack} $corrected {
  if {$slack < 0} { incr below_zero }
  if {$slack < $margin} { incr below_margin }
  set worst [expr {min($worst, $slack)}]
}
set extracted_below [llength [lmap slack [dict values $extracted] {
  if {$slack >= $margin} continue
  set slack
}]]
set new_limits [lmap item $bare_limits {
  if {$item in $estimated_limits} continue
  set item
}]
utl::report "Repair need: class $class without its buffers, [dict size $corrected] endpoints corrected,\
  $below_zero below 0 ps, $below_margin below $margin ps ($extracted_below extracted with the buffers),\
  worst [format %.2f $worst] ps"
# Pin names hold braces and backslashes, which utl::report would take
# for format fields, so this line is written with puts.
puts "Repair need: class $class without its buffers, slew [count_check $bare_limits slew],\
  capacitance [count_check $bare_limits capacitance] over the limit, [llength $new_limits] new:\
  [join [lmap item [lrange $new_limits 0 9] {join $item :}] { }]"

# ----------------------------------------------------------------------
# Buffers that no violation needs
# ----------------------------------------------------------------------

# A buffer is needed when an endpoint that its driver reaches falls under
# the margin with the whole class removed, or when a pin of its two nets
# goes over a limit. Blame spreads to every buffer of a shared cone, so
# the unneeded count is a lower bound, and it holds for the set removed
# together.
set new_pins [lmap item $new_limits {lindex $item 1}]
set unneeded {}
set out [open $::env(BUFFER_FILE) w]
puts $out "buffer\tmaster\tdelay_ps\tdriver\tcone_endpoints\tworst_corrected_ps\tlimit_pins\tverdict"
foreach name $buffers {
  set cone_worst 1e9
  set counted 0
  foreach pin [dict get $cone_of $name] {
    if {[dict exists $corrected $pin]} {
      set cone_worst [expr {min($cone_worst, [dict get $corrected $pin])}]
      incr counted
    }
  }
  set limit_pins [lmap pin [dict get $pins_of $name] {
    if {$pin ni $new_pins} continue
    set pin
  }]
  if {$name in $refused} {
    set verdict kept
  } elseif {$cone_worst < $margin || [llength $limit_pins]} {
    set verdict needed
  } else {
    set verdict unneeded
    lappend unneeded $name
  }
  puts $out [join [list $name [dict get $master_of $name] \
    [format %.2f [dict get $delay_of $name]] [dict get $driver_of $name] $counted \
    [expr {$counted ? [format %.2f $cone_worst] : "-"}] [expr {[llength $limit_pins] ? [join $limit_pins ,] : "-"}] $verdict] \t]
}
foreach name $inverters {
  puts $out [join [list $name [[[$block findInst $name] getMaster] getName] - - - - - inverter] \t]
}
close $out
set out [open $::env(UNNEEDED_FILE) w]
puts -nonewline $out [join $unneeded \n][expr {[llength $unneeded] ? "\n" : ""}]
close $out
utl::report "Repair need: class $class, [llength $unneeded] of [llength $buffers] buffers unneeded,\
  [expr {[llength $buffers] - [llength $unneeded] - [llength $refused]}] needed, [llength $refused] refused,\
  [llength $inverters] inverters not removed"
