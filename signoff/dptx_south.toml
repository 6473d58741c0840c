# ======================================================================
# dptx_south.toml
# Sign-off configuration of the derivative dptx_south
# ======================================================================

include = "signoff/dptx.limits.toml"
design  = "$design"

# The same netlist in the landscape outline of specification section 7,
# built as the flow variant south. -D stage=3_3_place_gp reads the placed
# design, and the metal-only ECO rehearsal sets variant, design and synth
# to its own.
[vars]
stage   = "6_final"
variant = "south"
design  = "design.json"
synth   = "build/flow/synth/dptx.v"

[files]
synth = "$synth"
def   = "build/flow/results/asap7/dptx/$variant/$stage.def"
gds   = "build/flow/results/asap7/dptx/$variant/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dptx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dptx_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
          "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register field reaches above bit 23, so writes ignore bits 31:24 of the write data"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement; scan_out is tied low in the RTL"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Sources by the RTL's register names; the trailing * takes in the bit
# and cell suffixes that synthesis adds to each register instance.

[[crossing]]
scheme = "reset"
from   = ["ls_rst_n", "disp_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each taken through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_fifo*.write_gray*", "u_stream_fifo*.read_gray*", "u_packet_fifo.write_gray*", "u_packet_fifo.read_gray*"]
reason = "FIFO pointers in Gray code, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_fifo*.source_reset*", "u_stream_fifo*.write_request*", "u_stream_fifo*.write_flushed*",
          "u_packet_fifo.source_reset*", "u_packet_fifo.write_request*", "u_packet_fifo.write_flushed*"]
reason = "FIFO reset handshake between the write and read sides, held until seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.cross_request*", "u_csr_regs.cross_acknowledge*", "u_csr_regs.ls_in_reset*"]
reason = "four-phase register handshake and the ls_clk side's reset state"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.cross_write*", "u_csr_port.cross_address*", "u_csr_port.pending*", "u_csr_port.rate_words*",
          "u_csr_regs.cross_read_data*"]
reason = "held access and pending configuration, stable while the synchronized request or acknowledge is up"

# ----------------------------------------------------------------------
# Ports and clocks set by the project
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The chains' ends at the ports, each timed against its chain's clock in
# functional mode
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The tester's window in shift mode, for the scan ports and the held
# functional ports alike
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
uncertainty_ns = [0.025, 0.1]

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The spare cells follow specification 5.5 at the derivative's own sites
# (flow/spare_sites_south.txt); no [[allow]] entry names them.

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# handoff/south holds the release's views, named dptx_south; make views
# and make handoff with FLOW_VARIANT=south write them again from the
# routed block into build/handoff_south (flow/views.mk).

[[rebuilt]]
committed = "handoff/south/dptx_south.lef"
built     = "build/handoff_south/dptx_south.lef"

[[rebuilt]]
committed = "handoff/south/dptx_south.v"
built     = "build/handoff_south/dptx_south.v"

[[rebuilt]]
committed = "handoff/south/dptx_south_ss_func.lib"
built     = "build/handoff_south/dptx_south_ss_func.lib"

[[rebuilt]]
committed = "handoff/south/dptx_south_tt_func.lib"
built     = "build/handoff_south/dptx_south_tt_func.lib"

[[rebuilt]]
committed = "handoff/south/dptx_south_ff_func.lib"
built     = "build/handoff_south/dptx_south_ff_func.lib"

[[rebuilt]]
committed = "handoff/south/dptx_south_ss_shift.lib"
built     = "build/handoff_south/dptx_south_ss_shift.lib"

[[rebuilt]]
committed = "handoff/south/dptx_south_tt_shift.lib"
built     = "build/handoff_south/dptx_south_tt_shift.lib"

[[rebuilt]]
committed = "handoff/south/dptx_south_ff_shift.lib"
built     = "build/handoff_south/dptx_south_ff_shift.lib"

[[rebuilt]]
committed = "handoff/south/dptx_south_func.sdc"
built     = "build/handoff_south/dptx_south_func.sdc"

[[rebuilt]]
committed = "handoff/south/dptx_south_shift.sdc"
built     = "build/handoff_south/dptx_south_shift.sdc"

[[rebuilt]]
committed = "handoff/south/clock_report_slow.rpt"
built     = "build/handoff_south/clock_report_slow.rpt"

[[rebuilt]]
committed = "handoff/south/clock_report_fast.rpt"
built     = "build/handoff_south/clock_report_fast.rpt"

[[rebuilt]]
committed = "handoff/south/dptx_south.gds.gz"
built     = "build/handoff_south/dptx_south.gds.gz"

# ----------------------------------------------------------------------
# The project's checks that guard the hand-off
# ----------------------------------------------------------------------

# Each is planted in a copy of the project and its build, and the check
# must fail on it: the pin check against the released list, the
# abstract comparison and the views' port comparison.

[[fault]]
name    = "released_pin_list_one_pin_moved"
build   = "awk -f tests/cases/pins_faults.awk doc/pins_south.txt > build/pins_moved.txt && mv build/pins_moved.txt doc/pins_south.txt"
command = "make check-pins FLOW_VARIANT=south PIN_DEF=build/flow/results/asap7/dptx/south/6_final.def"
says    = "FAIL pins"
needs   = ["build/flow/results/asap7/dptx/south/6_final.def"]

[[fault]]
name    = "abstract_pin_moved_and_band_opened"
build   = "awk -f tests/cases/lef_faults.awk build/views_south/dptx_south.lef > build/lef_faulty.lef && mv build/lef_faulty.lef build/views_south/dptx_south.lef"
command = "make compare-lef FLOW_VARIANT=south LEF_REFERENCE=handoff/south/dptx_south.lef"
says    = "FAIL"
needs   = ["build/views_south/dptx_south.lef"]

[[fault]]
name    = "timing_view_four_arcs_shifted"
build   = "tclsh tests/cases/views_faults.tcl build/views_south/dptx_south_ss_func.lib build/views_south/faulty.lib && mv build/views_south/faulty.lib build/views_south/dptx_south_ss_func.lib"
command = "make views-compare FLOW_VARIANT=south"
says    = "FAIL ss func"
needs   = ["build/flow/results/asap7/dptx/south/6_final.odb", "build/views_south/dptx_south_ss.spef", "build/views_south/dptx_south_ff.spef",
           "build/views_south/dptx_south_ss_func.lib", "build/views_south/dptx_south_ff_func.lib", "build/views_south/dptx_south.v"]

# The macro clock gates must pass every access: with one write dropped
# from the stream FIFOs' write gate, the bench must fail.

[[fault]]
name  = "macro_write_gate_drops_one_write"
patch = "tests/cases/macro_write_gate_fault.patch"
fails = "bench"

# The bench's word order, flush bound, FIFO depth and spread checks
# (specification, sections 3.4 and 4.5). Three faults feed the order check
# a wrong view of the words that the link carries just after a disp_rst_n
# fall, and one shortens the bench's ls_rst_n bound by a cycle; the others
# plant a defect in the RTL, five of them across a flush.

[[fault]]
name  = "flush_window_word_twice"
patch = "tests/cases/flush_window_word_twice_fault.patch"
fails = "bench:run/test=disp_reset"

[[fault]]
name  = "flush_window_word_corrupted"
patch = "tests/cases/flush_window_word_corrupted_fault.patch"
fails = "bench:run/test=disp_reset"

[[fault]]
name  = "flush_window_words_swapped"
patch = "tests/cases/flush_window_words_swapped_fault.patch"
fails = "bench:run/test=disp_reset"

[[fault]]
name  = "flush_bound_one_cycle_short"
patch = "tests/cases/flush_bound_one_cycle_short_fault.patch"
fails = "bench:run/test=ls_reset"

[[fault]]
name  = "ready_falls_one_cycle_late"
patch = "tests/cases/ready_falls_one_cycle_late_fault.patch"
fails = "bench:run/test=registers"

[[fault]]
name  = "stream1_fifo_one_word_shallower"
patch = "tests/cases/stream1_fifo_shallow_fault.patch"
fails = "bench:run/test=fifo"

[[fault]]
name  = "flush_rtl_word_twice"
patch = "tests/cases/flush_rtl_word_twice_fault.patch"
fails = "bench:run/test=disp_reset"

[[fault]]
name  = "flush_rtl_word_corrupted"
patch = "tests/cases/flush_rtl_word_corrupted_fault.patch"
fails = "bench:run/test=disp_reset"

[[fault]]
name  = "flush_rtl_words_swapped"
patch = "tests/cases/flush_rtl_words_swapped_fault.patch"
fails = "bench:run/test=lanes"

[[fault]]
name  = "flush_rtl_bit_inverted"
patch = "tests/cases/flush_rtl_bit_inverted_fault.patch"
fails = "bench:run/test=disp_reset"

[[fault]]
name  = "flush_rtl_groups_transposed"
patch = "tests/cases/flush_rtl_groups_transposed_fault.patch"
fails = "bench:run/test=disp_reset"

[[fault]]
name  = "disp_flush_request_one_cycle_late"
patch = "tests/cases/bound_disp_request_one_cycle_late_fault.patch"
fails = "bench:run/test=disp_reset"

[[fault]]
name  = "ls_flush_phy_clear_one_cycle_late"
patch = "tests/cases/bound_ls_phy_clear_one_cycle_late_fault.patch"
fails = "bench:run/test=ls_reset"

[[fault]]
name  = "packet_fifo_one_word_shallower"
patch = "tests/cases/spread_packet_fifo_shallow_fault.patch"
fails = "bench:run/test=packets"

[[fault]]
name  = "read_pointer_seen_one_edge_late"
patch = "tests/cases/spread_read_pointer_one_edge_late_fault.patch"
fails = "bench:run/test=fifo"
