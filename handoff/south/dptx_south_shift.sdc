# ======================================================================
# dptx_south_shift.sdc
# Port constraints of dptx_south for the top, shift mode
# ======================================================================

# Written by flow/views.tcl from dptx_shift.sdc, in ps and fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0000 [get_ports {disp_clk ls_clk reg_clk}]
set_clock_uncertainty -setup 100.0000 scan_clk
set_clock_uncertainty -hold 25.0000 scan_clk

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

set_case_analysis 1 [get_ports {scan_en}]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Each clock edge stands for the mean arrival at the block's registers.
# The budgets are the top's share of the cycle at each port.

set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {csr_req \
    csr_write packet_valid stream0_valid stream1_valid stream2_valid stream3_valid \
    csr_addr[*] csr_wdata[*] packet_data[*] scan_in[*] stream0_data[*] stream1_data[*] \
    stream2_data[*] stream3_data[*]}]
set_input_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {csr_req \
    csr_write packet_valid stream0_valid stream1_valid stream2_valid stream3_valid \
    csr_addr[*] csr_wdata[*] packet_data[*] scan_in[*] stream0_data[*] stream1_data[*] \
    stream2_data[*] stream3_data[*]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {disp_rst_n \
    ls_rst_n reg_rst_n}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay [get_ports {csr_ack \
    packet_ready stream0_ready stream1_ready stream2_ready stream3_ready csr_rdata[*] \
    phy0_word[*] phy1_word[*] phy2_word[*] phy3_word[*] phy_lane_active[*] scan_out[*]}]
set_output_delay 3000.0000 -clock [get_clocks {scan_clk}] -max -add_delay [get_ports {csr_ack \
    packet_ready stream0_ready stream1_ready stream2_ready stream3_ready csr_rdata[*] \
    phy0_word[*] phy1_word[*] phy2_word[*] phy3_word[*] phy_lane_active[*] scan_out[*]}]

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
