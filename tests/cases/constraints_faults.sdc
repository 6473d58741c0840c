# ======================================================================
# constraints_faults.sdc
# Functional constraints with known gaps
# ======================================================================

# The constraint check must fail on this file: the ports have no delays,
# so their paths are unconstrained, and one query finds nothing.

create_clock -name ls_clk   -period 1000 [get_ports ls_clk]
create_clock -name disp_clk -period 1250 [get_ports disp_clk]
create_clock -name reg_clk  -period 4000 [get_ports reg_clk]

# Functional mode
set_case_analysis 0 [get_ports scan_en]

set_output_delay -clock ls_clk 400 [get_ports phy_lane_enable]
