# ======================================================================
# clock_report.tcl
# ls_clk insertion and skew by regional gate
# ======================================================================

# The layout (DEF_FILE), LEF_FILES, one corner's LIB_FILES (CORNER names
# it), the functional SDC_FILE and REPORT_FILE come from the environment;
# RCX_RULES extracts a routed layout. Any target missed, or any section
# that cannot be computed, makes the exit status 1.

set most_insertion 350.0
set most_skew      80.0
set least_gated    85.0

set failures 0
set lines    {}

proc line {text} {
  global lines
  lappend lines $text
  puts $text
}

proc verdict {name ok detail} {
  global failures
  line "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures lines
  if {[info exists ::env(REPORT_FILE)]} {
    set stream [open $::env(REPORT_FILE) w]
    puts $stream "# [file tail $::env(REPORT_FILE)], written by scripts/clock_report.tcl"
    puts $stream [join $lines "\n"]
    close $stream
  }
  exit [expr {$failures ? 1 : 0}]
}

foreach name {DEF_FILE LEF_FILES LIB_FILES SDC_FILE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    verdict input 0 "$name is not set"
    finish
  }
}
if {![file exists $::env(DEF_FILE)]} {
  verdict input 0 "no layout at $::env(DEF_FILE)"
  finish
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A routed layout is extracted; a placed one is estimated from the
# placement with the platform's M5 figures for clock wires
set routed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Extraction reaches the timer only through a SPEF file
if {$routed && [info exists ::env(RCX_RULES)] && [file exists $::env(RCX_RULES)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(REPORT_FILE)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} else {
  set_wire_rc -signal -layer M3
  set_wire_rc -clock  -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------

# From each regional gate and each free-running branch down to register
# clock pins and macro clock pins, through buffers, inverters and the
# inferred gates
proc sinks_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set name   [$master getName]
      if {[string match ICG* $name]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Every ls_clk sink, with the branch above it: a regional gate, or the
# free-running logic
set branches {}
set seen     {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_\w+\.} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set gate [lindex [split [$inst getName] .] 0]
    foreach pin [sinks_below [[$inst findITerm GCLK] getNet]] {
      dict lappend branches $gate $pin
      dict set seen $pin 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_free_buffer_(\w+)$} [$inst getName]  -> tap]} {
    foreach pin [sinks_below [[$inst findITerm Y] getNet]] {
      if {![dict exists $seen $pin]} {
        dict lappend branches free_$tap $pin
        dict set seen $pin 1
      }
    }
  }
}
set all_ls {}
set root [[$block findBTerm ls_clk] getNet]
foreach pin [sinks_below $root] {
  lappend all_ls $pin
  if {![dict exists $seen $pin]} {
    dict lappend branches free_running $pin
  }
}
if {[dict size $branches] < 2 || [llength $all_ls] == 0} {
  verdict sections 0 "found [dict size $branches] branches and [llength $all_ls] ls_clk sinks"
  finish
}

# ----------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------

# Insertion is the late rising arrival at each sink pin, derates
# included, from the ls_clk port
line [format "Corner %s, layout %s, parasitics %s" $::env(CORNER) [file tail $::env(DEF_FILE)] $parasitics]
line ""
line [format "%-20s %6s %10s %10s %8s" branch sinks min_ps max_ps skew_ps]
set worst_insertion 0.0
set early 1e9
set late  -1e9
set missing {}
foreach gate [lsort [dict keys $branches]] {
  set low   1e9
  set high -1e9
  set count 0
  foreach name [dict get $branches $gate] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20 || $arrival < -1e20} {
      lappend missing $name
      continue
    }
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  if {$count == 0} {
    verdict branch_$gate 0 "no timed sink"
    continue
  }
  line [format "%-20s %6d %10.1f %10.1f %8.1f" $gate $count $low $high [expr {$high - $low}]]
  set worst_insertion [expr {max($worst_insertion, $high)}]
  set early [expr {min($early, $low)}]
  set late  [expr {max($late, $high)}]
}
line ""

# Macro clock pins against the registers of their clock
proc pin_range {pins} {
  set low   1e9
  set high -1e9
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list [llength $pins] $low $high]
}

line [format "%-20s %6s %10s %10s" "macro pins" pins min_ps max_ps]
foreach port {ls_clk disp_clk} {
  set macro_pins {}
  set register_pins {}
  foreach name [sinks_below [[$block findBTerm $port] getNet]] {
    set inst [$block findInst [lindex [split $name /] 0]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $name
    } else {
      lappend register_pins $name
    }
  }
  if {[llength $macro_pins] == 0 || [llength $register_pins] == 0} {
    verdict macro_pins_$port 0 "no macro or register clock pins below $port"
    continue
  }
  lassign [pin_range $macro_pins] count low high
  line [format "%-20s %6d %10.1f %10.1f" "$port macros" $count $low $high]
  lassign [pin_range $register_pins] count low high
  line [format "%-20s %6d %10.1f %10.1f" "$port registers" $count $low $high]
}
line ""

if {[llength $missing]} {
  verdict timed_sinks 0 "[llength $missing] sink pins without a clock arrival: [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set behind 0
set flops  0
foreach gate [dict keys $branches] {
  foreach name [dict get $branches $gate] {
    set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr flops
    if {[string match u_gate_* $gate]} {
      incr behind
    }
  }
}
set share [expr {$flops ? 100.0 * $behind / $flops : 0.0}]
verdict gated_share [expr {$flops > 0 && $share >= $least_gated}] \
  [format "%d of %d ls_clk flops behind a regional gate (%.1f%%, at least %.0f%%)" $behind $flops $share $least_gated]
verdict insertion [expr {$worst_insertion <= $most_insertion}] \
  [format "worst ls_clk insertion %.1f ps at %s (at most %.0f)" $worst_insertion $::env(CORNER) $most_insertion]
set skew [expr {$late - $early}]
verdict skew [expr {$skew <= $most_skew}] \
  [format "ls_clk skew %.1f ps over all sinks at %s, %.1f to %.1f ps (at most %.0f)" $skew $::env(CORNER) $early $late $most_skew]

finish
