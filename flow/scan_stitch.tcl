# ======================================================================
# scan_stitch.tcl
# Scan chains by location and the scan_en tree
# ======================================================================

namespace eval scan_stitch {
  variable chains      16
  variable band_height 5.4
  variable leaf_loads  24
  variable branch_fan  8
  variable port_buffers {}
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_stitch::um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc scan_stitch::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock pin, through buffers, inverters and
# clock gates
proc scan_stitch::clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A point 1 um inside the core edge beside a port on the west or north
# edge, where the port's buffer stands
proc scan_stitch::beside {block box} {
  set core [$block getCoreArea]
  if {[$box yMin] > [$core yMax]} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$core yMax] - 1000}]]
  }
  return [list [expr {[$core xMin] + 1000}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_stitch::new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc scan_stitch::new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_stitch::port_buffer {block master name x y} {
  set inst [scan_stitch::new_buffer $block $master $name $x $y]
  lappend scan_stitch::port_buffers $inst
  return $inst
}

# ----------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------

# The ls_clk domain takes its gated and free-running registers alike:
# the regional and inferred gates are open while shifting.
set flops {}
set by_name {}
foreach inst [$block getInsts] {
  # Spare flops stay out of the chains (flow/spare_cells.tcl)
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set domain [scan_stitch::clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni {ls_clk disp_clk reg_clk}} {
    utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$domain', not a clock port."
  }
  dict lappend flops $domain $inst
  dict set by_name [$inst getName] $inst
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, which its output already feeds, so that no chain ends on a first
# stage and no first stage feeds a third flop.
set stages {}
dict for {name inst} $by_name {
  if {[regexp {^(.*)\.(first|second)((?:\\\[[0-9]+\\\])?)\$} $name -> path stage bit]} {
    dict set stages "$path$bit" $stage $inst
  }
}
set seconds {}
set paired  {}
dict for {key found} $stages {
  if {![dict exists $found first]} {
    continue
  }
  if {![dict exists $found second]} {
    utl::error FLW 941 "Synchronizer stage [[dict get $found first] getName] has no second stage."
  }
  dict set paired [dict get $found first] [dict get $found second]
  dict set seconds [dict get $found second] 1
}

# ----------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------

# Chains go to the domains in proportion to their flops, at least one
# each, by largest remainder
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set shares {}
set given 0
dict for {domain members} $flops {
  set exact [expr {double($scan_stitch::chains) * [llength $members] / $total}]
  set count [expr {max(1, int(floor($exact)))}]
  dict set shares $domain $count
  dict set remainders $domain [expr {$exact - $count}]
  incr given $count
}
while {$given < $scan_stitch::chains} {
  set best ""
  dict for {domain remainder} $remainders {
    if {$best eq "" || $remainder > [dict get $remainders $best]} {
      set best $domain
    }
  }
  dict incr shares $best
  dict set remainders $best -1e9
  incr given
}
if {$given != $scan_stitch::chains} {
  utl::error FLW 942 "The domains need $given chains, the block has $scan_stitch::chains."
}

# ----------------------------------------------------------------------
# Order by clock net and location
# ----------------------------------------------------------------------

# Registers that share a clock net, the output of one inferred gate or
# one regional net, follow each other in their chain, so that a shift
# hop sees no gate delay between launch and capture. Each such group is
# a serpentine of its own through bands of equal height, west to east in
# even bands and back in odd ones, and the groups follow the same
# serpentine by their centres. Hold repair pads only the hops between
# groups.
set band [expr {int($scan_stitch::band_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# With the scan ports on the north edge the bands are columns, run north
# to south in even columns and back in odd ones, so that a chain of about
# two columns starts and ends near the ports.
proc scan_stitch::serpentine {units band} {
  set columns [expr {[info exists ::env(FLOORPLAN_STYLE)] && $::env(FLOORPLAN_STYLE) eq "north_south"}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y payload
    if {$columns} {
      set row [expr {int($x) / $band}]
      lappend keyed [list $row [expr {$row % 2 ? int($y) : -int($y)}] $payload]
      continue
    }
    set row [expr {int($y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -int($x) : int($x)}] $payload]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap unit $keyed {lindex $unit 2}]
}

set order {}
foreach domain {ls_clk disp_clk reg_clk} {
  if {![dict exists $flops $domain]} {
    continue
  }
  set groups {}
  foreach inst [dict get $flops $domain] {
    if {[dict exists $seconds $inst]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $paired $inst]} {
      lappend members [dict get $paired $inst]
    }
    lassign [scan_stitch::centre $inst] x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $members]
  }
  set group_units {}
  dict for {net units} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $units {
      set sum_x [expr {$sum_x + [lindex $unit 0]}]
      set sum_y [expr {$sum_y + [lindex $unit 1]}]
    }
    set inside [scan_stitch::serpentine $units $band]
    lappend group_units [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}] $inside]
  }
  set sequence {}
  foreach inside [scan_stitch::serpentine $group_units $band] {
    foreach members $inside {
      lappend sequence {*}$members
    }
  }
  dict set order $domain $sequence
}

set chain_list {}
foreach domain {ls_clk disp_clk reg_clk} {
  if {![dict exists $order $domain]} {
    continue
  }
  set sequence [dict get $order $domain]
  set count    [dict get $shares $domain]
  set length   [llength $sequence]
  set start    0
  for {set part 1} {$part <= $count} {incr part} {
    set end [expr {int(round(double($part) * $length / $count))}]
    # A pair is never split across two chains
    while {$end < $length && [dict exists $seconds [lindex $sequence $end]]} {
      incr end
    }
    lappend chain_list [list $domain [lrange $sequence $start [expr {$end - 1}]]]
    set start $end
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# ASAP7's scan flop has only QN, so each hop inverts: a chain of n flops
# delivers its scan_in bit inverted n times, which the shift patterns
# take into account. Ports get a buffer of their own.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach chain $chain_list {
  lassign $chain domain members

  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 943 "The block has no port scan_in\[$index\] or scan_out\[$index\]."
  }

  # scan_in[i] through its buffer to the first flop
  lassign [scan_stitch::centre [lindex $members 0]] x y
  set in_box [$in_port getBBox]
  set buffer [scan_stitch::port_buffer $block $port_buffer "scan_in_buffer_$index" \
                {*}[scan_stitch::beside $block $in_box]]
  [$buffer findITerm A] connect [$in_port getNet]
  set net [scan_stitch::new_net $block "scan_in_$index\_buffered"]
  [$buffer findITerm Y] connect $net
  [[lindex $members 0] findITerm SI] connect $net

  # QN of each flop to SI of the next
  set previous [lindex $members 0]
  foreach inst [lrange $members 1 end] {
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [scan_stitch::new_net $block "[$previous getName]_scan_out"]
      [$previous findITerm QN] connect $net
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # The last QN through a buffer to scan_out[i], whose tie cell goes
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  if {[llength [$out_net getITerms]]} {
    utl::error FLW 944 "scan_out\[$index\] has a driver other than a tie cell."
  }
  set net [[$previous findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [scan_stitch::new_net $block "[$previous getName]_scan_out"]
    [$previous findITerm QN] connect $net
  }
  set out_box [$out_port getBBox]
  set buffer [scan_stitch::port_buffer $block $port_buffer "scan_out_buffer_$index" \
                {*}[scan_stitch::beside $block $out_box]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net

  lappend scan_stitch::stitched [list $index $domain $members]
  incr index
}

# ----------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------

# The buffers and inverter pairs that placement put on scan_en go, and
# every enable pin behind them, all of which take scan_en true, hangs on
# a tree built by splitting the sinks by location: a leaf buffer for each
# group of at most leaf_loads enable pins, then levels of at most
# branch_fan buffers up to one root beside the port.
set port_net [[$block findBTerm scan_en] getNet]
set sinks    {}
set stale    {}
set pending  [list $port_net]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend stale $inst
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend sinks $iterm
    } else {
      utl::error FLW 945 "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master), not an enable pin."
    }
  }
}
foreach inst $stale {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $port_net} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

# Splits a list of {x y object} across its longer side into the fewest
# groups of at most limit, in proportion on both sides of each cut
proc scan_stitch::groups {items limit} {
  set count [expr {([llength $items] + $limit - 1) / $limit}]
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set first  [expr {$count / 2}]
  set cut    [expr {int(round(double([llength $sorted]) * $first / $count))}]
  return [concat [scan_stitch::groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [scan_stitch::groups [lrange $sorted $cut end] $limit]]
}

set leaf_master   [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set items {}
foreach iterm $sinks {
  lassign [scan_stitch::centre [$iterm getInst]] x y
  lappend items [list $x $y $iterm]
}
set level 0
set limit $scan_stitch::leaf_loads
set master $leaf_master
set buffers 0
while {1} {
  set groups [scan_stitch::groups $items $limit]
  if {[llength $groups] == 1 && $level > 0} {
    break
  }
  set next {}
  set number 0
  foreach group $groups {
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x  [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y  [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set buffer [scan_stitch::new_buffer $block $master "scan_en_buffer_${level}_$number" $x $y]
    set net    [scan_stitch::new_net $block "scan_en_${level}_$number"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    lappend next [list [expr {int($x)}] [expr {int($y)}] [$buffer findITerm A]]
    incr number
    incr buffers
  }
  set items  $next
  set limit  $scan_stitch::branch_fan
  set master $branch_master
  incr level
}

# The root beside the port
set port_box [[$block findBTerm scan_en] getBBox]
set root [scan_stitch::port_buffer $block $branch_master "scan_en_buffer_root" \
            {*}[scan_stitch::beside $block $port_box]]
[$root findITerm A] connect $port_net
set net [scan_stitch::new_net $block "scan_en_root"]
[$root findITerm Y] connect $net
foreach item $items {
  [lindex $item 2] connect $net
}
incr buffers

# Repair takes out buffers on paths that it finds too slow or too fast;
# the port buffers stay, as every switching port needs one.
foreach inst $scan_stitch::port_buffers {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------

set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set stream [open $report_file w]
puts $stream "# scan_chains.rpt, written by flow/scan_stitch.tcl after global placement"
puts $stream "# Every hop runs from QN to SI and inverts."
puts $stream [format "# %-6s %-9s %7s  %s" chain domain flops "first ... last"]
foreach chain $scan_stitch::stitched {
  lassign $chain index domain members
  puts $stream [format "  %-6d %-9s %7d  %s ... %s" $index $domain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
foreach chain $scan_stitch::stitched {
  lassign $chain index domain members
  puts $stream ""
  puts $stream "chain $index $domain scan_in\[$index\] -> scan_out\[$index\]"
  foreach inst $members {
    lassign [scan_stitch::centre $inst] x y
    puts $stream [format "  %-70s %8.2f %8.2f" [$inst getName] [scan_stitch::um $x] [scan_stitch::um $y]]
  }
}
close $stream

dict for {domain count} $shares {
  utl::report "Scan: $domain [llength [dict get $flops $domain]] flops in $count chains"
}
utl::report "Scan: [dict size $paired] synchronizer pairs kept together, $buffers scan_en buffers for [llength $sinks] enable pins"
utl::report "Scan: chain list in $report_file"
