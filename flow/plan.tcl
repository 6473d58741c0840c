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
# M7 tracks
# ----------------------------------------------------------------------

# The vertical M7 tracks over the die, in microns from west to east
proc plan::m7_tracks {} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
  if {$grid eq "NULL"} {
    utl::error FLW 907 "The block has no M7 track grid."
  }
  set die [$block getDieArea]
  set tracks {}
  foreach x [lsort -integer -unique [$grid getGridX]] {
    if {$x >= [$die xMin] && $x <= [$die xMax]} {
      lappend tracks [plan::to_um $x]
    }
  }
  return $tracks
}

# A third of the die's M7 tracks, rounded up, is the least that the
# bands must leave to the top
proc plan::m7_band_tracks {} {
  set count [llength [plan::m7_tracks]]
  return [expr {($count + 2) / 3}]
}

# A band from track first to track last has its edges on those tracks;
# the top's wires use the tracks strictly between them, so the band
# spans one track more than it gives.
proc plan::m7_band {first inside} {
  set tracks [plan::m7_tracks]
  set last   [expr {$first + $inside + 1}]
  if {$first < 0} {
    set last  [expr {$last - $first}]
    set first 0
  }
  if {$last > [llength $tracks] - 1} {
    set first [expr {$first - ($last - [llength $tracks] + 1)}]
    set last  [expr {[llength $tracks] - 1}]
  }
  return [list [lindex $tracks $first] [lindex $tracks $last]]
}

# Index of the first track at or east of x
proc plan::m7_track_at {x} {
  set index 0
  foreach track [plan::m7_tracks] {
    if {$track >= $x - 1e-6} {
      return $index
    }
    incr index
  }
  return [expr {$index - 1}]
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
  if {[info exists ::env(FLOORPLAN_STYLE)] && $::env(FLOORPLAN_STYLE) eq "north_south"} {
    return [plan::north_south]
  }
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

  # The M7 band for the top's display buses gives it a third of the
  # die's M7 tracks, as one band that ends at the east column's east
  # edge and reaches west over the channel and the west column. The
  # macros block M1 to M4 there and the stream data runs east along M4
  # and M6, so the least vertical demand of the block lies over them;
  # the lanes, crossbar and centre logic east of the columns keep all
  # of M7.
  set inside [plan::m7_band_tracks]
  set last   [plan::m7_track_at [expr {$east_x + $stream_w}]]
  lassign [plan::m7_band [expr {$last - $inside - 1}] $inside] band_x0 band_x1

  # Macro sites: the west column mirrored to face its pins east into the
  # channel, the east column facing west into it, and the packet macro
  # mirrored toward crossbar stage 1 south
  set sites [dict create packet [list $packet_x [dict get $rows packet] MY]]
  foreach stream {0 1 2 3} {
    dict set sites "$stream low"  [list $west_x [dict get $rows $stream] MY]
    dict set sites "$stream high" [list $east_x [dict get $rows $stream] R0]
  }

  # Trunk taps: the west ones in the channel, the east ones in the middle
  # of the logic east of the columns, at a quarter and three quarters of
  # the core height, and the H's centre halfway between
  set west_tap_x [expr {($west_x + $stream_w + $east_x) / 2.0}]
  set east_tap_x [expr {($east_x + $stream_w + $core_x1) / 2.0}]
  set south_y    [expr {$core_y0 + ($core_y1 - $core_y0) / 4.0}]
  set north_y    [expr {$core_y0 + 3.0 * ($core_y1 - $core_y0) / 4.0}]
  set taps [dict create \
    north_west [list $west_tap_x $north_y] \
    south_west [list $west_tap_x $south_y] \
    north_east [list $east_tap_x $north_y] \
    south_east [list $east_tap_x $south_y]]
  set centre [list [expr {($west_tap_x + $east_tap_x) / 2.0}] [expr {($core_y0 + $core_y1) / 2.0}]]

  return [dict create \
    core          [list $core_x0 $core_y0 $core_x1 $core_y1] \
    west_x        $west_x \
    east_x        $east_x \
    packet_x      $packet_x \
    stream_size   [list $stream_w $stream_h] \
    packet_size   [list $packet_w $packet_h] \
    rows          $rows \
    sites         $sites \
    taps          $taps \
    centre        $centre \
    bands         [list [list $band_x0 $band_x1]]]
}

# ----------------------------------------------------------------------
# North-south plan
# ----------------------------------------------------------------------

# A macro's x keeps the offset from the 2.16 um period of the M5 straps
# and the M3 and M5 tracks that the base block's macros of the same
# orientation have (MACRO_PHASE_R0, MACRO_PHASE_MY). An R0 column 0.054
# um off that offset left 253 short and spacing faults at its M4 pins
# after detailed routing (run s3).
proc plan::phase_up {x orientation} {
  set phase $::env(MACRO_PHASE_$orientation)
  return [expr {$phase + ceil(($x - $phase) / 2.16 - 1e-6) * 2.16}]
}

proc plan::phase_down {x orientation} {
  set phase $::env(MACRO_PHASE_$orientation)
  return [expr {$phase + floor(($x - $phase) / 2.16 + 1e-6) * 2.16}]
}

# Two blocks of two streams at the west and east core edges, hanging
# NORTH_STRIP_HEIGHT below the north core edge. In each block the outer
# column stands flush with the core edge and the inner one
# MACRO_CHANNEL_WIDTH away, each stream's halves level and facing the
# channel. The packet macro stands PACKET_MACRO_GAP west of the east
# block, level with its top, facing west.
proc plan::north_south {} {
  lassign [plan::core] core_x0 core_y0 core_x1 core_y1
  lassign [plan::master_size fakeregfile_128x64] stream_w stream_h
  lassign [plan::master_size fakeregfile_64x64] packet_w packet_h
  set site_w  [plan::to_um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set m4      [plan::layer_pitch M4]
  set channel $::env(MACRO_CHANNEL_WIDTH)

  set west_outer [plan::phase_up $core_x0 MY]
  set west_inner [plan::phase_up [expr {$west_outer + $stream_w + $channel}] R0]
  set east_outer [plan::phase_down [expr {$core_x1 - $stream_w}] R0]
  set east_inner [plan::phase_down [expr {$east_outer - $channel - $stream_w}] MY]
  set packet_x   [plan::phase_down [expr {$east_inner - $::env(PACKET_MACRO_GAP) - $packet_w}] R0]

  set top     [plan::snap_down [expr {$core_y1 - $::env(NORTH_STRIP_HEIGHT)}] $m4]
  set north_y [plan::snap_down [expr {$top - $stream_h}] $m4]
  set south_y [plan::snap_down [expr {$north_y - $stream_h}] $m4]
  set packet_y [plan::snap_down [expr {$top - $packet_h}] $m4]
  if {$south_y < $core_y0 - 1e-6} {
    utl::error FLW 904 [format "The macro blocks need %.2f um of core height, the core has %.2f um." \
      [expr {$core_y1 - $south_y}] [expr {$core_y1 - $core_y0}]]
  }
  if {$packet_x < $west_inner + $stream_w - 1e-6} {
    utl::error FLW 906 "The packet macro overlaps the west block."
  }

  set sites [dict create \
    "0 low"  [list $west_outer $north_y MY] \
    "0 high" [list $west_inner $north_y R0] \
    "1 low"  [list $west_outer $south_y MY] \
    "1 high" [list $west_inner $south_y R0] \
    "2 low"  [list $east_inner $north_y MY] \
    "2 high" [list $east_outer $north_y R0] \
    "3 low"  [list $east_inner $south_y MY] \
    "3 high" [list $east_outer $south_y R0] \
    packet   [list $packet_x $packet_y R0]]

  # Four bands that give the top a third of the die's M7 tracks, one
  # centred on each stream column. A band is then the column and its
  # halo, where no cell stands and the block needs no vertical track;
  # the channels, whose write data run north to south, keep the rest of
  # M7. An outer band that would pass the die edge is moved inward.
  set tracks [plan::m7_band_tracks]
  set bands {}
  foreach column [list $west_outer $west_inner $east_inner $east_outer] share {0 1 2 3} {
    set inside [expr {($share + 1) * $tracks / 4 - $share * $tracks / 4}]
    set centre [plan::m7_track_at [expr {$column + $stream_w / 2.0}]]
    lappend bands [plan::m7_band [expr {$centre - ($inside + 1) / 2}] $inside]
  }

  # Trunk taps halfway between the core's middle and the blocks' inner
  # edges, mirrored about the middle
  set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
  set reach    [expr {($middle_x - $west_inner - $stream_w) / 2.0}]
  set taps [dict create \
    north_west [list [expr {$middle_x - $reach}] [expr {$core_y0 + 3.0 * ($core_y1 - $core_y0) / 4.0}]] \
    south_west [list [expr {$middle_x - $reach}] [expr {$core_y0 + ($core_y1 - $core_y0) / 4.0}]] \
    north_east [list [expr {$middle_x + $reach}] [expr {$core_y0 + 3.0 * ($core_y1 - $core_y0) / 4.0}]] \
    south_east [list [expr {$middle_x + $reach}] [expr {$core_y0 + ($core_y1 - $core_y0) / 4.0}]]]

  return [dict create \
    core        [list $core_x0 $core_y0 $core_x1 $core_y1] \
    stream_size [list $stream_w $stream_h] \
    packet_size [list $packet_w $packet_h] \
    sites       $sites \
    taps        $taps \
    centre      [list $middle_x $middle_y] \
    bands       $bands]
}
