# ======================================================================
# views.tcl
# Hand-off views of the routed block
# ======================================================================

# Each step is a session of its own; a failed check ends it with status 1
set step      $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
set design    $::env(DESIGN_NAME)
set failures  0

proc verdict {name ok detail} {
  global failures
  puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures
  exit [expr {$failures ? 1 : 0}]
}

# Obstruction rectangles of one layer in a LEF macro, in microns
proc lef_obstructions {lef_file layer_name} {
  set stream [open $lef_file r]
  set rects  {}
  set inside 0
  set layer  ""
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      OBS   { set inside 1 }
      END   { set inside 0 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$inside && $layer eq $layer_name} {
          lappend rects [lrange $words 1 4]
        }
      }
    }
  }
  close $stream
  return $rects
}

# ======================================================================
# Layout: LEF abstract and netlist
# ======================================================================

if {$step eq "layout"} {
  read_db $::env(FINAL_DB)
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  # The M7 bands are routing blockages of the block over the full die
  # height. write_abstract_lef copies block obstructions into OBS, which
  # would close the bands to the top, so they are taken out of this
  # session's database before the abstract is written. The block's own
  # wires stay out of the bands, so nothing else is written there.
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend bands [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  verdict bands [expr {[llength $bands] > 0}] "[llength $bands] M7 band(s) in the routed database"

  write_abstract_lef $views_dir/$design.lef

  # No M7 obstruction may reach into a band
  set m7_rects [lef_obstructions $views_dir/$design.lef M7]
  foreach band $bands {
    lassign $band x0 x1
    set inside 0
    foreach rect $m7_rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$rx1 > $x0 && $rx0 < $x1} {
        incr inside
      }
    }
    verdict "band [format %.3f-%.3f $x0 $x1]" [expr {$inside == 0}] \
      "$inside M7 obstruction(s) of the abstract inside the band, [llength $m7_rects] on M7 in all"
  }

  # Supply pins on M9 only
  foreach net {VDD VSS} {
    set bterm  [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    verdict "supply $net" [expr {$layers eq "M9"}] "pin shapes on [expr {$layers eq {} ? {no layer} : $layers}]"
  }

  # Netlist without taps, fillers and decaps, which have supply pins only
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design.v
  finish
}

# ======================================================================
# Corner: parasitics and timing view of one corner
# ======================================================================

# Each corner has a session of its own. With the slow and fast corners
# loaded, the fast view came out with the slow corner's minimum periods.

if {$step eq "corner"} {
  set corner $::env(CORNER)

  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)

  # Constraints

  # write_timing_model counts an input's driving cell into every arc
  # from that input, so the lines that set one are left out; the top
  # drives the pins itself. scan_en is left free so that the scan pins
  # keep their arcs and checks.
  set stream [open $::env(SDC_FILE) r]
  set sdc    [read $stream]
  close $stream
  regsub -all -line {^\s*set_driving_cell\s.*$} $sdc "" sdc

  set view_sdc $views_dir/work/${design}_$corner.sdc
  set stream [open $view_sdc w]
  puts $stream "# [file tail $view_sdc], written by flow/views.tcl from [file tail $::env(SDC_FILE)] without set_driving_cell"
  puts -nonewline $stream $sdc
  close $stream

  set ::clock_tree_built    1
  set ::env(SCAN_EN_FREE)   1
  read_sdc $view_sdc

  # Parasitics

  # The platform's rules hold a single model, so every corner's SPEF
  # carries the same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views_dir/${design}_$corner.spef
  read_spef  $views_dir/${design}_$corner.spef

  # Timing view

  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  finish
}

# ======================================================================
# Check: abstract read back with the platform's LEF
# ======================================================================

if {$step eq "check_lef"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_lef $views_dir/$design.lef

  set master [[ord::get_db] findMaster $design]
  verdict "lef master" [expr {$master ne "NULL"}] "$design read from $design.lef"
  if {$master eq "NULL"} {
    finish
  }
  verdict "lef class" [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"

  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      verdict "lef supply $name" [expr {$layers eq "M9"}] "[$mterm getSigType] pin on [expr {$layers eq {} ? {no layer} : $layers}]"
    } else {
      dict set lef_pins $name [string tolower [$mterm getIoType]]
    }
  }

  # Every signal pin of the abstract in the typical view, same direction
  read_liberty $views_dir/${design}_tt.lib
  set missing {}
  set turned  {}
  dict for {name direction} $lef_pins {
    set lib_pin [get_lib_pins -quiet ${design}_tt/$design/$name]
    if {$lib_pin eq ""} {
      lappend missing $name
    } elseif {[get_property $lib_pin direction] ne $direction} {
      lappend turned $name
    }
  }
  verdict "lef pins" [expr {[llength $missing] + [llength $turned] == 0}] \
    "[dict size $lef_pins] signal pins, [llength $missing] not in the timing view, [llength $turned] of another direction"
  finish
}

# ======================================================================
# Check: netlist and one corner's SPEF read back
# ======================================================================

# Every net that drives a load must have parasitics; only unloaded
# outputs, such as an adder's unused carry, go without.

if {$step eq "check_spef"} {
  set corner $::env(CORNER)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_$corner.spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  set unannotated 0
  set loaded      {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr unannotated
    # A top-level input drives the net of its own name
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend loaded $name
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  verdict "spef $corner" [expr {[llength $loaded] == 0}] \
    "[file tail ${design}_$corner.spef] on $design.v: $unannotated drivers without parasitics, [llength $loaded] of them with loads[expr {[llength $loaded] ? ", such as [lrange $loaded 0 4]" : ""}]"
  finish
}

# ======================================================================
# Check: one timing view read back
# ======================================================================

# A small top holds the block, so that the view's clock to output can be
# timed; the step after compares the corners.

set outputs {
  ls_clk   phy0_word     20
  disp_clk stream0_ready 0
  reg_clk  csr_rdata     32
}

if {$step eq "check_liberty"} {
  set corner $::env(CORNER)
  read_liberty $views_dir/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  verdict "liberty $corner" [expr {$cell ne ""}] \
    "[file tail ${design}_$corner.lib]: [llength [get_lib_pins -quiet ${design}_$corner/$design/*]] pins"
  if {$failures} {
    finish
  }

  set top_file $views_dir/work/views_top_$corner.v
  set stream [open $top_file w]
  puts $stream "// [file tail $top_file], written by flow/views.tcl to time the block's view"
  set ports       {ls_clk disp_clk reg_clk}
  set connections [list .ls_clk(ls_clk) .disp_clk(disp_clk) .reg_clk(reg_clk)]
  foreach {clock port width} $outputs {
    lappend ports $port
    lappend connections ".${port}($port)"
  }
  puts $stream "module views_top ([join $ports {, }]);"
  puts $stream "  input ls_clk, disp_clk, reg_clk;"
  foreach {clock port width} $outputs {
    puts $stream "  output [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
  }
  puts $stream "  $design u_$design ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  read_verilog $top_file
  link_design views_top
  foreach {clock port width} $outputs {
    create_clock -name $clock -period 10000 [get_ports $clock]
    set_output_delay 0 -clock $clock [get_ports "$port*"]
  }
  set_propagated_clock [all_clocks]

  # Figures for the comparison, one a line
  set result_file $views_dir/work/figures_$corner.txt
  set stream [open $result_file w]
  foreach {clock port width} $outputs {
    foreach delay {max min} side {latest earliest} {
      set path_end [lindex [find_timing_paths -path_delay $delay -to [get_ports "$port*"]] 0]
      set points   [get_property $path_end points]
      set arrival  [format %.1f [get_property [lindex $points end] arrival]]
      puts $stream "{$side $clock to $port} $arrival"
      puts "$corner $side $clock to $port: $arrival ps"
    }
  }

  # Minimum period of each clock pin, from the view's text
  set lib_stream [open $views_dir/${design}_$corner.lib r]
  set periods    {}
  set pin        ""
  set in_period  0
  while {[gets $lib_stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[string match "*timing_type : minimum_period;*" $line]} {
      set in_period 1
    } elseif {$in_period && [regexp {values\("([-0-9.]+)"\)} $line -> period]} {
      if {$pin in {ls_clk disp_clk reg_clk}} {
        dict set periods $pin $period
      }
      set in_period 0
    }
  }
  close $lib_stream
  foreach {clock port width} $outputs {
    if {[dict exists $periods $clock]} {
      set period [format %.1f [dict get $periods $clock]]
      puts $stream "{$clock minimum period} $period"
      puts "$corner $clock minimum period: $period ps"
    } else {
      verdict "$corner $clock period" 0 "no minimum period in the view"
    }
  }
  close $stream
  finish
}

# ======================================================================
# Check: the views' figures across the corners
# ======================================================================

# Each view's clock to output and minimum period must be least at FF and
# greatest at SS. A view written with several corners loaded fails here,
# as it carries some of the slow corner's figures.

if {$step eq "check_corners"} {
  set corners {ss tt ff}
  set figures {}
  foreach corner $corners {
    set result_file $views_dir/work/figures_$corner.txt
    if {![file exists $result_file]} {
      verdict "corner $corner" 0 "no figures from the view's check"
      continue
    }
    set stream [open $result_file r]
    foreach line [split [string trim [read $stream]] "\n"] {
      lassign $line name value
      dict set figures $name $corner $value
    }
    close $stream
  }
  if {$failures} {
    finish
  }

  dict for {name values} $figures {
    if {[dict size $values] != [llength $corners]} {
      verdict $name 0 "not in every view"
      continue
    }
    lassign [lmap corner $corners {dict get $values $corner}] ss tt ff
    verdict $name [expr {$ff < $tt && $tt < $ss}] "SS $ss, TT $tt, FF $ff ps"
  }
  finish
}

verdict step 0 "unknown VIEWS_STEP $step"
finish
