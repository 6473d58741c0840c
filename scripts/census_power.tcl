# ======================================================================
# census_power.tcl
# Leakage of every instance at one corner
# ======================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leakage needs no activity or parasitics, so no constraints are read
set table [open $::env(LEAKAGE_FILE) w]
puts $table "instance\tcell\tleakage_w"
set missing 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      puts "NO LIBERTY [get_full_name $inst] $cell"
      incr missing
    }
    continue
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell [lindex $power 2]] \t]
}
close $table

if {$missing} {
  error "$missing instances have no Liberty view"
}
