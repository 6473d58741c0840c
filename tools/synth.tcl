# ======================================================================
# synth.tcl
# Synthesis of dptx at the slow corner
# ======================================================================

set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap after the
# floorplan could not replace them.
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(SYNTH_CLOCK_GATE)

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Registers keep their names and stored polarity, and constant or equal
# registers stay, so that the register-by-register checks against the
# RTL find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs {ls_rst_n disp_rst_n reg_rst_n}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

read_rtl -top $::env(DESIGN_NAME) {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------

# Inferred gates sit below the regional ones in place of the last buffer
# level, so they are strong cells with at most 32 registers each.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8 -max_bits 32

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/$::env(DESIGN_NAME).v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record -flat $out_dir/registers.tsv
