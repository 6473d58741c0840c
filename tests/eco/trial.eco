# ======================================================================
# trial.eco
# Gate-level form of tests/eco/trial.patch, for flow/eco_metal.tcl
# ======================================================================
#
# Written from the RTL change, not computed: no tool here derives a
# functional patch. The equivalence of the changed layout with the
# changed RTL's netlist is what proves it.
#
# Each lane's framer gets a register header_sent, set by a valid block
# start and cleared by the data path reset, and framed_header is marked
# only once it is set. With h the old next state of framed_header
# (c_valid & block_start & ~reset), S = header_sent and R = reset:
#
#   S'            = ~R & (h | S)  = NOR2(R, AOI22(h, h, S, S))
#   framed_header' = h & S        = AO32(h, S, S, 0, 0)
#
# Lines: NAME KIND PIN=REF ... [register=RTL_NAME] [drives=REGISTER/PIN]
#   KIND  the spare's kind: dff inv buf nand2 nor2 aoi22 ao32 xor2
#   REF   d:REG, qn:REG, clk:REG  the net at that pin of the one register
#                                 matching the glob REG
#         reset:REG               the input of the gate driving REG's D pin
#                                 that carries the reset below, high
#         out:NAME                the output of another line's spare
#         low                     stays on the cluster's tie cell
#   register=  the changed RTL's name of the register a spare flop becomes
#   drives=    the register pin moved from its net to this spare's output
# Pins not named stay tied low.

reset u_advance_control.datapath_reset$*

sent0 dff   D=out:next0 CLK=clk:u_lane_framer0.framed_header$* register=u_lane_framer0.header_sent
s0    inv   A=out:sent0
n0    aoi22 A1=d:u_lane_framer0.framed_header$* A2=d:u_lane_framer0.framed_header$* B1=out:s0 B2=out:s0
next0 nor2  A=reset:u_lane_framer0.framed_valid$* B=out:n0
h0    ao32  A1=d:u_lane_framer0.framed_header$* A2=out:s0 A3=out:s0 B1=low B2=low drives=u_lane_framer0.framed_header$*/D

sent1 dff   D=out:next1 CLK=clk:u_lane_framer1.framed_header$* register=u_lane_framer1.header_sent
s1    inv   A=out:sent1
n1    aoi22 A1=d:u_lane_framer1.framed_header$* A2=d:u_lane_framer1.framed_header$* B1=out:s1 B2=out:s1
next1 nor2  A=reset:u_lane_framer1.framed_valid$* B=out:n1
h1    ao32  A1=d:u_lane_framer1.framed_header$* A2=out:s1 A3=out:s1 B1=low B2=low drives=u_lane_framer1.framed_header$*/D

sent2 dff   D=out:next2 CLK=clk:u_lane_framer2.framed_header$* register=u_lane_framer2.header_sent
s2    inv   A=out:sent2
n2    aoi22 A1=d:u_lane_framer2.framed_header$* A2=d:u_lane_framer2.framed_header$* B1=out:s2 B2=out:s2
next2 nor2  A=reset:u_lane_framer2.framed_valid$* B=out:n2
h2    ao32  A1=d:u_lane_framer2.framed_header$* A2=out:s2 A3=out:s2 B1=low B2=low drives=u_lane_framer2.framed_header$*/D

sent3 dff   D=out:next3 CLK=clk:u_lane_framer3.framed_header$* register=u_lane_framer3.header_sent
s3    inv   A=out:sent3
n3    aoi22 A1=d:u_lane_framer3.framed_header$* A2=d:u_lane_framer3.framed_header$* B1=out:s3 B2=out:s3
next3 nor2  A=reset:u_lane_framer3.framed_valid$* B=out:n3
h3    ao32  A1=d:u_lane_framer3.framed_header$* A2=out:s3 A3=out:s3 B1=low B2=low drives=u_lane_framer3.framed_header$*/D
