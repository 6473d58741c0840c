# ======================================================================
# views.tcl
# Hand-off views of the routed block
# ======================================================================

# Each step is a session of its own; a failed check ends it with status 1
set step      $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
set view_name $::env(VIEW_NAME)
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

# The routed database keeps the design's name, and the views written
# from it take the view name. Each pattern, with %s for the name, must
# match exactly one line. The file is written again only where the
# names differ.
proc rename_cell {file_name block_name patterns} {
  global view_name
  set stream [open $file_name r]
  fconfigure $stream -translation binary
  set text [read $stream]
  close $stream
  set counts {}
  foreach pattern $patterns {
    lappend counts [regsub -all -line [format $pattern $block_name] $text "\\1$view_name\\2" text]
  }
  set ok [expr {[lsort -unique $counts] eq "1"}]
  verdict "name [file tail $file_name]" $ok [expr {$ok
    ? "cell $block_name written as $view_name on [llength $counts] line(s)"
    : "cell $block_name not renamed, lines matched by each pattern [join $counts {, }], one each expected"}]
  if {$ok && $block_name ne $view_name} {
    set stream [open $file_name w]
    fconfigure $stream -translation binary
    puts -nonewline $stream $text
    close $stream
  }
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

  # The abstract obstructs each layer in use over the whole die, so that
  # it stays the same while the block's own wiring changes from one
  # release to the next. M7 stays open in the bands, and M8 and M9 keep
  # the shapes of the frozen grid, between which the top may run its own
  # straps.
  write_abstract_lef $views_dir/work/shapes.lef
  write_abstract_lef -bloat_occupied_layers $views_dir/work/cover.lef

  set die    [$block getDieArea]
  set die_x0 [expr {double([$die xMin]) / $dbu}]
  set die_y0 [expr {double([$die yMin]) / $dbu}]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set m7_open {}
  set left $die_x0
  foreach band [lsort -real -index 0 $bands] {
    lassign $band x0 x1
    if {$x0 > $left} {
      lappend m7_open [list $left $die_y0 $x0 $die_y1]
    }
    set left $x1
  }
  if {$left < $die_x1} {
    lappend m7_open [list $left $die_y0 $die_x1 $die_y1]
  }

  set input  [open $views_dir/work/cover.lef r]
  set output [open $views_dir/$view_name.lef w]
  set inside 0
  set layer  ""
  set layers {}
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set inside 1
    } elseif {$inside && [lindex $words 0] eq "END"} {
      foreach name {M7 M8 M9} {
        set rects [expr {$name eq "M7" ? $m7_open : [lef_obstructions $views_dir/work/shapes.lef $name]}]
        if {[llength $rects]} {
          puts $output "    LAYER $name ;"
          foreach rect $rects {
            puts $output [format "     RECT  %s ;" [join $rect " "]]
          }
          lappend layers $name
        }
      }
      set inside 0
    } elseif {$inside && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer ni {M7 M8 M9}} {
        lappend layers $layer
      }
    }
    if {$inside && [lindex $words 0] ne "OBS" && $layer in {M7 M8 M9}} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  verdict "abstract cover" [expr {"M7" in $layers && "M1" in $layers}] \
    "obstructions over the die on [llength $layers] layers, M7 open in [llength $bands] band(s)"
  rename_cell $views_dir/$view_name.lef [$block getName] {{^(MACRO )%s()$} {^(  FOREIGN )%s( )} {^(END )%s()$}}

  # No M7 obstruction may reach into a band
  set m7_rects [lef_obstructions $views_dir/$view_name.lef M7]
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
  write_verilog -remove_cells $physical_only $views_dir/$view_name.v
  rename_cell $views_dir/$view_name.v [$block getName] {{^(module )%s( \()}}

  # Inputs that reach no cell, such as unused write data bits, have no
  # arc in a timing view
  set stream [open $views_dir/work/unloaded_inputs.txt w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"} {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        puts $stream [$bterm getName]
      }
    }
  }
  close $stream
  finish
}

# ======================================================================
# Parasitics of one corner
# ======================================================================

if {$step eq "parasitics"} {
  set corner $::env(CORNER)
  read_db $::env(FINAL_DB)

  # The platform's rules hold a single model, so every corner's SPEF
  # carries the same parasitics.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views_dir/${view_name}_$corner.spef
  rename_cell $views_dir/${view_name}_$corner.spef [[ord::get_db_block] getName] {{^(\*DESIGN ")%s(")$}}
  finish
}

# ======================================================================
# Timing view of one corner and mode
# ======================================================================

# Each view has a session of its own. With the slow and fast corners
# loaded, the fast view came out with the slow corner's minimum periods.

if {$step eq "timing"} {
  set corner $::env(CORNER)
  set mode   $::env(MODE)

  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FINAL_DB)

  # The SDC is the mode's own without set_driving_cell, which
  # write_timing_model would count into every arc from an input.
  # scan_en stays held, as sign-off reads both modes.
  set ::clock_tree_built  1
  set ::env(SCAN_EN_FREE) 0
  read_sdc $::env(SDC_FILE)
  read_spef $views_dir/${view_name}_$corner.spef

  write_timing_model -library_name ${view_name}_${corner}_$mode -cell_name $view_name \
    $views_dir/${view_name}_${corner}_$mode.lib
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  finish
}

# ======================================================================
# Port constraints of one mode for the top
# ======================================================================

# The mode's SDC is read without ::clock_tree_built, so that each budget
# stands against its clock alone rather than against a register inside
# the block. OpenSTA writes it back, and the commands that concern the
# ports are kept, grouped by value. The rest belongs to the block's own
# timing: derates, which the top sets for itself, and the crossings
# between the block's clocks.

# Ports of a command, a whole bus as one pattern
proc port_list {names buses} {
  set whole {}
  set single {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(\w+)\[\d+\]$} $name -> base] && [dict exists $buses $base]} {
      dict incr whole $base
    } else {
      lappend single $name
    }
  }
  set words {}
  dict for {base count} $whole {
    if {$count == [dict get $buses $base]} {
      lappend words "$base\[*\]"
    } else {
      foreach name [lsort -dictionary $names] {
        if {[string match "$base\\\[*" $name]} {
          lappend words $name
        }
      }
    }
  }
  return [concat $single $words]
}

# One command over lines of about 90 characters
proc wrapped {head words} {
  set lines {}
  set line  "$head \[get_ports {"
  set first 1
  foreach word $words {
    if {!$first && [string length "$line $word"] > 90} {
      lappend lines "$line \\"
      set line "    "
      set first 1
    }
    append line [expr {$first ? "" : " "}] $word
    set first 0
  }
  lappend lines "$line}\]"
  return [join $lines "\n"]
}

if {$step eq "handoff_sdc"} {
  set mode $::env(MODE)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views_dir/$view_name.v
  link_design $view_name
  set ::env(SCAN_EN_FREE) 0
  read_sdc $::env(SDC_FILE)

  set written $views_dir/work/${view_name}_${mode}_written.sdc
  write_sdc -no_timestamp $written
  set stream [open $written r]
  set text   [read $stream]
  close $stream
  regsub -all {\\\n\s*} $text " " text
  regsub -all { +} $text " " text

  # One query for a list of single ports
  while {[regexp {\[list ((?:\[get_ports \{[^\}]+\}\] ?)+)\]} $text whole items]} {
    set names [lmap {- name} [regexp -all -inline {\{([^\}]+)\}} $items] {set name}]
    set text  [string map [list $whole "\[get_ports {[join $names]}\]"] $text]
  }

  set buses {}
  foreach port [get_ports *] {
    if {[regexp {^(\w+)\[\d+\]$} [get_full_name $port] -> base]} {
      dict incr buses $base
    }
  }

  # Commands by section, port delays and loads grouped by value
  set clocks     {}
  set cases      {}
  set exceptions {}
  set delays     {}
  set loads      {}
  set dropped    {}
  set unparsed   {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [regexp -inline {^\S+} $line] 0]
    switch -- $command {
      create_clock - create_generated_clock - set_clock_uncertainty - set_clock_latency - set_clock_transition {
        lappend clocks $line
      }
      set_input_delay - set_output_delay {
        if {[regexp {^(\S+ \S+ .*) \[get_ports \{([^\}]+)\}\]$} $line -> key port]} {
          dict lappend delays $key $port
        } else {
          lappend unparsed $line
        }
      }
      set_load {
        if {[regexp {^(set_load .*) \[get_ports \{([^\}]+)\}\]$} $line -> key port]} {
          dict lappend loads $key $port
        } else {
          lappend unparsed $line
        }
      }
      set_case_analysis {
        if {[string match "*get_ports*" $line]} {
          lappend cases $line
        } else {
          dict incr dropped $command
        }
      }
      set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
        if {[string match "*get_ports*" $line] && ![regexp {get_(pins|cells|nets)} $line]} {
          lappend exceptions $line
        } else {
          dict incr dropped $command
        }
      }
      current_design - set_timing_derate - set_propagated_clock - set_driving_cell {
        dict incr dropped $command
      }
      default {
        lappend unparsed $line
      }
    }
  }
  verdict "handoff $mode commands" [expr {[llength $unparsed] == 0}] \
    "[llength $unparsed] command(s) of [file tail $written] not understood[expr {[llength $unparsed] ? ", such as [lindex $unparsed 0]" : ""}]"
  set inner [lsearch -all -inline [concat [dict keys $delays] $exceptions] "*-reference_pin*"]
  verdict "handoff $mode references" [expr {[llength $inner] == 0}] \
    "[llength $inner] budget(s) against a pin inside the block"

  # Every data port has a budget; the clocks and the ports held by case
  # analysis need none
  set held {}
  foreach line $cases {
    regexp {get_ports \{([^\}]+)\}} $line -> port
    lappend held $port
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set budgeted {}
  dict for {key ports} $delays {
    foreach port $ports {
      dict set budgeted $port 1
    }
  }
  set open {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $sources && $name ni $held && ![dict exists $budgeted $name]} {
      lappend open $name
    }
  }
  verdict "handoff $mode budgets" [expr {[llength $open] == 0 && [dict size $budgeted] > 0}] \
    "[dict size $budgeted] ports with budgets, [llength $open] data port(s) without[expr {[llength $open] ? ", such as [lrange $open 0 4]" : ""}]"

  set handoff $views_dir/${view_name}_$mode.sdc
  set stream [open $handoff w]
  set rule [string repeat = 70]
  set thin [string repeat - 70]
  puts $stream "# $rule\n# [file tail $handoff]\n# Port constraints of $view_name for the top, $mode mode\n# $rule"
  puts $stream "\n# Written by flow/views.tcl from [string map {_model {}} [file tail $::env(SDC_FILE)]], in ps and fF.\n"
  puts $stream "# $thin\n# Clocks\n# $thin\n"
  puts $stream [join $clocks "\n"]
  if {[llength $cases]} {
    puts $stream "\n# $thin\n# Mode\n# $thin\n"
    puts $stream [join $cases "\n"]
  }
  puts $stream "\n# $thin\n# Port budgets\n# $thin\n"
  puts $stream "# Each clock edge stands for the mean arrival at the block's registers."
  puts $stream "# The budgets are the top's share of the cycle at each port.\n"
  dict for {key ports} $delays {
    puts $stream [wrapped $key [port_list $ports $buses]]
  }
  if {[llength $exceptions]} {
    puts $stream "\n# $thin\n# Asynchronous ports\n# $thin\n"
    puts $stream "# The block bounds each path from these ports without clock latency and"
    puts $stream "# takes no hold check from them. The timing view's arcs on them count"
    puts $stream "# the clock insertion instead.\n"
    puts $stream [join $exceptions "\n"]
  }
  if {[dict size $loads]} {
    puts $stream "\n# $thin\n# Load\n# $thin\n"
    puts $stream "# The load the block was closed with; the top's own wiring replaces it.\n"
    dict for {key ports} $loads {
      puts $stream [wrapped $key [port_list $ports $buses]]
    }
  }
  close $stream

  set left_out [join [lmap {command count} $dropped {format "%s %d" $command $count}] ", "]
  verdict "handoff $mode" [expr {$failures == 0}] \
    "[file tail $handoff]: [llength $clocks] clock command(s), [dict size $delays] budget group(s), [llength $exceptions] port exception(s); left out [expr {$left_out eq "" ? "nothing" : $left_out}]"
  finish
}

# ======================================================================
# Check: abstract read back with the platform's LEF
# ======================================================================

if {$step eq "check_lef"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_lef $views_dir/$view_name.lef

  set master [[ord::get_db] findMaster $view_name]
  verdict "lef master" [expr {$master ne "NULL"}] "$view_name read from $view_name.lef"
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
  read_liberty $views_dir/${view_name}_tt_func.lib
  set missing {}
  set turned  {}
  dict for {name direction} $lef_pins {
    set lib_pin [get_lib_pins -quiet ${view_name}_tt_func/$view_name/$name]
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
  read_verilog $views_dir/$view_name.v
  link_design $view_name
  read_spef $views_dir/${view_name}_$corner.spef

  # The reader takes any design name, so the header is read here
  set stream [open $views_dir/${view_name}_$corner.spef r]
  set header ""
  while {$header eq "" && [gets $stream line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> header
  }
  close $stream
  verdict "spef $corner design" [expr {$header eq $view_name}] \
    "*DESIGN [expr {$header eq {} ? {not found} : "\"$header\""}] in [file tail ${view_name}_$corner.spef]"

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
    "[file tail ${view_name}_$corner.spef] on $view_name.v: $unannotated drivers without parasitics, [llength $loaded] of them with loads[expr {[llength $loaded] ? ", such as [lrange $loaded 0 4]" : ""}]"
  finish
}

# ======================================================================
# Check: one timing view read back
# ======================================================================

# A small top holds the block, so that the view's clock to output can be
# timed; the step after compares the corners. In shift mode one clock
# stands on all three clock pins, as in the mode's SDC.

set outputs {
  ls_clk   phy0_word     20
  disp_clk stream0_ready 0
  reg_clk  csr_rdata     32
}
set clock_pins {ls_clk disp_clk reg_clk}

# Timing groups of each pin in a Liberty file, and the minimum period
# of each clock pin
proc liberty_groups {lib_file} {
  set stream  [open $lib_file r]
  set groups  {}
  set periods {}
  set pin     ""
  set type    ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      dict set groups $pin {}
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      dict lappend groups $pin $type
    } elseif {$type eq "minimum_period" && [regexp {values\("([-0-9.]+)"\)} $line -> period]} {
      dict set periods $pin $period
      set type ""
    }
  }
  close $stream
  return [list $groups $periods]
}

if {$step eq "check_liberty"} {
  set corner $::env(CORNER)
  set mode   $::env(MODE)
  set view   ${view_name}_${corner}_$mode
  read_liberty $views_dir/$view.lib
  set cell [get_lib_cells -quiet $view/$view_name]
  verdict "liberty $corner $mode" [expr {$cell ne ""}] \
    "$view.lib: [llength [get_lib_pins -quiet $view/$view_name/*]] pins"
  if {$failures} {
    finish
  }

  # Every data pin has an arc, but for inputs that reach no cell and
  # scan_en, which both modes hold
  set unloaded_file $views_dir/work/unloaded_inputs.txt
  if {![file exists $unloaded_file]} {
    verdict "arcs $corner $mode" 0 "no list of unloaded inputs from the layout step"
    finish
  }
  set stream   [open $unloaded_file r]
  set unloaded [read $stream]
  close $stream
  lassign [liberty_groups $views_dir/$view.lib] groups periods
  set bare  {}
  set idle  0
  set arcs  0
  dict for {pin types} $groups {
    incr arcs [llength $types]
    if {[llength $types] || $pin in $clock_pins || $pin eq "scan_en"} {
      continue
    }
    if {$pin in $unloaded} {
      incr idle
    } else {
      lappend bare $pin
    }
  }
  verdict "arcs $corner $mode" [expr {$arcs > 0 && [llength $bare] == 0}] \
    "$arcs timing groups, $idle unloaded input(s) and [llength $bare] other data pin(s) without any[expr {[llength $bare] ? ", such as [lrange $bare 0 4]" : ""}]"

  set top_file $views_dir/work/views_top_${corner}_$mode.v
  set stream [open $top_file w]
  puts $stream "// [file tail $top_file], written by flow/views.tcl to time the block's view"
  set ports       $clock_pins
  set connections [lmap pin $clock_pins {format ".%s(%s)" $pin $pin}]
  foreach {clock port width} $outputs {
    lappend ports $port
    lappend connections ".${port}($port)"
  }
  puts $stream "module views_top ([join $ports {, }]);"
  puts $stream "  input [join $clock_pins {, }];"
  foreach {clock port width} $outputs {
    puts $stream "  output [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$port;"
  }
  puts $stream "  $view_name u_$view_name ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream

  read_verilog $top_file
  link_design views_top
  if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports $clock_pins]
  } else {
    foreach pin $clock_pins {
      create_clock -name $pin -period 10000 [get_ports $pin]
    }
  }
  foreach {clock port width} $outputs {
    set_output_delay 0 -clock [expr {$mode eq "shift" ? "scan_clk" : $clock}] [get_ports "$port*"]
  }
  set_propagated_clock [all_clocks]

  # Figures for the comparison, one a line
  set result_file $views_dir/work/figures_${mode}_$corner.txt
  set stream [open $result_file w]
  foreach {clock port width} $outputs {
    if {$mode eq "shift"} {
      set clock scan_clk
    }
    foreach delay {max min} side {latest earliest} {
      set path_end [lindex [find_timing_paths -path_delay $delay -to [get_ports "$port*"]] 0]
      if {$path_end eq ""} {
        verdict "$corner $mode $side $port" 0 "no path from $clock in the view"
        continue
      }
      set points  [get_property $path_end points]
      set arrival [format %.1f [get_property [lindex $points end] arrival]]
      puts $stream "{$side $clock to $port} $arrival"
      puts "$corner $mode $side $clock to $port: $arrival ps"
    }
  }

  # Minimum period of each clock pin. The shift view relates all its
  # arcs to one of the pins, which alone has a period.
  set timed {}
  foreach pin $clock_pins {
    if {[dict exists $periods $pin]} {
      lappend timed $pin
    }
  }
  verdict "$corner $mode periods" [expr {$mode eq "shift" ? [llength $timed] > 0 : [llength $timed] == 3}] \
    "minimum period on [expr {[llength $timed] ? [join $timed {, }] : {no clock pin}}]"
  foreach pin $timed {
    set period [format %.1f [dict get $periods $pin]]
    puts $stream "{$pin minimum period} $period"
    puts "$corner $mode $pin minimum period: $period ps"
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
  set mode    $::env(MODE)
  set corners {ss tt ff}
  set figures {}
  foreach corner $corners {
    set result_file $views_dir/work/figures_${mode}_$corner.txt
    if {![file exists $result_file]} {
      verdict "corner $corner $mode" 0 "no figures from the view's check"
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
  verdict "corners $mode" [expr {[dict size $figures] > 0}] "[dict size $figures] figures in each view"

  dict for {name values} $figures {
    if {[dict size $values] != [llength $corners]} {
      verdict "$mode $name" 0 "not in every view"
      continue
    }
    lassign [lmap corner $corners {dict get $values $corner}] ss tt ff
    verdict "$mode $name" [expr {$ff < $tt && $tt < $ss}] "SS $ss, TT $tt, FF $ff ps"
  }
  finish
}

verdict step 0 "unknown VIEWS_STEP $step"
finish
