# ======================================================================
# plan.tcl
# Floorplan geometry shared by the layout scripts
# ======================================================================

namespace eval plan {}

# ----------------------------------------------------------------------
# Units and shapes
# ----------------------------------------------------------------------

proc plan::dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc plan::to_um {value} {
  return [expr {double($value) / [plan::dbu]}]
}

proc plan::to_dbu {value} {
  return [expr {int(round($value * [plan::dbu]))}]
}

# Rounds up to the next multiple of step, in microns
proc plan::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc plan::snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc plan::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [plan::to_um [$box xMin]] [plan::to_um [$box yMin]] \
               [plan::to_um [$box xMax]] [plan::to_um [$box yMax]]]
}

proc plan::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "Master $name is not in the libraries."
  }
  return $master
}

proc plan::master_size {name} {
  set master [plan::master $name]
  return [list [plan::to_um [$master getWidth]] [plan::to_um [$master getHeight]]]
}

proc plan::layer_pitch {name} {
  return [plan::to_um [[[ord::get_db_tech] findLayer $name] getPitch]]
}

# ----------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------

# Each register file macro with its stream and half, from its instance
# path: {instance stream half}, stream 0 to 3 or "packet", half low,
# high or single.
proc plan::macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {u_stream_fifo([0-3])\W.*u_ram_(low|high)\W} $name -> stream half]} {
      lappend found [list $inst $stream $half]
    } elseif {[regexp {u_packet_fifo\W.*u_ram\W} $name]} {
      lappend found [list $inst packet single]
    } else {
      utl::error FLW 902 "Macro $name belongs to no stream or packet FIFO."
    }
  }
  if {[llength $found] != 9} {
    utl::error FLW 903 "Found [llength $found] register file macros, the plan has 9."
  }
  return $found
}

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

# The macro columns stand WEST_STRIP_WIDTH from the west core edge, with
# MACRO_CHANNEL_WIDTH between them, and hang from the north core edge.
# Streams 0 to 3 go from north to south, each with its low half in the
# west column and its high half level with it in the east column. The
# packet macro stands at the south core edge just east of the columns,
# PACKET_MACRO_GAP clear of the east column. Macro corners sit on the M4
# track grid, so that the mirrored macros' pins stay on track.
proc plan::geometry {} {
  lassign [plan::core] core_x0 core_y0 core_x1 core_y1
  lassign [plan::master_size fakeregfile_128x64] stream_w stream_h
  lassign [plan::master_size fakeregfile_64x64] packet_w packet_h
  set site_w  [plan::to_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set m4      [plan::layer_pitch M4]

  set west_x   [plan::snap_up [expr {$core_x0 + $::env(WEST_STRIP_WIDTH)}] $site_w]
  set east_x   [plan::snap_up [expr {$west_x + $stream_w + $::env(MACRO_CHANNEL_WIDTH)}] $site_w]
  set packet_x [plan::snap_up [expr {$east_x + $stream_w + $::env(PACKET_MACRO_GAP)}] $site_w]

  set y [plan::snap_down [expr {$core_y1 - $stream_h}] $m4]
  foreach stream {0 1 2 3} {
    dict set rows $stream $y
    set y [plan::snap_down [expr {$y - $stream_h}] $m4]
  }
  dict set rows packet [plan::snap_up $core_y0 $m4]
  if {[dict get $rows 3] < $core_y0 - 1e-6} {
    utl::error FLW 904 [format "The macro columns need %.2f um of core height, the core has %.2f um." \
      [expr {$core_y1 - [dict get $rows 3]}] [expr {$core_y1 - $core_y0}]]
  }
  if {$packet_x + $packet_w > $core_x1 + 1e-6} {
    utl::error FLW 906 [format "The packet macro ends at %.2f um, east of the core edge at %.2f um." \
      [expr {$packet_x + $packet_w}] $core_x1]
  }

  # The M7 bands for the top's display buses cover a third of the core
  # width as one band over the two macro columns and the channel. The
  # macros block M1 to M4 there and the stream data runs east along M4
  # and M6, so the least vertical demand of the block lies over them;
  # the lanes, crossbar and centre logic east of the columns keep all
  # of M7. The band's edges sit on M7 tracks.
  set m7          [plan::layer_pitch M7]
  set band_width  [plan::snap_down [expr {($core_x1 - $core_x0) / 3.0}] $m7]
  set band_x1     [plan::snap_up [expr {$east_x + $stream_w}] $m7]
  set band_x0     [expr {$band_x1 - $band_width}]
  if {$band_x0 < $core_x0} {
    set band_x0 [plan::snap_up $core_x0 $m7]
    set band_x1 [expr {$band_x0 + $band_width}]
  }

  return [dict create \
    core          [list $core_x0 $core_y0 $core_x1 $core_y1] \
    west_x        $west_x \
    east_x        $east_x \
    packet_x      $packet_x \
    stream_size   [list $stream_w $stream_h] \
    packet_size   [list $packet_w $packet_h] \
    rows          $rows \
    bands         [list [list $band_x0 $band_x1]]]
}
