# ======================================================================
# place_faults.tcl
# Placed database with an illegal macro and an open supply pin
# ======================================================================

# Loads the placed database, moves one macro onto its neighbour and
# takes one cell off VDD, then runs the stage checks of the flow, which
# must stop with an error. Results go to FAULT_DIR.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PLACED_SDC)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {u_stream_fifo2\W.*u_ram_low\W} [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 10000}]
    $inst setPlacementStatus FIRM
    puts "fault: [$inst getName] moved onto its neighbour"
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    puts "fault: [$inst getName]/VDD disconnected"
    break
  }
}

# The checks join new cells to the grid first; this fault must survive
# that, so the rules are cleared.
clear_global_connect
set ::env(RESULTS_DIR) $::env(FAULT_DIR)
set ::env(REPORTS_DIR) $::env(FAULT_DIR)
source $::env(PROJECT_DIR)/flow/place_checks.tcl
