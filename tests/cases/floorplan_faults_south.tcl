# ======================================================================
# floorplan_faults_south.tcl
# Derivative's placed design with known floorplan faults
# ======================================================================

# Writes FAULTY_DEF from the placed DEF_FILE of the derivative with five
# faults that the floorplan check must report: one east-block macro
# turned from MY to R0 so that its pins face away from the channel, a PHY
# pin moved to the north edge, the M7 bands removed, the taps of one row
# removed, and a die 0.27 um taller than the frozen outline.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Macro facing away from the channel, on its own footprint
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_stream_fifo2\W.*u_ram_low\W} [$inst getName]]} {
    set box [$inst getBBox]
    set x0  [$box xMin]
    set y0  [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] turned to R0"
  }
}

# PHY pin on the north edge, over its own lane's quarter
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name {phy2_word[5]} -layer M5 -force_to_die_boundary \
  -location [list [expr {2.5 * [$die xMax] / 4.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts "fault: phy2_word\[5\] on the north edge"

# No M7 bands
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
