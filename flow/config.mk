# ======================================================================
# config.mk
# Flow settings for dptx on asap7
# ======================================================================

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = dptx
export DESIGN_NICKNAME  = dptx
export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE         = $(PROJECT_DIR)/constraints/dptx_func.sdc

# scan_en is held at 0 through placement; the stage after the clock tree
# sets it free, so that the stitched shift paths join hold repair.
export SCAN_EN_FREE    ?= 0

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# Synthesis and repair mix LVT and RVT; the first gives the taps, ties and
# clock buffers. SLVT is left out, which keeps its share under the
# specification's 25% until repair needs it.
export ASAP7_USE_VT     = LVT RVT
export CORNER           = WC
export CORNERS          = slow fast

MACRO_NAMES             = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline frozen with the RTL at 48% starting utilization and a height
# 1.5 times the width; the specification derives it
export TARGET_UTILIZATION  = 48
export TARGET_ASPECT_RATIO = 1.5
export DIE_AREA            = 0 0 103.140 152.550
export CORE_AREA           = 2.160 2.160 100.980 150.390
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pin_placement.tcl
export PIN_LIST            = $(PROJECT_DIR)/doc/pins.txt
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl

# Plan geometry shared by the macro, band and tap scripts
export PLAN_TCL            = $(PROJECT_DIR)/flow/plan.tcl
export WEST_STRIP_WIDTH    = 18
export MACRO_CHANNEL_WIDTH = 18.36

# Two row halos between the east column and the packet macro, with no
# row between them
export PACKET_MACRO_GAP    = 4

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_placement.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export PRE_PDN_TCL         = $(PROJECT_DIR)/flow/m7_bands.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/post_pdn.tcl

# Spare cell clusters, FIXED before global placement at the sites that
# scripts/spare_plan.py derived from release 1.2's placed logic
export SPARE_SITES         = $(PROJECT_DIR)/flow/spare_sites.txt

# ----------------------------------------------------------------------
# Derivative dptx_south
# ----------------------------------------------------------------------

# The landscape outline of specification section 7 for the variant south
# and the variants built from it, such as its metal-only ECO
ifneq ($(filter south%,$(FLOW_VARIANT)),)
export FLOORPLAN_STYLE     = north_south
export TARGET_ASPECT_RATIO = 0.6667
export DIE_AREA            = 0 0 152.550 103.140
export CORE_AREA           = 2.160 2.160 150.390 100.980
export PIN_LIST            = $(PROJECT_DIR)/doc/pins_south.txt
export NORTH_STRIP_HEIGHT  = 18
export MACRO_PHASE_R0      = 1.566
export MACRO_PHASE_MY      = 0.756
export SPARE_SITES         = $(PROJECT_DIR)/flow/spare_sites_south.txt
endif

# Buffers from synthesis go before the core is sized, as the placer
# would take them out anyway.
export REMOVE_ABC_BUFFERS  = 1

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_STITCH_TCL        = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_CHECKS_TCL       = $(PROJECT_DIR)/flow/place_checks.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/post_global_place.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The trunk script builds the ls_clk trunk, places the regional gates and
# names the nets that the tree builder takes; the builder's own options
# follow. Inferred gates are cloned so that none drives registers over a
# span (half perimeter, um) wider than CLOCK_GATE_CLUSTER_SPAN, and each
# drives its registers without a tree. The stock step does not repair the
# tree: the hook after it matches the disp_clk and reg_clk trees to
# ls_clk, reads the constraints again on the built tree and repairs both
# corners. The ls_clk branches are balanced after global routing.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CLOCK_GATE_CLUSTER_SPAN = 30
export CLOCK_TREE_BUFFERS     = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_TREE_ARGS        = -apply_ndr none -max_skew 30 -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                                -buf_list {$(CLOCK_TREE_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export CLOCK_BALANCE_TCL      = $(PROJECT_DIR)/flow/clock_balance.tcl
export FLOW_SDC_FILE          = $(PROJECT_DIR)/constraints/dptx_func.sdc
export SHIFT_SDC_FILE         = $(PROJECT_DIR)/constraints/dptx_shift.sdc

# Every ls_clk sink is brought within this window (ps at the slow corner,
# on global routes) below the latest. Extraction spreads the sinks wider
# than the global routes do, and the 80 ps limit must hold that too.
export CLOCK_BALANCE_WINDOW   = 35

# Hold margins on the estimates before routing. The repair on the routed,
# extracted block takes what routing and extraction move in both modes,
# so the earlier repairs aim only at the uncertainties themselves; larger
# margins here had padded thousands of paths that met hold after routing.
export HOLD_SLACK_MARGIN      = 5
export SHIFT_HOLD_MARGIN     ?= 0

# Shift-mode hold margin of the repair on the routed, extracted block
export ECO_HOLD_MARGIN        = 5

# A hold pad leaves the routed block only where its path keeps this much
# beyond the margin without it, which covers the rerouting of its nets.
export ECO_RECOVER_GUARD     ?= 5
export ECO_RECOVER_ROUNDS    ?= 4
export ECO_REPAIR_SETUP_GUARD ?= 30

# Setup repair keeps 20 ps in hand (ps, like the SDC). Aiming at 0 ps,
# the repairs of release 1.1 gave the LVT cells of its worst path away to
# RVT, for 77 ps of its slack (record setup-path).
export SETUP_SLACK_MARGIN    ?= 20

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/post_global_route.tcl
export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_report_pre.tcl
