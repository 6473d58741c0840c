# ======================================================================
# core_size.tcl
# Core outline from the synthesized area
# ======================================================================

source $::env(PLAN_TCL)

namespace eval core_size {}

# The scan twin of a plain flop: DFFHQNxN becomes SDFHxN, DFFLQNxN SDFLxN
proc core_size::scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    return "SDF${edge}x${drive}${suffix}"
  }
  return ""
}

proc core_size::is_buffer {name} {
  set cells [get_lib_cells -quiet */$name]
  return [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
}

# ----------------------------------------------------------------------
# Area of the netlist as it will stand after the floorplan step
# ----------------------------------------------------------------------

# Buffers go (REMOVE_ABC_BUFFERS), flops become their scan twins, and
# each load of a tie cell gets a tie cell of its own.
proc core_size::netlist_area {} {
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[plan::to_um [$master getWidth]] * [plan::to_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {$::env(REMOVE_ABC_BUFFERS) && [core_size::is_buffer $name]} {
      continue
    }
    set twin [core_size::scan_twin $name]
    if {$twin ne ""} {
      lassign [plan::master_size $twin] width height
      set area [expr {$width * $height}]
    }
    if {[string match TIE* $name]} {
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        }
      }
      set area [expr {$area * max(1, $loads)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
  return [list $cell_area $macro_area]
}

# Taps and end caps: one at each end of every row piece, and one every
# two tap distances along each row, staggered between rows. Rows beside
# the macro columns and the packet macro have three pieces.
proc core_size::tap_area {width height column_height} {
  lassign [plan::master_size $::env(TAP_CELL_NAME)] tap_w tap_h
  set rows        [expr {floor($height / $tap_h)}]
  set macro_rows  [expr {floor($column_height / $tap_h)}]
  set pieces      [expr {$rows + 2 * $macro_rows}]
  set count       [expr {2 * $pieces + $rows * ceil($width / (2 * 25.0))}]
  return [expr {$count * $tap_w * $tap_h}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

lassign [core_size::netlist_area] cell_area macro_area
lassign [plan::master_size fakeregfile_128x64] stream_w stream_h
lassign [plan::master_size fakeregfile_64x64] packet_w packet_h
set column_height [expr {4 * $stream_h}]

set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set aspect      $::env(TARGET_ASPECT_RATIO)
set site_w      0.054
set row_h       0.270
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site_w [plan::to_um [$found getWidth]]
    set row_h  [plan::to_um [$found getHeight]]
  }
}

# Two rounds settle the tap area, which follows the outline
set tap_area 0.0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
  set width     [expr {sqrt($core_area / $aspect)}]
  set height    [expr {$width * $aspect}]
  set tap_area  [core_size::tap_area $width $height $column_height]
}

# The macro columns must fit the core that the target gives; the target
# is never traded for them.
set column_core [expr {ceil(($column_height + 0.048) / $row_h) * $row_h}]
if {$height < $column_core} {
  utl::error FLW 905 [format "At %s%% the core is %.2f um tall, the macro columns need %.2f um." \
    $::env(TARGET_UTILIZATION) $height $column_core]
}

# The outline keeps the aspect ratio on the site and row grids
set rows   [expr {int(ceil($height / $row_h - 1e-6))}]
set sites  [expr {round($rows * $row_h / $aspect / $site_w)}]
set width  [expr {$sites * $site_w}]
set height [expr {$rows * $row_h}]

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::report [format "Core size: cells %.1f um2, macros %.1f um2, taps %.1f um2 (estimate)" \
  $cell_area $macro_area $tap_area]
utl::report [format "Core size: %.3f x %.3f um, %d rows, %.2f%% utilization, aspect %.3f" \
  $width $height $rows [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($width * $height)}] \
  [expr {$height / $width}]]
