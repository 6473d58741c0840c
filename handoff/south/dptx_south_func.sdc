# ======================================================================
# dptx_south_func.sdc
# Port constraints of dptx_south for the top, func mode
# ======================================================================

# Written by flow/views.tcl from dptx_func.sdc, in ps and fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name ls_clk -period 1000.0000 [get_ports {ls_clk}]
set_clock_uncertainty -setup 30.0000 ls_clk
set_clock_uncertainty -hold 10.0000 ls_clk
create_clock -name disp_clk -period 1250.0000 [get_ports {disp_clk}]
set_clock_uncertainty 25.0000 disp_clk
create_clock -name reg_clk -period 4000.0000 [get_ports {reg_clk}]
set_clock_uncertainty 100.0000 reg_clk

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

set_case_analysis 0 [get_ports {scan_en}]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Each clock edge stands for the mean arrival at the block's registers.
# The budgets are the top's share of the cycle at each port.

set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay [get_ports {csr_req \
    csr_write csr_addr[*] csr_wdata[*] scan_in[15]}]
set_input_delay 2000.0000 -clock [get_clocks {reg_clk}] -max -add_delay [get_ports {csr_req \
    csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay 0.0000 -clock [get_clocks {disp_clk}] -add_delay [get_ports {disp_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {ls_clk}] -add_delay [get_ports {ls_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {disp_clk}] -min -add_delay [get_ports {packet_valid \
    stream0_valid stream1_valid stream2_valid stream3_valid packet_data[*] scan_in[13] \
    scan_in[14] stream0_data[*] stream1_data[*] stream2_data[*] stream3_data[*]}]
set_input_delay 560.0000 -clock [get_clocks {disp_clk}] -max -add_delay [get_ports {packet_valid \
    stream0_valid stream1_valid stream2_valid stream3_valid packet_data[*] stream0_data[*] \
    stream1_data[*] stream2_data[*] stream3_data[*]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -add_delay [get_ports {reg_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {ls_clk}] -min -add_delay [get_ports {scan_in[0] \
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay 500.0000 -clock [get_clocks {ls_clk}] -max -add_delay [get_ports {scan_in[0] \
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] \
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set_input_delay 500.0000 -clock [get_clocks {disp_clk}] -max -add_delay [get_ports {scan_in[13] \
    scan_in[14]}]
set_input_delay 500.0000 -clock [get_clocks {reg_clk}] -max -add_delay [get_ports {scan_in[15]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay [get_ports {csr_ack \
    csr_rdata[*] scan_out[15]}]
set_output_delay 2000.0000 -clock [get_clocks {reg_clk}] -max -add_delay [get_ports {csr_ack \
    csr_rdata[*]}]
set_output_delay 0.0000 -clock [get_clocks {disp_clk}] -min -add_delay [get_ports {packet_ready \
    stream0_ready stream1_ready stream2_ready stream3_ready scan_out[13] scan_out[14]}]
set_output_delay 560.0000 -clock [get_clocks {disp_clk}] -max -add_delay [get_ports {packet_ready \
    stream0_ready stream1_ready stream2_ready stream3_ready}]
set_output_delay 0.0000 -clock [get_clocks {ls_clk}] -min -add_delay [get_ports {phy0_word[*] \
    phy1_word[*] phy2_word[*] phy3_word[*] phy_lane_active[*] scan_out[0] scan_out[1] \
    scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] \
    scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay 400.0000 -clock [get_clocks {ls_clk}] -max -add_delay [get_ports {phy0_word[*] \
    phy1_word[*] phy2_word[*] phy3_word[*] phy_lane_active[*]}]
set_output_delay 500.0000 -clock [get_clocks {ls_clk}] -max -add_delay [get_ports {scan_out[0] \
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] \
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set_output_delay 500.0000 -clock [get_clocks {disp_clk}] -max -add_delay [get_ports {scan_out[13] \
    scan_out[14]}]
set_output_delay 500.0000 -clock [get_clocks {reg_clk}] -max -add_delay [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------
# Asynchronous ports
# ----------------------------------------------------------------------

# The block bounds each path from these ports without clock latency and
# takes no hold check from them. The timing view's arcs on them count
# the clock insertion instead.

set_max_delay -ignore_clock_latency -from [get_ports {disp_rst_n ls_rst_n reg_rst_n}] 1000.0000
set_false_path -hold -from [get_ports {disp_rst_n ls_rst_n reg_rst_n}]

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------

# The load the block was closed with; the top's own wiring replaces it.

set_load -pin_load 4.0000 [get_ports {csr_ack packet_ready stream0_ready stream1_ready \
    stream2_ready stream3_ready csr_rdata[*] phy0_word[*] phy1_word[*] phy2_word[*] \
    phy3_word[*] phy_lane_active[*] scan_out[*]}]
