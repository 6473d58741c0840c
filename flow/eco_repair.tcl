# ======================================================================
# eco_repair.tcl
# Listed repair buffers out of the routed block
# ======================================================================

# Sourced by the ECO stage for trials. ECO_REPAIR_LIST names the buffers
# in a file, or is "slack" to take every repair buffer whose output keeps
# ECO_REPAIR_SETUP_GUARD beyond the setup margin at the slow corner and,
# in both modes, the hold margin plus ECO_RECOVER_GUARD without its own
# delay, as the hold pads do. An empty or unmatched list would strip every
# buffer of the block, the clock tree too, so each name must be a buffer
# instance, and nothing but listed buffers may go. The tool may keep a
# listed buffer.
set names {}
if {$::env(ECO_REPAIR_LIST) eq "slack"} {
  set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) + $::env(ECO_REPAIR_SETUP_GUARD)}]
  set hold_floor  [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_RECOVER_GUARD)}]
  set spare {}
  foreach mode {shift func} {
    eco::read_mode $mode
    foreach buffer [get_cells -quiet {rebuffer* load_slew*}] {
      set name [get_full_name $buffer]
      if {![regexp {^(BUF|HB)} [get_property $buffer ref_name]]} {
        continue
      }
      set out    [get_pins $name/Y]
      set values [list [get_property $out arrival_min] [get_property [get_pins $name/A] arrival_min] \
                       [get_property $out slack_min] [get_property $out slack_max]]
      lassign $values arrival_out arrival_in hold_slack setup_slack

      # A pin that a mode leaves untimed keeps its buffer
      set timed 1
      foreach value $values {
        if {![string is double -strict $value] || abs($value) > 1e6} {
          set timed 0
        }
      }
      if {!$timed} {
        dict set spare $name -1
        continue
      }
      set left [expr {$hold_slack - ($arrival_out - $arrival_in) - $hold_floor}]
      if {$mode eq "func"} {
        set left [expr {min($left, $setup_slack - $setup_floor)}]
      }
      if {![dict exists $spare $name] || $left < [dict get $spare $name]} {
        dict set spare $name $left
      }
    }
  }
  set held {}
  foreach {name left} [lsort -stride 2 -index 1 -real -decreasing $spare] {
    if {$left < 0} {
      break
    }
    if {[dict exists $held $name]} {
      continue
    }
    set inst [$block findInst $name]
    foreach pin {A Y} {
      foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        dict set held [[$iterm getInst] getName] 1
      }
    }
    lappend names $name
  }
  utl::report "ECO repair: [llength $names] of [dict size $spare] repair buffers keep their margins without them"
} else {
  set stream [open $::env(ECO_REPAIR_LIST) r]
  while {[gets $stream line] >= 0} {
    set name [string trim $line]
    if {[regexp {^(#|$)} $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      utl::error FLW 940 "$name is no buffer of the block."
    }
    lappend names $name
  }
  close $stream
}
if {[llength $names] == 0} {
  utl::error FLW 941 "No buffer to take out ($::env(ECO_REPAIR_LIST))."
}

set before [llength [$block getInsts]]
foreach name $names {
  set inst [$block findInst $name]
  foreach pin {A Y} {
    lappend rejoined [[[$inst findITerm $pin] getNet] getName]
  }
}
remove_buffers $names

set kept {}
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    lappend kept $name
  }
}
set removed [expr {[llength $names] - [llength $kept]}]
if {$before - [llength [$block getInsts]] != $removed} {
  utl::error FLW 942 "[expr {$before - [llength [$block getInsts]]}] instances went for $removed listed buffers."
}
utl::report "ECO repair: $removed of [llength $names] listed buffers taken out, kept: $kept"

# Slew and capacitance on the joined nets
eco::read_mode func
repair_design -match_cell_footprint
