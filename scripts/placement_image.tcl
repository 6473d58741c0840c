# ======================================================================
# placement_image.tcl
# Picture of the placement, coloured by unit
# ======================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# Each unit takes one of the eight highlight groups of the viewer, whose
# colours are fixed. The three dim ones go to the packet reader, the FIFO
# control and the register port.
set units {
  {"stream readers"   0 "#00ff00" {^u_stream_reader[0-3]\.}}
  {"packet reader"    5 "#008000" {^u_packet_reader\.}}
  {"slot allocator"   2 "#00ffff" {^u_slot_allocator\.}}
  {"crossbar stages"  3 "#ff00ff" {^u_byte_crossbar\.}}
  {"RS encoders"      4 "#ff0000" {^u_rs_encoder_[ab]\.}}
  {"lanes"            1 "#ffff00" {^u_lane_(scrambler|framer|gearbox)[0-3]\.}}
  {"FIFO control"     6 "#800080" {^(u_stream_fifo[0-3]|u_packet_fifo)\.}}
  {"register port"    7 "#0000ff" {^u_csr_\w+\.}}
}

# Only registers and macros keep their hierarchical names in the flat
# netlist. Those of blocks outside the table (advance control, clock
# gates, resets) go to the unit "other" and stay grey, as do clock cells.
set unit_of [dict create]
set logic   [dict create]
set storage {}
foreach inst [$block getInsts] {
  set master      [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
    set unit other
    foreach entry $units {
      if {[regexp [lindex $entry 3] [$inst getName]]} {
        set unit [lindex $entry 0]
        break
      }
    }
    dict set unit_of $inst $unit
    lappend storage $inst
    continue
  }
  if {[$master getType] ne "CORE" || [string match ICG* $master_name]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    dict set logic $inst 1
  }
}
if {[llength $storage] == 0} {
  utl::error FLW 960 "No register in $::env(DEF_FILE)."
}

# A data pin of a cell on one side (INPUT or OUTPUT); clock, scan enable
# and scan input pins and the clock and supply nets take no part
proc data_pin {iterm side} {
  set net   [$iterm getNet]
  set mterm [$iterm getMTerm]
  expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$mterm getIoType] eq $side
        && [$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {SE SI}}
}

# Level by level from the cells already in a unit, through their pins on
# the side from and the neighbours' pins on the side to. Each logic cell
# reached takes the unit most of the cells that reached it belong to, and
# a tie goes to the unit met first.
proc spread {from to frontier} {
  global unit_of logic
  set assigned 0
  while {[llength $frontier]} {
    set votes [dict create]
    foreach cell $frontier {
      set unit [dict get $unit_of $cell]
      foreach iterm [$cell getITerms] {
        if {![data_pin $iterm $from]} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $logic $neighbour] && ![dict exists $unit_of $neighbour]
              && [data_pin $other $to]} {
            dict update votes $neighbour tally {
              dict incr tally $unit
            }
          }
        }
      }
    }
    set frontier {}
    dict for {cell tally} $votes {
      set best ""
      set most 0
      dict for {unit count} $tally {
        if {$count > $most} {
          set best $unit
          set most $count
        }
      }
      dict set unit_of $cell $best
      lappend frontier $cell
      incr assigned
    }
  }
  return $assigned
}

# Logic joins the unit of the nearest registers it feeds, else of those feeding it
set back    [spread INPUT OUTPUT $storage]
set forward [spread OUTPUT INPUT [dict keys $unit_of]]

# Counts by unit
set counts [dict create]
dict for {cell unit} $unit_of {
  dict incr counts [list $unit [expr {[dict exists $logic $cell] ? "logic" : "storage"}]]
}
dict for {cell flag} $logic {
  if {![dict exists $unit_of $cell]} {
    dict incr counts {unassigned logic}
  }
}
utl::report [format "Units: %d registers and macros, %d logic cells, %d assigned going back, %d going forward" \
  [llength $storage] [dict size $logic] $back $forward]
foreach unit [concat [lmap entry $units {lindex $entry 0}] other unassigned] {
  set found {}
  foreach kind {storage logic} {
    lappend found [expr {[dict exists $counts [list $unit $kind]] ? [dict get $counts [list $unit $kind]] : 0}]
  }
  utl::report [format "Unit %-16s %6d registers and macros %6d logic cells" $unit {*}$found]
}

# ----------------------------------------------------------------------
# M7 band
# ----------------------------------------------------------------------

# The final stage takes the band's routing blockage off, so it is laid
# again from the floorplan DEF (BAND_DEF) when the layout has none. It is
# only drawn, never written.
set m7    [[ord::get_db_tech] findLayer M7]
set bands [lmap obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne $m7} continue
  set obstruction
}]
if {[llength $bands] == 0 && [info exists ::env(BAND_DEF)]} {
  set stream [open $::env(BAND_DEF)]
  set scale  1.0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> per_micron]} {
      set scale [expr {double($dbu) / $per_micron}]
    } elseif {[regexp {^\s*- LAYER M7 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {int(round($value * $scale))}}]
      lappend bands [odb::dbObstruction_create $block $m7 {*}$box]
    } elseif {[string match "END BLOCKAGES*" $line]} {
      break
    }
  }
  close $stream
}
if {[llength $bands] == 0} {
  utl::error FLW 961 "No M7 band in the layout or in the floorplan DEF."
}
foreach band $bands {
  set box [$band getBBox]
  utl::report [format "M7 band %.3f to %.3f um" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# ----------------------------------------------------------------------
# ls_clk trunk
# ----------------------------------------------------------------------

# The port net and the nets driven by the trunk buffers
set trunk_nets [list [[$block findBTerm ls_clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match clock_trunk_buffer_* [$inst getName]]} {
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $trunk_nets] < 2} {
  utl::error FLW 962 "No ls_clk trunk buffer in $::env(DEF_FILE)."
}
utl::report "ls_clk trunk: [join [lmap net $trunk_nets {$net getName}] {, }]"

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

set resolution 0.12
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

# The legend stands below the die in two columns. Its rows keep the same
# height in pixels at any resolution, as the labels' text does.
set legend [concat [lmap entry $units {list [lindex $entry 2] \u25a0 [lindex $entry 0]}] \
  [list {"#505050" \u25a0 "M7 band"} {"#ffffff" \u2501 "ls_clk trunk"} {"#a0a0a4" \u25a1 "macro"}]]
set die       [$block getDieArea]
set die_x0    [expr {double([$die xMin]) / $dbu}]
set die_y0    [expr {double([$die yMin]) / $dbu}]
set die_x1    [expr {double([$die xMax]) / $dbu}]
set die_y1    [expr {double([$die yMax]) / $dbu}]
set margin    [expr {10 * $resolution}]
set row       [expr {15 * $resolution}]
set rows      [expr {([llength $legend] + 1) / 2}]
set column    [expr {($die_x1 - $die_x0) / 2}]
set legend_y0 [expr {$die_y0 - $margin - $row / 2}]

gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/Placement" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Shape Types/Pin Names" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible false

  # Trunk routing on the clock layers only
  gui::set_display_controls "Nets/Clock" visible true
  foreach layer {M5 M6} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color "#ffffff"
  }
  foreach net $trunk_nets {
    gui::focus_net $net
  }

  # Band as a translucent blockage
  gui::set_display_controls "Layers/M7" visible true
  gui::set_display_controls "Layers/M7" color "#ffffffa0"

  # Units
  set group_of [dict create]
  foreach entry $units {
    dict set group_of [lindex $entry 0] [lindex $entry 1]
  }
  dict for {cell unit} $unit_of {
    if {[dict exists $group_of $unit] && ![[$cell getMaster] isBlock]} {
      gui::highlight_inst [$cell getName] [dict get $group_of $unit]
    }
  }

  # Legend
  set index 0
  foreach entry $legend {
    lassign $entry colour mark text
    set x [expr {$die_x0 + ($index / $rows) * $column}]
    set y [expr {$legend_y0 - ($index % $rows) * $row}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 9 $mark
    add_label -position [list [expr {$x + 14 * $resolution}] $y] -anchor "left center" -color "#d0d0d0" -size 9 $text
    incr index
  }

  set area [list [expr {$die_x0 - $margin}] [expr {$legend_y0 - $rows * $row}] \
                 [expr {$die_x1 + $margin}] [expr {$die_y1 + $margin}]]

  # The viewer only warns when it cannot write the picture
  file delete -force $::env(IMAGE_FILE)
  save_image -resolution $resolution -area $area $::env(IMAGE_FILE)
  if {![file exists $::env(IMAGE_FILE)] || [file size $::env(IMAGE_FILE)] == 0} {
    utl::error FLW 963 "No picture written to $::env(IMAGE_FILE)."
  }
} false
