# ======================================================================
# write_stage_def.tcl
# DEF of a stage's database for the checks
# ======================================================================

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
