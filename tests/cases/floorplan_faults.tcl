# ======================================================================
# floorplan_faults.tcl
# Placed design with known floorplan faults
# ======================================================================

# Writes FAULTY_DEF from the placed DEF_FILE with five faults that the
# floorplan check must report: one east-column macro mirrored so that
# its pins face away from the channel, a PHY pin moved to the west edge,
# the M7 band removed, the taps of one row removed, and a die 0.27 um
# taller than the frozen outline.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Macro facing away from the channel
foreach inst [$block getInsts] {
  if {[regexp {u_stream_fifo1\W.*u_ram_high\W} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] mirrored"
  }
}

# PHY pin on the west edge
set die [$block getDieArea]
place_pin -pin_name {phy2_word[5]} -layer M4 -force_to_die_boundary \
  -location [list 0 [expr {[$die yMax] / 2000.0}]]
puts "fault: phy2_word\[5\] on the west edge"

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
set rise [expr {int(0.27 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rise}]]
puts "fault: die 0.27 um taller"

write_def $::env(FAULTY_DEF)
