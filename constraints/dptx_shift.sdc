# ======================================================================
# dptx_shift.sdc
# Scan shift mode constraints, in ps and fF
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The chip's clock controller drives the tester clock into all three
# clock ports, so one clock stands on all of them.
create_clock -name scan_clk -period 10000 [get_ports {ls_clk disp_clk reg_clk}]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  25  [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, and every clock gate
# is held open through its test enable
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The tester drives scan_in and strobes scan_out within 3 ns of the
# scan_clk edge. That leaves the rest of the 10 ns period to the first
# and last hop of each chain, which cross the block from the west edge,
# and the minimum of 0 keeps their hold check against a tester that
# changes right at the edge.
set scan_outside [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# The tester holds the functional inputs and ignores the outputs while
# shifting. They take the scan window, so that no port is left open.
set functional_inputs  [get_ports {stream*_valid stream*_data[*] packet_valid packet_data[*]
                                   csr_req csr_write csr_addr[*] csr_wdata[*]}]
set functional_outputs [get_ports {stream*_ready packet_ready csr_ack csr_rdata[*]
                                   phy0_word[*] phy1_word[*] phy2_word[*] phy3_word[*] phy_lane_active[*]}]

set_input_delay  {*}$scan_outside -max 3000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

set_input_delay -clock scan_clk 0 [get_ports {ls_rst_n disp_rst_n reg_rst_n}]

# Asynchronous reset inputs reach only their reset synchronizers; one
# ls_clk period bounds the wire to them, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {ls_rst_n disp_rst_n reg_rst_n}]
# Asynchronous reset inputs have no hold requirement
set_false_path -hold -from [get_ports {ls_rst_n disp_rst_n reg_rst_n}]
