# ======================================================================
# clock_trunk.tcl
# ls_clk trunk, regional gates at its taps, tree nets
# ======================================================================

source $::env(PLAN_TCL)

namespace eval clock_trunk {}

set block [ord::get_db_block]
set db    [ord::get_db]

# The platform estimates clock wires at 51 ohm/um, where the M5 and M6
# that the trunk and upper tree take have 19 and 12
set_wire_rc -clock -layer M5

proc clock_trunk::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Sink pins behind a clock net, through buffers, inverters and gates
proc clock_trunk::sinks {net} {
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
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc clock_trunk::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_trunk::move {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

proc clock_trunk::new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_trunk::new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  clock_trunk::move $inst $x $y
  return $inst
}

# ----------------------------------------------------------------------
# Clock gates in LVT
# ----------------------------------------------------------------------

# Synthesis maps the gates in RVT. Every cell of the ls_clk, disp_clk and
# reg_clk trees is taken in LVT, so that the trees are faster and scale
# alike from SS to FF.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG\w+_ASAP7_75t_)R$} $name -> stem]} {
    set twin [$db findMaster ${stem}L]
    if {$twin eq "NULL"} {
      utl::error FLW 952 "No LVT twin of $name."
    }
    $inst swapMaster $twin
  }
}

# ----------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------

# The plan gives the four taps at a quarter and three quarters of the
# core height and the H's centre between them.
set plan [plan::geometry]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan centre] centre_x middle_y
set taps [dict get $plan taps]

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# Every tap sits three buffers from the port: one inside the core edge
# beside the port that drives the spine, one at the H's centre that
# drives the whole H as one net, and the tap's own. The two halves of the
# H are mirror images, so the taps see the same delay.
set port_net [[$block findBTerm ls_clk] getNet]
set port_box [[$block findBTerm ls_clk] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set loads    [lmap iterm [$port_net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]

set spine_master  [$db findMaster BUFx12f_ASAP7_75t_L]
set centre_master [$db findMaster BUFx24_ASAP7_75t_L]
set tap_master    [$db findMaster BUFx12f_ASAP7_75t_L]
set free_master   [$db findMaster BUFx4_ASAP7_75t_L]
foreach master [list $spine_master $centre_master $tap_master $free_master] {
  if {$master eq "NULL"} {
    utl::error FLW 950 "A clock trunk cell is missing from the libraries."
  }
}

foreach iterm $loads {
  $iterm disconnect
}
set trunk_nets {}
proc clock_trunk::stage {block master name x y input} {
  set buffer [clock_trunk::new_buffer $block $master "clock_trunk_buffer_$name" \
                [plan::to_dbu $x] [plan::to_dbu $y]]
  [$buffer findITerm A] connect $input
  set net [clock_trunk::new_net $block "clock_trunk_$name"]
  [$buffer findITerm Y] connect $net
  return $net
}

set die [$block getDieArea]
if {$port_x >= [$die xMax] - [plan::to_dbu 1.0]} {
  set spine_point [list [expr {$core_x1 - 1.0}] [plan::to_um $port_y]]
} elseif {$port_y <= [$die yMin] + [plan::to_dbu 1.0]} {
  set spine_point [list [plan::to_um $port_x] [expr {$core_y0 + 1.0}]]
} else {
  utl::error FLW 957 "ls_clk is on neither the east nor the south edge."
}
set spine_net [clock_trunk::stage $block $spine_master spine {*}$spine_point $port_net]
set h_net     [clock_trunk::stage $block $centre_master centre $centre_x $middle_y $spine_net]
lappend trunk_nets $spine_net $h_net

set tap_nets {}
dict for {tap point} $taps {
  lassign $point x y
  set net [clock_trunk::stage $block $tap_master tap_$tap $x $y $h_net]
  dict set tap_nets $tap $net
  lappend trunk_nets $net
}

proc clock_trunk::nearest {taps x y} {
  set best ""
  set distance 1e18
  dict for {tap point} $taps {
    lassign $point tap_x tap_y
    set d [expr {abs([plan::to_dbu $tap_x] - $x) + abs([plan::to_dbu $tap_y] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $tap
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Regional gates and their replicas
# ----------------------------------------------------------------------

# Each gate goes to the tap nearest the centre of its sinks, and the
# advance replica that drives its enable, traced back through buffers and
# inverters, goes beside it.
set gates {}
set placed_at {}
set gated_nets {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {![regexp {^u_gate_\w+\.} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sink [clock_trunk::sinks $gated] {
    lassign [clock_trunk::centre [$sink getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 951 "Regional gate [$inst getName] drives no register."
  }
  set tap [clock_trunk::nearest $taps [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set slot [expr {[dict exists $placed_at $tap] ? [dict get $placed_at $tap] : 0}]
  dict set placed_at $tap [expr {$slot + 1}]
  lassign [dict get $taps $tap] x y
  set x [expr {$x + (($slot % 4) - 1.5) * 2.0}]
  set y [expr {$y + ($slot / 4 + 1) * 0.54}]
  clock_trunk::move $inst [plan::to_dbu $x] [plan::to_dbu $y]
  [$inst findITerm CLK] connect [dict get $tap_nets $tap]
  lappend gated_nets $gated
  dict set gates $inst $tap

  set net [[$inst findITerm ENA] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [clock_trunk::driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[string match SDF* [[$source getMaster] getName]]} {
      clock_trunk::move $source [plan::to_dbu $x] [plan::to_dbu [expr {$y + 0.27}]]
      utl::report "Clock trunk: [$inst getName] at tap $tap, replica [$source getName]"
      break
    }
    set net [[$source findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------
# Free-running branches
# ----------------------------------------------------------------------

# The free-running registers and gates hang on a buffer at their nearest
# tap, which stands in for a regional gate, and get a local tree like a
# gated region's, so that their delay matches.
set free_nets {}
dict for {tap point} $taps {
  lassign $point x y
  set buffer [clock_trunk::new_buffer $block $free_master "clock_free_buffer_$tap" \
                [plan::to_dbu [expr {$x + 3.0}]] [plan::to_dbu [expr {$y - 0.54}]]]
  [$buffer findITerm A] connect [dict get $tap_nets $tap]
  set net [clock_trunk::new_net $block "clock_free_$tap"]
  [$buffer findITerm Y] connect $net
  dict set free_nets $tap $net
}
set free_count 0
foreach iterm $loads {
  if {[$iterm getNet] ne "NULL"} {
    continue
  }
  lassign [clock_trunk::centre [$iterm getInst]] x y
  $iterm connect [dict get $free_nets [clock_trunk::nearest $taps $x $y]]
  incr free_count
}

# ----------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------

# Each gate stands among its macros' clock pins, out of the macros' halo,
# and leaves the tree nets, so that the builder does not balance it like
# a register. The stage after the tree hangs it on the top of its tree,
# which gives the macro pins their lead on the registers.
namespace eval clock_trunk {
  variable macro_gates {}
}
set halo [plan::to_dbu 3.0]
foreach inst [$block getInsts] {
  if {![regexp {\.u_(read|write)_gate\.} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    set iterm
  }]
  if {[llength $pins] == 0} {
    utl::error FLW 955 "Macro clock gate [$inst getName] drives no macro."
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  if {[llength $pins] == 1} {
    set macro [[[lindex $pins 0] getInst] getBBox]
    set x [expr {abs($x - [$macro xMax]) < abs($x - [$macro xMin]) ? [$macro xMax] + $halo : [$macro xMin] - $halo}]
  }
  clock_trunk::move $inst $x $y
  set clock [[$inst findITerm CLK] getNet]
  dict set clock_trunk::macro_gates [$inst getName] [$clock getName]
  [$inst findITerm CLK] disconnect
}
utl::report "Clock trunk: [dict size $clock_trunk::macro_gates] macro clock gates"

# ----------------------------------------------------------------------
# Inferred gates
# ----------------------------------------------------------------------

# The inferred gates drive their registers directly, in place of the last
# buffer level. A gate whose registers spread wider than a local cluster
# is cloned, with the same enables, once for each cluster, and each copy
# stands at the centre of its own registers. Their nets get no tree.
set cluster_span [expr {[plan::to_dbu $::env(CLOCK_GATE_CLUSTER_SPAN)]}]

proc clock_trunk::split {pins span} {
  set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
  foreach iterm $pins {
    lassign [clock_trunk::centre [$iterm getInst]] x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  if {[llength $pins] < 2 || ($x1 - $x0) + ($y1 - $y0) <= $span} {
    return [list $pins]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set ordered [lsort -real -command [list apply {{axis a b} {
    set pa [lindex [clock_trunk::centre [$a getInst]] $axis]
    set pb [lindex [clock_trunk::centre [$b getInst]] $axis]
    expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
  }} $axis] $pins]
  set half [expr {[llength $ordered] / 2}]
  return [concat [clock_trunk::split [lrange $ordered 0 [expr {$half - 1}]] $span] \
                 [clock_trunk::split [lrange $ordered $half end] $span]]
}

proc clock_trunk::place_at_sinks {inst pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [clock_trunk::centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  clock_trunk::move $inst [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

set clones 0
set inferred 0
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_\w+\.} [$inst getName]] || [dict exists $clock_trunk::macro_gates [$inst getName]]
      || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {![string match ICGx8DC* [[$inst getMaster] getName]]} {
    utl::error FLW 953 "Inferred gate [$inst getName] is a [[$inst getMaster] getName], too weak to drive its registers alone."
  }
  incr inferred
  set gated [[$inst findITerm GCLK] getNet]
  set pins  [lmap iterm [$gated getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
  if {[llength $pins] == 0} {
    utl::error FLW 954 "Inferred gate [$inst getName] drives nothing."
  }
  set groups [clock_trunk::split $pins $cluster_span]
  clock_trunk::place_at_sinks $inst [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] "clock_gate_clone_$clones"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [clock_trunk::new_net $block "clock_gate_clone_net_$clones"]
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    clock_trunk::place_at_sinks $clone $group
    incr clones
  }
}
utl::report "Clock trunk: $inferred inferred gates, $clones clones"

# ----------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------

# The trunk routes on M5 and M6 (the layers of the global route's clock
# range) at twice the width and spacing
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------

# The builder makes a tree on every listed net and nothing above them:
# the regional gates' outputs, the free branches, and the disp_clk and
# reg_clk roots.
set tree_nets [concat $gated_nets [dict values $free_nets]]
foreach port {disp_clk reg_clk} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
set names [lsort -unique [lmap net $tree_nets {$net getName}]]
set ::env(CTS_ARGS) [list -clk_nets $names {*}$::env(CLOCK_TREE_ARGS)]

utl::report [format "Clock trunk: %d taps, %d regional gates, %d free-running sinks, %d tree nets" \
  [dict size $taps] [dict size $gates] $free_count [llength $names]]
