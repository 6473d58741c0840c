# ======================================================================
# floorplan_faults.tcl
# Placed design with known floorplan faults
# ======================================================================

# Writes FAULTY_DEF from the placed DEF_FILE with five faults that the
# floorplan check must report: one macro turned so that its pins face
# away from its channel, a PHY pin moved to the pin edge of the other
# side, the M7 bands removed, the taps of one row removed, and a die
# 0.27 um taller than the frozen outline. The base block gets an
# east-column macro mirrored and the pin on the west edge; the
# derivative (FLOORPLAN_STYLE north_south) an east-block macro turned
# from MY to R0 on its own footprint and the pin on the north edge.

set north_south [expr {[info exists ::env(FLOORPLAN_STYLE)] && $::env(FLOORPLAN_STYLE) eq "north_south"}]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Macro facing away from the channel
if {$north_south} {
  set pattern {u_stream_fifo2\W.*u_ram_low\W}
  set turned  R0
} else {
  set pattern {u_stream_fifo1\W.*u_ram_high\W}
  set turned  MY
}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]] && (!$north_south || [[$inst getMaster] isBlock])} {
    set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient $turned
    if {$north_south} {
      $inst setLocation {*}$corner
    }
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] turned to $turned"
  }
}

# PHY pin on the wrong edge
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$north_south} {
  place_pin -pin_name {phy2_word[5]} -layer M5 -force_to_die_boundary \
    -location [list [expr {2.5 * [$die xMax] / 4.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  puts "fault: phy2_word\[5\] on the north edge"
} else {
  place_pin -pin_name {phy2_word[5]} -layer M4 -force_to_die_boundary \
    -location [list 0 [expr {[$die yMax] / 2000.0}]]
  puts "fault: phy2_word\[5\] on the west edge"
}

# No M7 band
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    puts "fault: M7 band removed"
  }
}

# A row without taps
set row [lindex [$block getRows] 100]
set y   [[$row getBBox] yMin]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [lindex [$inst getLocation] 1] == $y} {
    odb::dbInst_destroy $inst
  }
}
puts "fault: taps of row [$row getName] removed"

# Die taller than the frozen outline
set die  [$block getDieArea]
set rise [expr {int(0.27 * $dbu)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
puts "fault: die 0.27 um taller"

write_def $::env(FAULTY_DEF)
