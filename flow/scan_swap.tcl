# ======================================================================
# scan_swap.tcl
# Plain flops to scan flops ahead of placement
# ======================================================================

# Each DFFHQNxN becomes SDFHxN (DFFLQNxN SDFLxN) of the same threshold
# voltage. Both have only the inverted output QN, so D, CLK and QN keep
# their nets and the stored value keeps its polarity; the chains that
# are stitched later run from QN to SI and invert at every stage. SE
# joins scan_en and SI stays open until stitching.

namespace eval scan_swap {}

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 920 "The netlist has no net scan_en."
}

# The scan flop has two more pins than the plain one, so each flop is
# rebuilt: a new instance takes the old one's nets pin by pin and then
# its name.
proc scan_swap::rebuild {block inst twin scan_en} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
}

set swapped  0
set kept     {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    if {[regexp {^DFF} $name]} {
      dict incr kept $name
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}${suffix}"]
  if {$twin eq "NULL"} {
    dict incr kept $name
    continue
  }
  scan_swap::rebuild $block $inst $twin $scan_en
  incr swapped
}

# ----------------------------------------------------------------------
# Clock gates in shift mode
# ----------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates it infers; in shift
# mode those gates must be open too, so their SE joins scan_en. The tie
# cell that drove it alone is removed with its net.
set gates 0
set dead  {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} {
    continue
  }
  $pin disconnect
  $pin connect $scan_en
  incr gates
  if {$net eq "NULL"} {
    continue
  }
  set left [$net getITerms]
  if {[llength $left] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set tie [[lindex $left 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    lappend dead $tie $net
  }
}
foreach {tie net} $dead {
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
set ties [expr {[llength $dead] / 2}]

utl::report "Scan swap: $swapped flops swapped, $gates clock gates joined to scan_en, $ties tie cells removed"
dict for {name count} $kept {
  utl::warn FLW 922 "$count instances of $name have no scan twin and stay plain."
}
