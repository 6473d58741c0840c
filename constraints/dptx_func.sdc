# ======================================================================
# dptx_func.sdc
# Functional mode constraints, in ps and fF
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name ls_clk   -period 1000 [get_ports ls_clk]
create_clock -name disp_clk -period 1250 [get_ports disp_clk]
create_clock -name reg_clk  -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 30  [get_clocks ls_clk]
set_clock_uncertainty -hold  10  [get_clocks ls_clk]
set_clock_uncertainty -setup 25  [get_clocks disp_clk]
set_clock_uncertainty -hold  25  [get_clocks disp_clk]
set_clock_uncertainty -setup 100 [get_clocks reg_clk]
set_clock_uncertainty -hold  100 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The flow may set SCAN_EN_FREE so that repair also sees the shift paths,
# which a constant scan_en hides. Sign-off always reads it held.
if {!([info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE))} {
  # Functional mode: scan shift off, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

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
# disp_clk: streams and packets
# ----------------------------------------------------------------------

set disp_outside [at_mean_arrival disp_clk]
set disp_inputs  [get_ports {stream*_valid stream*_data[*] packet_valid packet_data[*]}]
set disp_outputs [get_ports {stream*_ready packet_ready}]

set_input_delay  {*}$disp_outside -max 560 $disp_inputs
set_input_delay  {*}$disp_outside -min 0   $disp_inputs
set_output_delay {*}$disp_outside -max 560 $disp_outputs
set_output_delay {*}$disp_outside -min 0   $disp_outputs

# ----------------------------------------------------------------------
# reg_clk: register port
# ----------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]
set reg_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set reg_outputs [get_ports {csr_ack csr_rdata[*]}]

set_input_delay  {*}$reg_outside -max 2000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ----------------------------------------------------------------------
# ls_clk: PHY lanes
# ----------------------------------------------------------------------

set ls_outside  [at_mean_arrival ls_clk]
set phy_outputs [get_ports {phy0_word[*] phy1_word[*] phy2_word[*] phy3_word[*] phy_lane_active[*]}]

set_output_delay {*}$ls_outside -max 400 $phy_outputs
set_output_delay {*}$ls_outside -min 0   $phy_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Each chain's ends are timed against the clock of its registers, with
# the same window as in shift mode. The stitching gives the chains to the
# domains by flop count in the order ls_clk, disp_clk, reg_clk: chains 0
# to 12 hold ls_clk registers, 13 and 14 disp_clk and 15 reg_clk, which
# the floorplan check confirms.
set scan_domains [dict create \
  ls_clk   {0 1 2 3 4 5 6 7 8 9 10 11 12} \
  disp_clk {13 14} \
  reg_clk  {15}]
dict for {clock chains} $scan_domains {
  set outside   [at_mean_arrival $clock]
  set scan_ins  [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
  set scan_outs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
  set_input_delay  {*}$outside -max 500 $scan_ins
  set_input_delay  {*}$outside -min 0   $scan_ins
  set_output_delay {*}$outside -max 500 $scan_outs
  set_output_delay {*}$outside -min 0   $scan_outs
}

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

set_input_delay -clock ls_clk   0 [get_ports ls_rst_n]
set_input_delay -clock disp_clk 0 [get_ports disp_rst_n]
set_input_delay -clock reg_clk  0 [get_ports reg_rst_n]

# Asynchronous reset inputs reach only their reset synchronizers; one
# ls_clk period bounds the wire to them.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {ls_rst_n disp_rst_n reg_rst_n}]
# Asynchronous reset inputs have no hold requirement
set_false_path -hold -from [get_ports {ls_rst_n disp_rst_n reg_rst_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# The three clocks are asynchronous. Every path between them ends on a
# synchronizer (FIFO Gray pointers, handshake request and acknowledge) or
# on a word that such a synchronizer qualifies (held address, data and
# pending configuration). Each direction is bounded by one ls_clk period,
# so that the bits of a word arrive within one capture cycle, and has no
# hold check.

# disp_clk to ls_clk: write pointers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks disp_clk] -to [get_clocks ls_clk]
# disp_clk to ls_clk: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks disp_clk] -to [get_clocks ls_clk]

# ls_clk to disp_clk: read pointers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ls_clk] -to [get_clocks disp_clk]
# ls_clk to disp_clk: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks ls_clk] -to [get_clocks disp_clk]

# reg_clk to ls_clk: request, held access and pending configuration
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks ls_clk]
# reg_clk to ls_clk: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks ls_clk]

# ls_clk to reg_clk: acknowledge, read data and ls_clk reset state
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ls_clk] -to [get_clocks reg_clk]
# ls_clk to reg_clk: no hold across asynchronous clocks
set_false_path -hold -from [get_clocks ls_clk] -to [get_clocks reg_clk]
