# ======================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ======================================================================

# The placed DEF (DEF_FILE), the floorplan DEF (STARTING_DEF), LEF_FILES
# and the flow settings come from the environment. FLOORPLAN_STYLE
# north_south holds the design to the landscape derivative instead of the
# base block. Each target prints PASS, FAIL or NOTE, and any FAIL makes
# the exit status 1.

set failures 0

set style [expr {[info exists ::env(FLOORPLAN_STYLE)] ? $::env(FLOORPLAN_STYLE) : ""}]
if {$style ni {"" north_south}} {
  puts "FAIL input: unknown floorplan style $style"
  exit 1
}
set north_south [expr {$style eq "north_south"}]
if {$north_south} {
  foreach name {NORTH_STRIP_HEIGHT MACRO_CHANNEL_WIDTH PACKET_MACRO_GAP} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
      puts "FAIL input: no flow setting $name given"
      exit 1
    }
  }
}

# The specification's targets
set target_utilization 48.0
set target_aspect      1.5
set tap_reach          30.0
set least_row          14.0
set most_slvt          25.0
if {$north_south} {
  set frozen_die        {152.550 103.140}
  set frozen_core       {2.160 2.160 150.390 100.980}
  set least_north_strip 16.0
} else {
  set frozen_die        {103.140 152.550}
  set frozen_core       {2.160 2.160 100.980 150.390}
  set least_west_strip  16.0
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc note {name detail} {
  puts "NOTE $name: $detail"
}

set placed_def $::env(DEF_FILE)
if {$placed_def eq "" || ![file exists $placed_def]} {
  puts "FAIL input: no placed DEF given or found ($placed_def)"
  exit 1
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# ----------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match TAPCELL* [$master getName]]}]
}

# Cells, taps and macros over the core, in percent
proc utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

# The register file macros by stream: {instance stream half}
proc register_files {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {u_stream_fifo([0-3])\W.*u_ram_(low|high)\W} $name -> stream half]} {
      lappend found [list $inst $stream $half]
    } elseif {[regexp {u_packet_fifo\W.*u_ram\W} $name]} {
      lappend found [list $inst packet single]
    } else {
      lappend found [list $inst unknown unknown]
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------

# Taken from the floorplan after taps, grid and scan swap, before the
# placer adds port buffers and repairs; the placed figure is noted.
set target $target_utilization
set floorplan_bands {}
if {[info exists ::env(STARTING_DEF)] && [file exists $::env(STARTING_DEF)]} {
  read_def $::env(STARTING_DEF)
  set starting [utilization [ord::get_db_block]]
  set m7_layer [[ord::get_db_tech] findLayer M7]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7_layer} {
      lappend floorplan_bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  verdict utilization [expr {abs($starting - $target) <= 1.0}] \
    [format "%.2f%% at the start of placement (target %.0f%% +-1)" $starting $target]
  odb::dbChip_destroy [[ord::get_db] getChip]
} else {
  verdict utilization 0 "no floorplan DEF to measure the starting utilization"
}

read_def $placed_def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
note utilization_placed [format "%.2f%% after global placement" [utilization $block]]

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline frozen with the RTL
set die_box  [list [um [$die xMax]] [um [$die yMax]]]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set offsets  {}
foreach have [concat [list [um [$die xMin]] [um [$die yMin]]] $die_box $core_box] \
        want [concat {0 0} $frozen_die $frozen_core] {
  lappend offsets [expr {abs($have - $want)}]
}
verdict outline [expr {[tcl::mathfunc::max {*}$offsets] < 0.0005}] \
  [format "die %.3f x %.3f um, core %.3f %.3f %.3f %.3f (frozen: die %s, core %s)" \
     {*}$die_box {*}$core_box [join $frozen_die " x "] $frozen_core]

if {$north_south} {
  set aspect [expr {$core_w / $core_h}]
  set ratio  "width over height"
} else {
  set aspect [expr {$core_h / $core_w}]
  set ratio  "height over width"
}
verdict aspect [expr {abs($aspect - $target_aspect) <= 0.01}] \
  [format "core %.3f x %.3f um, %s %.3f (target %.2f)" $core_w $core_h $ratio $aspect $target_aspect]

# The flow's own settings aim at the same targets
set faults {}
set settings [list TARGET_UTILIZATION $target_utilization]
if {!$north_south} {
  lappend settings TARGET_ASPECT_RATIO $target_aspect
}
foreach {name value} $settings {
  if {abs($::env($name) - $value) > 1e-6} {
    lappend faults "$name is $::env($name), not $value"
  }
}
if {$north_south} {
  if {$::env(NORTH_STRIP_HEIGHT) < $least_north_strip} {
    lappend faults "NORTH_STRIP_HEIGHT is $::env(NORTH_STRIP_HEIGHT), under $least_north_strip"
  }
  set summary "utilization and north strip as specified"
} else {
  if {$::env(WEST_STRIP_WIDTH) < $least_west_strip} {
    lappend faults "WEST_STRIP_WIDTH is $::env(WEST_STRIP_WIDTH), under $least_west_strip"
  }
  set summary "utilization, aspect ratio and west strip as specified"
}
verdict flow_settings [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : $summary}]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macros [register_files $block]
set faults {}
set column {}
foreach entry $macros {
  lassign $entry inst stream half
  if {$stream eq "unknown"} {
    lappend faults "[$inst getName] belongs to no FIFO"
  }
  dict set column [$inst getName] [expr {$stream eq "packet" ? "packet" : ($half eq "low" ? "west" : "east")}]
}
verdict macro_count [expr {[llength $macros] == 9 && [llength $faults] == 0}] \
  "[llength $macros] register file macros (9 planned) [join $faults {; }]"

if {$north_south} {
  # Each stream's halves by stream and half: {x0 y0 x1 y1} in um
  set boxes {}
  foreach entry $macros {
    lassign $entry inst stream half
    set box [$inst getBBox]
    dict set boxes $stream $half [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  set tops [lmap entry $macros {um [[[lindex $entry 0] getBBox] yMax]}]
  set strip [expr {$core_y1 - [tcl::mathfunc::max {*}$tops]}]
  verdict north_strip [expr {$strip >= $least_north_strip}] \
    [format "%.2f um from the north core edge to the macros (at least %.0f)" $strip $least_north_strip]

  # Channels: each stream's low half west of its high half, at least
  # MACRO_CHANNEL_WIDTH apart
  set faults {}
  set widths {}
  foreach stream {0 1 2 3} {
    if {![dict exists $boxes $stream low] || ![dict exists $boxes $stream high]} {
      lappend faults "stream $stream lacks a macro"
      continue
    }
    set width [expr {[lindex [dict get $boxes $stream high] 0] - [lindex [dict get $boxes $stream low] 2]}]
    lappend widths [format %.2f $width]
    if {$width < $::env(MACRO_CHANNEL_WIDTH) - 1e-3} {
      lappend faults [format "stream %d has %.2f um between its low and high halves" $stream $width]
    }
  }
  verdict channel [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[join $widths {, }] um between the low and high halves of streams 0 to 3 (at least $::env(MACRO_CHANNEL_WIDTH))"}]
} else {
  # Columns: the low halves west, the high halves east, one shared channel
  # between them, and the packet macro east of both
  set west_x0 1e9
  set west_x1 -1e9
  set east_x0 1e9
  set east_x1 -1e9
  foreach entry $macros {
    lassign $entry inst stream half
    set box [$inst getBBox]
    switch [dict get $column [$inst getName]] {
      west {
        set west_x0 [expr {min($west_x0, [um [$box xMin]])}]
        set west_x1 [expr {max($west_x1, [um [$box xMax]])}]
      }
      east {
        set east_x0 [expr {min($east_x0, [um [$box xMin]])}]
        set east_x1 [expr {max($east_x1, [um [$box xMax]])}]
      }
    }
  }
  set strip [expr {$west_x0 - $core_x0}]
  verdict west_strip [expr {$strip >= $least_west_strip}] \
    [format "%.2f um from the west core edge to the macros (at least %.0f)" $strip $least_west_strip]
  set channel [expr {$east_x0 - $west_x1}]
  verdict channel [expr {$channel > 0}] [format "%.2f um between the macro columns" $channel]
}

# Each macro faces its pins into the channel, and the packet macro east
# in the base block and west in the derivative: the centre of its signal
# pins lies on that side of its own centre.
set packet_facing [expr {$north_south ? "west" : "east"}]
set faults {}
foreach entry $macros {
  lassign $entry inst stream half
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  set pins [expr {$count ? $sum / $count : $centre}]
  set facing [expr {$stream eq "packet" ? $packet_facing : ($half eq "low" ? "east" : "west")}]
  if {($facing eq "east" && $pins <= $centre) || ($facing eq "west" && $pins >= $centre)} {
    lappend faults "[$inst getName] ([$inst getOrient]) faces its pins away from [expr {$stream eq {packet} ? "the $packet_facing" : {the channel}}]"
  }
}
verdict macro_orientation [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : "every stream macro faces the channel, the packet macro faces $packet_facing"}]

set packet ""
foreach entry $macros {
  if {[lindex $entry 1] eq "packet"} {
    set packet [lindex $entry 0]
  }
}

if {$north_south} {
  # Streams 0 and 1 in the west block, 2 and 3 in the east block, each
  # block with its outer column at the core edge, within the 2.16 um
  # period of the M5 straps in which it keeps its offset.
  # The packet macro stands PACKET_MACRO_GAP or more west of the east
  # block, with its top level with the block's to within the M4 pitch
  # that the macro corners snap to.
  set edge_reach 2.16
  set m4_pitch   [um [[$tech findLayer M4] getPitch]]
  set faults {}
  set block_edges {}
  foreach side {west east} streams {{0 1} {2 3}} {
    set complete 1
    foreach stream $streams {
      foreach half {low high} {
        set complete [expr {$complete && [dict exists $boxes $stream $half]}]
      }
    }
    if {!$complete} {
      lappend faults "the $side block lacks a macro"
      continue
    }
    set upper [dict get $boxes [lindex $streams 0]]
    set lower [dict get $boxes [lindex $streams 1]]
    foreach stream $streams {
      set low  [dict get $boxes $stream low]
      set high [dict get $boxes $stream high]
      if {abs([lindex $low 1] - [lindex $high 1]) > 0.01} {
        lappend faults [format "stream %d macros at %.2f and %.2f um" $stream [lindex $low 1] [lindex $high 1]]
      }
      if {$side eq "west" && abs([lindex $low 0] - $core_x0) >= $edge_reach} {
        lappend faults [format "stream %d's low half at %.2f um is not at the west core edge" $stream [lindex $low 0]]
      }
      if {$side eq "east" && abs($core_x1 - [lindex $high 2]) >= $edge_reach} {
        lappend faults [format "stream %d's high half ends at %.2f um, not at the east core edge" $stream [lindex $high 2]]
      }
    }
    foreach half {low high} {
      if {abs([lindex [dict get $upper $half] 0] - [lindex [dict get $lower $half] 0]) > 0.01} {
        lappend faults "the $half halves of streams [join $streams { and }] are not in one column"
      }
    }
    if {[lindex [dict get $lower low] 3] > [lindex [dict get $upper low] 1] + 1e-3} {
      lappend faults "stream [lindex $streams 1] is not south of stream [lindex $streams 0]"
    }
    set spans [concat [dict values $upper] [dict values $lower]]
    dict set block_edges $side [list [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] \
                                     [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 2}]] \
                                     [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]]
  }
  if {$packet eq ""} {
    lappend faults "no packet macro"
  } elseif {[dict exists $block_edges east] && [dict exists $block_edges west]} {
    set box [$packet getBBox]
    lassign [dict get $block_edges east] east_block_x0 east_block_x1 east_top
    set gap [expr {$east_block_x0 - [um [$box xMax]]}]
    if {$gap < 0} {
      lappend faults [format "the packet macro at %.2f um is not west of the east block (%.2f um)" [um [$box xMin]] $east_block_x0]
    } elseif {$gap < $::env(PACKET_MACRO_GAP) - 1e-3} {
      lappend faults [format "the packet macro ends %.2f um west of the east block, under %s" $gap $::env(PACKET_MACRO_GAP)]
    }
    if {[um [$box xMin]] < [lindex [dict get $block_edges west] 1]} {
      lappend faults [format "the packet macro at %.2f um overlaps the west block" [um [$box xMin]]]
    }
    if {abs([um [$box yMax]] - $east_top) > $m4_pitch} {
      lappend faults [format "the packet macro's top at %.2f um is not level with the east block's at %.2f um" [um [$box yMax]] $east_top]
    }
  }
  verdict macro_plan [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "streams 0 and 1 at the west core edge, 2 and 3 at the east, pairs level, packet macro west of the east block and level with its top"}]
} else {
  # Each stream's two macros level across the channel, streams 0 to 3
  # from north to south; the packet macro at the south end, east of the
  # columns
  set faults {}
  set levels {}
  foreach entry $macros {
    lassign $entry inst stream half
    dict lappend levels $stream [um [[$inst getBBox] yMin]]
  }
  for {set stream 0} {$stream < 4} {incr stream} {
    if {![dict exists $levels $stream] || [llength [dict get $levels $stream]] != 2} {
      lappend faults "stream $stream lacks a macro"
      continue
    }
    lassign [dict get $levels $stream] first second
    if {abs($first - $second) > 0.01} {
      lappend faults [format "stream %d macros at %.2f and %.2f um" $stream $first $second]
    }
    if {$stream > 0 && [dict exists $levels [expr {$stream - 1}]]
        && [lindex [dict get $levels [expr {$stream - 1}]] 0] <= $first} {
      lappend faults "stream $stream is not south of stream [expr {$stream - 1}]"
    }
  }
  if {$packet eq ""} {
    lappend faults "no packet macro"
  } else {
    set box [$packet getBBox]
    foreach entry $macros {
      lassign $entry inst stream half
      if {$inst ne $packet && [[$inst getBBox] yMin] < [$box yMin]} {
        lappend faults "the packet macro is not at the south end"
        break
      }
    }
    if {[um [$box xMin]] < $east_x1} {
      lappend faults [format "the packet macro at %.2f um is not east of the columns (%.2f um)" [um [$box xMin]] $east_x1]
    }
  }
  verdict macro_plan [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "streams 0 to 3 from north, pairs level, packet macro south and east of the columns"}]
}

# ----------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------

# The halo around each macro holds no row and is covered by a placement
# blockage. Cells are held to it once they are legal; before that the
# placer's overlap is only noted.
set halo [expr {double($::env(MACRO_ROWS_HALO_X))}]
set keepouts {}
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  lappend keepouts [list [expr {max($core_x0, [um [$box xMin]] - $halo)}] [expr {max($core_y0, [um [$box yMin]] - $halo)}] \
                         [expr {min($core_x1, [um [$box xMax]] + $halo)}] [expr {min($core_y1, [um [$box yMax]] + $halo)}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 + 1e-3 < $ax1 && $ay0 < $by1 - 1e-3 && $by0 + 1e-3 < $ay1}]
}
proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 1e-3 && $oy0 <= $iy0 + 1e-3 && $ox1 >= $ix1 - 1e-3 && $oy1 >= $iy1 - 1e-3}]
}
set faults {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach keepout $keepouts {
    if {[overlaps $rect $keepout]} {
      lappend faults "row [$row getName] enters a macro halo"
      break
    }
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach keepout $keepouts {
  set covered 0
  foreach blockage $blockages {
    if {[covers $blockage $keepout]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults [format "no placement blockage over the halo at %.1f %.1f" {*}[lrange $keepout 0 1]]
  }
}

set row_step  [[[lindex [$block getRows] 0] getSite] getHeight]
set legal     1
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_step} {
    set legal 0
  }
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach keepout $keepouts {
    if {[overlaps $rect $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {$legal} {
  lappend faults {*}[lmap name [lrange $intruders 0 4] {format "cell %s in a macro halo" $name}]
} else {
  note keepout_cells [format "%d cells overlap a macro halo before legalization" [llength $intruders]]
}
verdict keepout [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : [format "%.1f um halos free of rows and blocked for placement" $halo]}]

set short {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $least_row} {
    lappend short [format "%s (%.2f um)" [$row getName] [um [$box dx]]]
  }
}
verdict short_rows [expr {[llength $short] == 0}] \
  "[llength [$block getRows]] rows, [llength $short] under $least_row um [lrange $short 0 4]"

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# Every cell's centre within 30 um of a tap in the row under it, and
# every row with a tap. Before legalization a cell counts in the row
# that holds its centre.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taps {}
foreach inst [$block getInsts] {
  if {[is_tap [$inst getMaster]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
}
set limit [expr {$tap_reach * [$tech getDbUnitsPerMicron]}]
set far {}
set worst 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $master] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {[$core yMin] + $row_height * int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height)}]
  set nearest 1e12
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      set nearest [expr {min($nearest, abs($tap - $x))}]
    }
  }
  if {$nearest < 1e12} {
    set worst [expr {max($worst, $nearest)}]
  }
  if {$nearest > $limit} {
    lappend far [$inst getName]
  }
}
set bare 0
foreach row [$block getRows] {
  if {![dict exists $taps [[$row getBBox] yMin]]} {
    incr bare
  }
}
verdict taps [expr {[llength $far] == 0 && $bare == 0}] \
  [format "%d of %d cells beyond 30 um of a tap in their row (worst %.1f um), %d rows without a tap %s" \
    [llength $far] $cells [um $worst] $bare [lrange $far 0 4]]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# PHY lane N in the N-th quarter of the PHY edge, ls_clk on that edge
# and every other port on the opposite one. The base block has its PHY
# pins east, lane 0 in the north, and each stream level with its macros.
# The derivative has them south, lane 0 in the west, and every signal pin
# on a vertical layer.
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y0 [um [$die yMin]]
set die_y1 [um [$die yMax]]
if {$north_south} {
  set phy_edge  south
  set port_edge north
  set quarter   [expr {($die_x1 - $die_x0) / 4.0}]
} else {
  set phy_edge  east
  set port_edge west
  set quarter   [expr {($die_y1 - $die_y0) / 4.0}]
}
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  set name [$bterm getName]
  set box  [$bterm getBBox]
  set x    [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y    [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  if {$north_south} {
    set side  [expr {abs($y - $die_y1) < 1.0 ? "north" : (abs($y - $die_y0) < 1.0 ? "south" : "other")}]
    set along [expr {$x - $die_x0}]
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} {
          lappend faults "$name on [$layer getName], not a vertical layer"
        }
      }
    }
  } else {
    set side  [expr {abs($x - $die_x0) < 1.0 ? "west" : (abs($x - $die_x1) < 1.0 ? "east" : "other")}]
    set along [expr {$die_y1 - $y}]
  }
  set lane ""
  if {[regexp {^phy([0-3])_word} $name -> lane] || [regexp {^phy_lane_active\[([0-3])\]} $name -> lane]} {
    if {$side ne $phy_edge || $along < $lane * $quarter || $along > ($lane + 1) * $quarter} {
      lappend faults [format "%s at %.1f %.1f is not in quarter %d of the %s edge" $name $x $y $lane $phy_edge]
    }
  } elseif {$name eq "ls_clk"} {
    if {$side ne $phy_edge} {
      lappend faults "ls_clk is on the $side edge"
    }
  } elseif {$side ne $port_edge} {
    lappend faults [format "%s at %.1f %.1f is not on the %s edge" $name $x $y $port_edge]
  } elseif {!$north_south && ([regexp {^stream([0-3])_} $name -> stream] || [regexp {^(packet)_} $name -> stream])} {
    set inside 0
    foreach entry $macros {
      lassign $entry inst macro_stream half
      set mbox [$inst getBBox]
      if {$macro_stream eq $stream && $y >= [um [$mbox yMin]] && $y <= [um [$mbox yMax]]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend faults [format "%s at y %.1f is not level with its macros" $name $y]
    }
  }
}
verdict pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? "[llength $faults] misplaced: [join [lrange $faults 0 5] {; }]" : "$counted pins on their sides[expr {$north_south ? {, on vertical layers} : {}}]"}]

# ----------------------------------------------------------------------
# M7 bands
# ----------------------------------------------------------------------

# Full-height M7 blockages with their edges on M7 tracks that leave the
# top at least a third of the die's M7 tracks, rounded up, with no shape
# of the block on M7, V6 or V7 inside them. The top can use the tracks
# strictly between a band's edges. The final stage of the flow takes the
# routing blockages off, so a routed layout is held to the bands of its
# floorplan.
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set routed [expr {[info exists ::env(ROUTED_LAYOUT)] && $::env(ROUTED_LAYOUT)}]
if {$routed && [llength $bands] == 0 && [llength $floorplan_bands]} {
  set bands $floorplan_bands
  note m7_bands_source "the layout has no M7 blockage; the bands are those of the floorplan"
}

set faults {}
set track_grid [$block findTrackGrid $m7]
set tracks {}
if {$track_grid eq "NULL"} {
  lappend faults "the layout has no M7 track grid"
} else {
  foreach x [lsort -integer -unique [$track_grid getGridX]] {
    if {$x >= [$die xMin] && $x <= [$die xMax]} {
      lappend tracks $x
    }
  }
}
set die_tracks [llength $tracks]
set wanted     [expr {($die_tracks + 2) / 3}]
set given      0
set width      0.0
foreach band $bands {
  lassign $band x0 y0 x1 y1
  if {$y0 > [$die yMin] || $y1 < [$die yMax]} {
    lappend faults [format "band at %.3f um does not span the die" [um $x0]]
  }
  foreach edge [list $x0 $x1] {
    if {$edge ni $tracks} {
      lappend faults [format "band edge at %.3f um is not on an M7 track" [um $edge]]
    }
  }
  foreach x $tracks {
    if {$x > $x0 && $x < $x1} {
      incr given
    }
  }
  set width  [expr {$width + [um [expr {$x1 - $x0}]]}]
}
if {[llength $bands] == 0} {
  lappend faults "no M7 band"
} elseif {$given < $wanted} {
  lappend faults [format "bands give %d of the die's %d M7 tracks, %d short of a third (%d)" \
    $given $die_tracks [expr {$wanted - $given}] $wanted]
}

# In the derivative each band covers exactly one stream macro column
if {$north_south} {
  set columns {}
  foreach side {west east} streams {{0 1} {2 3}} {
    foreach half {low high} {
      set spans [lmap stream $streams {
        if {![dict exists $boxes $stream $half]} continue
        dict get $boxes $stream $half
      }]
      if {[llength $spans] == 0} {
        continue
      }
      dict set columns "$side block $half" [list [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]] \
                                                 [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 2}]]]
    }
  }
  set covered {}
  foreach band $bands {
    set band_x0 [um [lindex $band 0]]
    set band_x1 [um [lindex $band 2]]
    set inside {}
    dict for {name span} $columns {
      if {$band_x0 <= [lindex $span 0] + 1e-3 && $band_x1 >= [lindex $span 1] - 1e-3} {
        lappend inside $name
        dict set covered $name 1
      }
    }
    if {[llength $inside] != 1} {
      lappend faults [format "band %.3f to %.3f um covers %d stream macro columns" $band_x0 $band_x1 [llength $inside]]
    }
  }
  dict for {name span} $columns {
    if {![dict exists $covered $name]} {
      lappend faults [format "no band covers the %s column at %.2f to %.2f um" $name {*}$span]
    }
  }
}
verdict m7_bands [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults "; "] : [format "%d band(s), %.3f um wide, give %d of the die's %d M7 tracks (at least %d)%s" \
    [llength $bands] $width $given $die_tracks $wanted [expr {$north_south ? ", each over one stream macro column" : ""}]]}]

proc in_band {bands x0 y0 x1 y1} {
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}
set intruders {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"M7" ni $layers} {
        continue
      }
      if {[in_band $bands [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders [format "%s %s at %.2f %.2f" [$net getName] [join $layers -] [um [$box xMin]] [um [$box yMin]]]
      }
    }
  }
}

# Signal routing, where there is any, is read from the DEF's NETS
# section: each segment's layer and points
proc signal_segments {def_file} {
  set segments {}
  set stream [open $def_file]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {![regexp {(?:ROUTED|NEW) (\S+) (.*)$} $line -> layer rest]} {
      continue
    }
    set points {}
    set last {0 0}
    foreach {-> x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
      set x [expr {$x eq "*" ? [lindex $last 0] : $x}]
      set y [expr {$y eq "*" ? [lindex $last 1] : $y}]
      set last [list $x $y]
      lappend points $x $y
    }
    lappend segments [list $layer $points]
  }
  close $stream
  return $segments
}
set segments [signal_segments $placed_def]
foreach segment $segments {
  lassign $segment layer points
  if {$layer ne "M7" || [llength $points] < 2} {
    continue
  }
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  if {[in_band $bands [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                      [expr {[tcl::mathfunc::max {*}$xs] + 1}] [expr {[tcl::mathfunc::max {*}$ys] + 1}]]} {
    lappend intruders "signal wire on M7 at [lrange $points 0 1]"
  }
}
verdict m7_band_shapes [expr {[llength $intruders] == 0}] \
  "[llength $intruders] block shapes on M7, V6 or V7 inside the bands [lrange $intruders 0 4]"

# ----------------------------------------------------------------------
# Routing layers and supply
# ----------------------------------------------------------------------

set faults {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend faults "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set power [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$power && [$layer getName] ne "M9"} {
        lappend faults "supply pin [$bterm getName] on [$layer getName]"
      } elseif {!$power && [$layer getRoutingLevel] > $top_level} {
        lappend faults "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set grid_layers {}
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name in {M8 M9}} {
        if {!$power} {
          lappend faults "signal net [$net getName] has a special wire on $name"
        } else {
          dict set grid_layers $name 1
        }
      }
    }
  }
}
foreach segment $segments {
  lassign $segment layer points
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} {
    lappend faults "signal wire on $layer"
  }
}
foreach name {M8 M9} {
  if {![dict exists $grid_layers $name]} {
    lappend faults "no supply strap on $name"
  }
}
verdict routing_layers [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "signals M2 to M7, supply straps on M8 and M9, supply pins on M9"}]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Clock port behind a clock pin, through the tree and the clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# The next scan flop from a net: its SI, directly or behind buffers and
# inverters. A flop that drives a reset or enable tree may reach the next
# SI only through that whole tree. Returns {flop port_reached sinks_found}.
proc scan_hop {net port} {
  set found {}
  set reached 0
  set pending [list $net]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 5000} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return [list [lindex $found 0] $reached [llength $found]]
}


# Every flop is a scan flop after the swap. Chains are stitched after
# global placement: with no scan input connected the design is not yet
# stitched, which is noted; partly stitched fails; stitched is traced.
# Spare flops (flow/spare_cells.tcl) stay out of the chains, with their
# scan enable and scan input tied low, and are counted apart.
set plain {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^SDF} $name] && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {^SDF} $name]} {
    lappend scan_flops $inst
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]; $spare_flops spare flops out of the chains"

# Synchronizer stages by instance path: X.first[k] and X.second[k]
set stage_of {}
set partner  {}
set stages   {}
foreach inst $scan_flops {
  if {[regexp {^(.*)\.(first|second)((?:\\\[[0-9]+\\\])?)\$} [$inst getName] -> path stage bit]} {
    dict set stage_of $inst $stage
    dict set stages "$path$bit" $stage $inst
  }
}
dict for {key found} $stages {
  if {[dict exists $found first] && [dict exists $found second]} {
    dict set partner [dict get $found second] [dict get $found first]
  } elseif {[dict exists $found second]} {
    dict unset stage_of [dict get $found second]
  }
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  note chains "not yet stitched: no scan input of [llength $scan_flops] is connected; chains are checked once stitched"
} elseif {$stitched < [llength $scan_flops]} {
  verdict chains 0 "partly stitched: $stitched of [llength $scan_flops] scan inputs connected"
} else {
  # The functional constraints time chains 0 to 12 on ls_clk, 13 and 14
  # on disp_clk and 15 on reg_clk
  set chain_domains [concat [lrepeat 13 ls_clk] [lrepeat 2 disp_clk] reg_clk]

  # Follow each chain from scan_in[i] through SI and QN to scan_out[i],
  # across the buffers that ports and hold repair put on the way
  set faults {}
  set visited 0
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      lappend faults "no port scan_in\[$chain\]"
      continue
    }
    set net    [$bterm getNet]
    set clocks {}
    set length 0
    set last   ""
    set ended  0
    while {$length <= [llength $scan_flops]} {
      lassign [scan_hop $net "scan_out\[$chain\]"] next port found
      if {$found > 1} {
        lappend faults "chain $chain forks after [expr {$last eq {} ? {its port} : [$last getName]}]"
        break
      }
      if {$next eq ""} {
        set ended $port
        break
      }
      if {[dict exists $stage_of $next] && [dict get $stage_of $next] eq "second"
          && ($last eq "" || [dict get $partner $next] ne $last)} {
        lappend faults "[$next getName] follows [expr {$last eq {} ? {the port} : [$last getName]}], not its first stage"
      }
      incr length
      dict set clocks [clock_root [[$next findITerm CLK] getNet]] 1
      set last $next
      set net  [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    incr visited $length
    if {!$ended} {
      lappend faults "chain $chain does not end on scan_out\[$chain\] but stops after [expr {$last eq {} ? {its port} : [$last getName]}]"
    }
    if {$length == 0} {
      lappend faults "chain $chain is empty"
      continue
    }
    if {[dict exists $stage_of $last] && [dict get $stage_of $last] eq "first"} {
      lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    set domains [dict keys $clocks]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {ls_clk disp_clk reg_clk}} {
      lappend faults "chain $chain mixes or lacks clock domains: $domains"
    } else {
      dict lappend lengths [lindex $domains 0] $length
      if {[lindex $domains 0] ne [lindex $chain_domains $chain]} {
        lappend faults "chain $chain holds [lindex $domains 0] registers, the constraints time it on [lindex $chain_domains $chain]"
      }
    }
  }
  if {$visited != [llength $scan_flops]} {
    lappend faults "chains hold $visited of [llength $scan_flops] scan flops"
  }
  set summary {}
  dict for {domain counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest  [tcl::mathfunc::max {*}$counts]
    if {$longest > 1.1 * $shortest} {
      lappend faults "$domain chains from $shortest to $longest flops, over 10% apart"
    }
    lappend summary "$domain [llength $counts] x $shortest-$longest"
  }
  foreach domain {ls_clk disp_clk reg_clk} {
    if {![dict exists $lengths $domain]} {
      lappend faults "no chain for $domain"
    }
  }
  verdict chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "16 chains through all [llength $scan_flops] scan flops: [join $summary {, }]"}]
}

# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

set counts {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    incr total
  }
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
verdict slvt [expr {$total > 0 && 100.0 * $slvt / $total <= $most_slvt}] \
  [format "%d of %d cells SLVT (%.1f%%, at most 25%%); %s" $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0}] $counts]

exit [expr {$failures ? 1 : 0}]
