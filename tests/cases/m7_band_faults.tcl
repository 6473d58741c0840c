# ======================================================================
# m7_band_faults.tcl
# Placed designs with too few M7 band tracks
# ======================================================================

# Writes two copies of the placed DEF_FILE into FAULT_DIR, each with the
# M7 bands replaced: release.def with the bands of release 1.8, which
# were sized as a third of the core width and gave the top 514 (dptx)
# and 772 (dptx_south) M7 tracks, and short.def with the design's own
# bands less one track at the east edge of the easternmost band.

set north_south [expr {[info exists ::env(FLOORPLAN_STYLE)] && $::env(FLOORPLAN_STYLE) eq "north_south"}]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set bands [lsort -integer -index 0 $bands]

proc lay_bands {block layer die bands} {
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach band $bands {
    lassign $band x0 x1
    odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]
  }
}

# Release 1.8's bands, in um
if {$north_south} {
  set release {{0.896 13.248} {27.648 40.000} {113.216 125.568} {139.968 152.320}}
} else {
  set release {{22.400 55.296}}
}
lay_bands $block $m7 $die [lmap band $release {
  lmap x $band {expr {int(round($x * $dbu))}}
}]
write_def $::env(FAULT_DIR)/release.def
puts "fault: release 1.8's M7 bands [join $release {, }] um"

# One track short at the east edge
set pitch [$m7 getPitch]
lassign [lindex $bands end] x0 x1
lset bands end [list $x0 [expr {$x1 - $pitch}]]
lay_bands $block $m7 $die $bands
write_def $::env(FAULT_DIR)/short.def
puts [format "fault: the east band's edge moved one track west to %.3f um" [expr {double($x1 - $pitch) / $dbu}]]
