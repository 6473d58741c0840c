# ======================================================================
# census_stages.tcl
# Instances of one stage database, for the census
# ======================================================================

read_db $::env(STAGE_DB)

set out [open $::env(INSTANCE_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
