# ======================================================================
# check_constraints.tcl
# One mode's constraints held against the placed design
# ======================================================================

set failures 0

proc report_check {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $::env(MODE) $name: $detail"
  } else {
    puts "CHECK FAIL $::env(MODE) $name: $detail"
    incr failures
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------
# Names that match nothing
# ----------------------------------------------------------------------

# Each query of the constraints is watched while they are read; one that
# finds nothing, without -quiet, is a fault.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

read_sdc $::env(SDC_FILE)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
report_check names [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] ? [join $unmatched "; "] : "every query finds its objects"}]

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, which leaves every gated register of shift mode untimed,
# though sign-off times them. For this check alone the gates follow
# their functional enables, so that the constraints of the gated
# registers are seen.
set gate_pins {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  lappend gate_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
}
suppress_message STA 1521
set_case_analysis 0 $gate_pins
puts "Clock gates released for the check: [llength $gate_pins]"

# ----------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------

# Scan inputs stay open until the chains are stitched; those alone are
# let through, and counted.
set block [ord::get_db_block]
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}

set report $::env(REPORT_FILE)
check_setup -verbose > $report
set stream [open $report]
set lines  [split [read $stream] "\n"]
close $stream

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
  append detail "; $kind: [llength $pins] such as [lrange $pins 0 3]"
}
report_check check_setup [expr {[dict size $gaps] == 0}] $detail

if {$failures} {
  exit 1
}
