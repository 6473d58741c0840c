# ======================================================================
# Makefile
# Synthesis, placement and flow checks of dptx
# ======================================================================

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR     := $(PROJECT_DIR)/build/flow
DESIGN_NAME  := dptx
FLOW_VARIANT ?= base
NUM_CORES    ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= python3

# Sources in the order of the design description
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
SDC_FUNC     := $(PROJECT_DIR)/constraints/dptx_func.sdc

.DEFAULT_GOAL := ci-flow

include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/tools/proof.mk

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. The weak xp cells stay barred except the HB delay cells, which pad
# a hold path with a third of the buffers that BUFx2 needs. Scan flops
# stay usable for sizing after the swap, and ICGx1 is barred because it
# adds up to 150 ps of clock insertion.
FLOW_WEAK_CELLS := A*xp*_ASAP7* O*xp*_ASAP7* INV*xp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7* MAJ*xp*_ASAP7* HAxp*_ASAP7*
FLOW_DONT_USE   := *x1p*_ASAP7* $(FLOW_WEAK_CELLS) DFFHQx4_* DFFLQx4_* ICGx1_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
         PROJECT_DIR=$(PROJECT_DIR) \
         WORK_HOME=$(FLOW_DIR) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(NUM_CORES) \
         OPENROAD_EXE=$(OPENROAD_EXE) \
         SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
         DONT_USE_CELLS="$(FLOW_DONT_USE)"

RESULTS_DIR := $(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
LOG_DIR     := $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
REPORTS_DIR := $(FLOW_DIR)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
PLACED_DEF  := $(RESULTS_DIR)/3_3_place_gp.def
CHECK_DIR   := $(FLOW_DIR)/checks/$(FLOW_VARIANT)

# The derivative of specification section 7 is the flow variant south
# and the variants built from it
ifneq ($(filter south%,$(FLOW_VARIANT)),)
SIGNOFF_NAME := dptx_south
CENSUS_OUT   ?= $(FLOW_DIR)/checks/$(FLOW_VARIANT)
else
SIGNOFF_NAME := dptx
endif
CENSUS_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/$(SIGNOFF_NAME)

flow_setting = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

# Each setting is asked for once, when first used
cached_setting = $(eval $(1) := $(2))$($(1))
SLOW_LIB_FILES = $(call cached_setting,SLOW_LIB_FILES,$(call flow_setting,SLOW_LIB_FILES))
FLOW_LEFS      = $(call cached_setting,FLOW_LEFS,$(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS,$(call flow_setting,$(name))))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: clock-report-faults spare-reach spare-reach-faults check-pins check-pins-faults compare-lef compare-lef-faults synth place cts grt route eco final layout-image clock-report cell-report check-layout signoff flow-all check-constraints check-constraints-func check-constraints-shift check-floorplan check-floorplan-faults check-constraints-faults check-place-faults early equiv ci-flow clean-flow

synth: $(SYNTH_NETLIST)
	@grep " cells$$" $(SYNTH_DIR)/cell_usage.rpt

# Each run starts again from the netlist. The -o options stop the
# platform flow from synthesizing again.
place: $(SYNTH_NETLIST)
	rm -rf $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(FLOW_DIR)/objects/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc \
	  $(RESULTS_DIR)/3_3_place_gp.odb > $(FLOW_DIR)/place_$(FLOW_VARIANT).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/place_$(FLOW_VARIANT).log; exit 1; }
	grep -h "^CHECK" $(LOG_DIR)/3_3_place_gp.log
	$(MAKE) --no-print-directory -j2 check-constraints

# Later stages start again from the database of the stage before, which
# each ORFS stage writes; a stage's own outputs and all that follow are
# removed first.
ORFS_TARGET = $(ORFS) -o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc
restart = cd $(RESULTS_DIR) && rm -f $(foreach stage,$(1),$(stage)*)
stage_def = env STAGE_DB=$(RESULTS_DIR)/$(1).odb STAGE_DEF=$(RESULTS_DIR)/$(1).def \
	      $(OPENROAD_EXE) -exit $(PROJECT_DIR)/scripts/write_stage_def.tcl > $(FLOW_DIR)/def_$(1).log 2>&1

cts:
	$(call restart,3_4 3_5 3_6 3_place 4_ 5_ 6_)
	$(ORFS_TARGET) $(RESULTS_DIR)/4_cts.odb > $(FLOW_DIR)/cts_$(FLOW_VARIANT).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/cts_$(FLOW_VARIANT).log; exit 1; }
	$(call stage_def,4_cts)
	grep -h -E "^Clock (trunk|balance):" $(LOG_DIR)/4_1_cts.log

grt:
	$(call restart,5_ 6_)
	$(ORFS_TARGET) $(RESULTS_DIR)/5_1_grt.odb > $(FLOW_DIR)/grt_$(FLOW_VARIANT).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/grt_$(FLOW_VARIANT).log; exit 1; }
	$(call stage_def,5_1_grt)
	grep -h -E "overflow|GRT-0096|worst slack|tns" $(LOG_DIR)/5_1_grt.log | tail -12

route:
	$(call restart,5_2 5_3 5_4 5_route 6_)
	$(ORFS_TARGET) $(RESULTS_DIR)/5_2_route.odb > $(FLOW_DIR)/route_$(FLOW_VARIANT).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/route_$(FLOW_VARIANT).log; exit 1; }
	grep -h -E "violations|DRT-0199" $(LOG_DIR)/5_2_route.log | tail -5

# Hold repair on the routed database. The routed database is kept as
# 5_2_route_pre_eco.odb, and each run starts again from it.
# ECO_REPAIR_LIST names repair buffers to take out first, for trials: a
# file such as the repair-need measurement writes, or "slack" to take
# those whose output keeps its setup and hold margins without them.
ECO_REPAIR_LIST ?=
eco:
	$(call restart,5_3 5_4 5_route 6_)
	cd $(RESULTS_DIR) && { [ -f 5_2_route_pre_eco.odb ] || cp 5_2_route.odb 5_2_route_pre_eco.odb; } && rm -f 5_2_route.odb
	$(ORFS_TARGET) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_2_route_pre_eco.odb ECO_OUTPUT=$(RESULTS_DIR)/5_2_route.odb \
	  ECO_REPAIR_LIST=$(if $(filter-out slack,$(ECO_REPAIR_LIST)),$(abspath $(ECO_REPAIR_LIST)),$(ECO_REPAIR_LIST)) \
	  > $(FLOW_DIR)/eco_$(FLOW_VARIANT).log 2>&1
	test -f $(RESULTS_DIR)/5_2_route.odb || { tail -30 $(FLOW_DIR)/eco_$(FLOW_VARIANT).log; exit 1; }
	grep -h -E "^ECO" $(LOG_DIR)/5_4_eco.log

final:
	$(call restart,5_3 5_route 6_)
	$(ORFS_TARGET) $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.def > $(FLOW_DIR)/final_$(FLOW_VARIANT).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/final_$(FLOW_VARIANT).log; exit 1; }
	$(MAKE) --no-print-directory layout-image
	$(MAKE) --no-print-directory placement-image

flow-all: synth place cts grt route eco final

# Picture of the final layout, for the design description
VARIANT_SUFFIX := $(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
LAYOUT_IMAGE := $(FLOW_DIR)/layout$(VARIANT_SUFFIX).png
layout-image:
	env LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$(LAYOUT_IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(PROJECT_DIR)/scripts/layout_image.tcl > $(FLOW_DIR)/layout_image$(VARIANT_SUFFIX).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/layout_image$(VARIANT_SUFFIX).log; exit 1; }
	@echo "layout picture: $(LAYOUT_IMAGE)"

# The small picture at the head of the README
readme-image:
	env LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$(PROJECT_DIR)/doc/layout$(VARIANT_SUFFIX).png \
	    IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash $(PROJECT_DIR)/scripts/layout_image.tcl > $(FLOW_DIR)/readme_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/readme_image.log; exit 1; }

# Placement coloured by unit, with the macros, the M7 band and the ls_clk
# trunk. The final stage drops the band's blockage, so the band is taken
# from the floorplan DEF.
.PHONY: placement-image readme-placement-image
PLACEMENT_IMAGE := $(FLOW_DIR)/placement$(VARIANT_SUFFIX).png
placement_picture = rm -f $(1); \
	env LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(RESULTS_DIR)/6_final.def \
	    BAND_DEF=$(RESULTS_DIR)/2_4_floorplan_pdn.def IMAGE_FILE=$(1) $(3) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_settings $(PROJECT_DIR)/scripts/placement_image.tcl > $(2) 2>&1 \
	  && test -s $(1) || { tail -20 $(2); echo "no picture at $(1)"; exit 1; }

placement-image:
	$(call placement_picture,$(PLACEMENT_IMAGE),$(FLOW_DIR)/placement_image$(VARIANT_SUFFIX).log)
	@echo "placement picture: $(PLACEMENT_IMAGE)"

readme-placement-image:
	$(call placement_picture,$(PROJECT_DIR)/doc/placement$(VARIANT_SUFFIX).png,$(FLOW_DIR)/readme_placement_image.log,IMAGE_RESOLUTION=0.3)

# Global-route congestion map of a stage by direction, with the vertical
# usage by column
.PHONY: congestion-map
CONGESTION_STAGE ?= 5_1_grt
CONGESTION_RESOLUTION ?= 0.25
congestion-map:
	mkdir -p $(CHECK_DIR)
	env LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(RESULTS_DIR)/$(CONGESTION_STAGE).def \
	    MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	    OUT_PREFIX=$(CHECK_DIR)/congestion_$(CONGESTION_STAGE) IMAGE_RESOLUTION=$(CONGESTION_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_settings $(PROJECT_DIR)/scripts/congestion_map.tcl \
	  > $(CHECK_DIR)/congestion_$(CONGESTION_STAGE).log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/congestion_$(CONGESTION_STAGE).log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/congestion_profile.py $(CHECK_DIR)/congestion_$(CONGESTION_STAGE) \
	  | tee $(CHECK_DIR)/congestion_$(CONGESTION_STAGE).rpt

# Static drop map of each supply net on the final layout, with the power
# table of the last sign-off run and the specification's 5 mW for each
# macro. PDN_TRIAL names a trial grid, which replaces the routed one in
# memory only.
.PHONY: ir-map ir-map-faults readme-ir-image cell-report-faults
IR_POWER_FILE ?= $(CENSUS_SIGNOFF)/power/instances.tsv
IR_MACRO_MW   ?= 5
IR_NAME       ?= final
PDN_TRIAL     ?=
IR_RESOLUTION ?= 0.12
ir-map:
	mkdir -p $(CHECK_DIR)
	test -s $(IR_POWER_FILE) || { echo "FAIL no power table at $(IR_POWER_FILE)"; exit 1; }
	status=0; \
	for net in VDD VSS; do \
	  stem=$(CHECK_DIR)/ir_$(IR_NAME)_$$net; \
	  env LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(RESULTS_DIR)/6_final.def BAND_DEF=$(RESULTS_DIR)/2_4_floorplan_pdn.def \
	      PDN_SCRIPT="$(PDN_TRIAL)" NET=$$net MACRO_MW=$(IR_MACRO_MW) POWER_FILE=$(IR_POWER_FILE) \
	      OUT_PREFIX=$$stem REPORT_FILE=$$stem.rpt IMAGE_FILE=$$stem.png IMAGE_RESOLUTION=$(IR_RESOLUTION) \
	      QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_settings -threads 4 $(PROJECT_DIR)/scripts/ir_map.tcl > $$stem.log 2>&1 \
	    || { status=1; tail -5 $$stem.log; }; \
	  cat $$stem.rpt 2>/dev/null; \
	done; exit $$status

# The drop map must fail on a power table with a row for an instance
# that the layout does not have
ir-map-faults:
	mkdir -p $(CHECK_DIR)/faults
	awk -f $(PROJECT_DIR)/tests/cases/ir_map_faults.awk $(IR_POWER_FILE) > $(CHECK_DIR)/faults/instances.tsv
	if $(MAKE) --no-print-directory ir-map IR_POWER_FILE=$(CHECK_DIR)/faults/instances.tsv IR_NAME=fault \
	     > $(CHECK_DIR)/faults/ir_map.log 2>&1; then \
	  echo "the drop map passed a power table of another layout"; exit 1; fi
	grep -h "FLW-0973" $(CHECK_DIR)/ir_fault_VDD.log
	@echo "the drop map failed on the stray power row"

# The drop map of VDD at README size
readme-ir-image:
	$(MAKE) --no-print-directory ir-map IR_NAME=readme IR_RESOLUTION=0.3
	cp $(CHECK_DIR)/ir_readme_VDD.png $(PROJECT_DIR)/doc/ir_drop$(VARIANT_SUFFIX).png

# The project's own clock report at both corners, on the final layout
# unless STAGE_DEF names another
STAGE_DEF ?= $(RESULTS_DIR)/6_final.def
FAST_LIB_FILES = $(call cached_setting,FAST_LIB_FILES,$(call flow_setting,FAST_LIB_FILES))
clock-report:
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in slow fast; do \
	  libs="$(SLOW_LIB_FILES)"; [ $$corner = fast ] && libs="$(FAST_LIB_FILES)"; \
	  env LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$$libs" CORNER=$$corner DEF_FILE=$(STAGE_DEF) \
	      SDC_FILE=$(SDC_FUNC) RCX_RULES=$(call flow_setting,RCX_RULES) \
	      REPORT_FILE=$(CHECK_DIR)/clock_report_$$corner.rpt \
	    openroad -exit -no_splash $(PROJECT_DIR)/scripts/clock_report.tcl > $(CHECK_DIR)/clock_report_$$corner.log 2>&1 \
	    || status=1; \
	  cat $(CHECK_DIR)/clock_report_$$corner.rpt 2>/dev/null || tail -5 $(CHECK_DIR)/clock_report_$$corner.log; \
	done; exit $$status

# The clock report must fail on the final layout with the macros' read
# clock pins cut off
clock-report-faults:
	mkdir -p $(CHECK_DIR)/faults
	awk -f $(PROJECT_DIR)/tests/cases/clock_report_faults.awk $(STAGE_DEF) > $(CHECK_DIR)/faults/clock_report.def
	if env LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$(SLOW_LIB_FILES)" CORNER=slow DEF_FILE=$(CHECK_DIR)/faults/clock_report.def \
	     SDC_FILE=$(SDC_FUNC) REPORT_FILE=$(CHECK_DIR)/faults/clock_report_slow.rpt \
	     openroad -exit -no_splash $(PROJECT_DIR)/scripts/clock_report.tcl > $(CHECK_DIR)/faults/clock_report.log 2>&1; then \
	  echo "the clock report passed a layout without macro read clocks"; exit 1; fi
	grep -h "^FAIL macro_pins_ls_clk" $(CHECK_DIR)/faults/clock_report_slow.rpt
	@echo "the clock report failed on the layout without macro read clocks"

# The cell report must fail on a layout with a tie cell that drives
# nothing
cell-report-faults:
	mkdir -p $(CHECK_DIR)/faults
	awk -f $(PROJECT_DIR)/tests/cases/cell_report_faults.awk $(RESULTS_DIR)/6_final.def > $(CHECK_DIR)/faults/cell_report.def
	if python3 $(PROJECT_DIR)/scripts/cell_classes.py $(CHECK_DIR)/faults/cell_report.def > $(CHECK_DIR)/faults/cell_report.log 2>&1; then \
	  echo "the cell report passed a layout with a tie cell that drives nothing"; exit 1; fi
	grep -h "^FAIL .* tie cells traced" $(CHECK_DIR)/faults/cell_report.log
	@echo "the cell report failed on the stray tie cell"

# Placed instances of the final layout by class
cell-report:
	mkdir -p $(CHECK_DIR)
	python3 $(PROJECT_DIR)/scripts/cell_classes.py $(RESULTS_DIR)/6_final.def > $(CHECK_DIR)/cell_classes.rpt
	cat $(CHECK_DIR)/cell_classes.rpt

# Utilization, SLVT share, taps and scan chains on the final layout
check-layout:
	mkdir -p $(CHECK_DIR)
	$(FLOORPLAN_CHECK) ROUTED_LAYOUT=1 DEF_FILE=$(RESULTS_DIR)/6_final.def $(FLOORPLAN_SCRIPT) > $(CHECK_DIR)/layout.log 2>&1; \
	  status=$$?; grep -h -E "^(PASS|FAIL|NOTE)" $(CHECK_DIR)/layout.log; exit $$status

# From a clean checkout to GDS, then sign-off and the project's checks,
# for the base block and the derivative side by side from one netlist.
# Every step runs, and any failure fails the target. Each block's run
# renews its rows of runs/signoff.csv, the record of its figures; the two
# sign-off runs take turns, so that neither writes the record over the
# other's.
SIGNOFF_BLOCKS := base south
signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory $(CELL_STAMP)
	mkdir -p $(FLOW_DIR)
	status=0; \
	$(MAKE) --no-print-directory -j2 $(addprefix signoff-,$(SIGNOFF_BLOCKS)) || status=1; \
	for block in $(SIGNOFF_BLOCKS); do \
	  echo "==== $$block"; cat $(FLOW_DIR)/signoff_$$block.log; \
	done; \
	exit $$status

# The platform flow's stages are not safe to run in parallel, so each
# block's own steps run one at a time
$(addprefix signoff-,$(SIGNOFF_BLOCKS)): signoff-%:
	$(MAKE) --no-print-directory -j1 FLOW_VARIANT=$* signoff-block > $(FLOW_DIR)/signoff_$*.log 2>&1 \
	  || { echo "signoff-$*: failed, see $(FLOW_DIR)/signoff_$*.log"; exit 1; }

signoff-block:
	$(MAKE) --no-print-directory place cts grt route eco final
	status=0; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) views || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) handoff || status=1; \
	cd $(PROJECT_DIR) && flock $(FLOW_DIR)/signoff.lock signoff run signoff/$(SIGNOFF_NAME).toml --record || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) clock-report || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-floorplan || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-floorplan-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-layout || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-pins PIN_DEF=$(RESULTS_DIR)/6_final.def || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-pins-faults PIN_DEF=$(RESULTS_DIR)/6_final.def || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) four-state || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) four-state-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) scan-shift || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) scan-shift-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) clock-report-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) cell-report || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) cell-report-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) ir-map || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) ir-map-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) check-views-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) macro-proof || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) spare-reach || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) spare-reach-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) compare-lef-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) census || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) census-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) power-breakdown || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) power-breakdown-faults || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) hold-floor || status=1; \
	$(MAKE) --no-print-directory -C $(PROJECT_DIR) hold-floor-faults || status=1; \
	exit $$status

# Both modes' constraints on the placed design, in fresh sessions
check-constraints: check-constraints-func check-constraints-shift

define check_mode
check-constraints-$(1):
	mkdir -p $$(CHECK_DIR)
	env DESIGN_NAME=$$(DESIGN_NAME) LEF_FILES="$$(FLOW_LEFS)" LIB_FILES="$$(SLOW_LIB_FILES)" \
	    REPORT_FILE=$$(CHECK_DIR)/check_setup_$(1).rpt DEF_FILE=$$(PLACED_DEF) \
	    SDC_FILE=$$(PROJECT_DIR)/constraints/dptx_$(1).sdc MODE=$(1) \
	  openroad -exit -no_splash $$(PROJECT_DIR)/scripts/check_constraints.tcl \
	  > $$(CHECK_DIR)/constraints_$(1).log 2>&1; \
	  status=$$$$?; grep -h "^CHECK" $$(CHECK_DIR)/constraints_$(1).log; exit $$$$status
endef
$(foreach mode,func shift,$(eval $(call check_mode,$(mode))))

FLOORPLAN_CHECK = env DESIGN_NAME=$(DESIGN_NAME) LEF_FILES="$(FLOW_LEFS)" \
	    MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	    TARGET_UTILIZATION=$(call flow_setting,TARGET_UTILIZATION) \
	    TARGET_ASPECT_RATIO=$(call flow_setting,TARGET_ASPECT_RATIO) \
	    WEST_STRIP_WIDTH=$(call flow_setting,WEST_STRIP_WIDTH) \
	    MACRO_ROWS_HALO_X=$(call flow_setting,MACRO_ROWS_HALO_X) \
	    $(foreach name,FLOORPLAN_STYLE NORTH_STRIP_HEIGHT MACRO_CHANNEL_WIDTH PACKET_MACRO_GAP,$(name)=$(call flow_setting,$(name))) \
	    STARTING_DEF=$(RESULTS_DIR)/2_4_floorplan_pdn.def
FLOORPLAN_SCRIPT = openroad -exit -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl

check-floorplan:
	mkdir -p $(CHECK_DIR)
	$(FLOORPLAN_CHECK) DEF_FILE=$(PLACED_DEF) $(FLOORPLAN_SCRIPT) > $(CHECK_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep -h -E "^(PASS|FAIL|NOTE)" $(CHECK_DIR)/floorplan.log; exit $$status

# The check must fail on a placed design with known faults: it passes
# only if every fault in the case is reported. Its M7 band item must also
# fail on release 1.8's bands and on bands one track short.
FAULT_CASE := $(PROJECT_DIR)/tests/cases/floorplan_faults
BAND_CASE  := $(PROJECT_DIR)/tests/cases/m7_band_faults.tcl
check-floorplan-faults:
	mkdir -p $(CHECK_DIR)
	env LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(PLACED_DEF) FAULTY_DEF=$(CHECK_DIR)/faulty.def \
	    FLOORPLAN_STYLE=$(call flow_setting,FLOORPLAN_STYLE) \
	  openroad -exit -no_splash $(FAULT_CASE).tcl > $(CHECK_DIR)/faulty_write.log 2>&1
	if $(FLOORPLAN_CHECK) DEF_FILE=$(CHECK_DIR)/faulty.def $(FLOORPLAN_SCRIPT) > $(CHECK_DIR)/faulty.log 2>&1; then \
	  echo "check_floorplan passed a faulty floorplan"; exit 1; fi
	grep -h "^FAIL" $(CHECK_DIR)/faulty.log
	for item in $$(grep -v "^#" $(FAULT_CASE).expected); do \
	  grep -q "^FAIL $$item" $(CHECK_DIR)/faulty.log \
	    || { echo "fault not reported: $$item"; exit 1; }; \
	done
	@echo "check_floorplan reported every fault of the case"
	rm -rf $(CHECK_DIR)/band_faults
	mkdir -p $(CHECK_DIR)/band_faults
	env LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(PLACED_DEF) FAULT_DIR=$(CHECK_DIR)/band_faults \
	    FLOORPLAN_STYLE=$(call flow_setting,FLOORPLAN_STYLE) \
	  openroad -exit -no_splash $(BAND_CASE) > $(CHECK_DIR)/band_faults/write.log 2>&1
	for case in release short; do \
	  test -s $(CHECK_DIR)/band_faults/$$case.def || { echo "no band fault case $$case"; exit 1; }; \
	  $(FLOORPLAN_CHECK) DEF_FILE=$(CHECK_DIR)/band_faults/$$case.def $(FLOORPLAN_SCRIPT) \
	    > $(CHECK_DIR)/band_faults/$$case.log 2>&1; \
	  grep -h "^FAIL m7_bands.*short of a third" $(CHECK_DIR)/band_faults/$$case.log \
	    || { echo "check_floorplan passed the M7 bands of case $$case"; exit 1; }; \
	done
	@echo "check_floorplan failed the M7 bands of both band cases"

# Pins against the list of release 1.0. The pins are fixed before global
# placement ends, so the placed DEF serves as well as the final one.
PIN_LIST ?= $(PROJECT_DIR)/doc/$(if $(filter south%,$(FLOW_VARIANT)),pins_south.txt,pins.txt)
PIN_DEF  ?= $(PLACED_DEF)
check-pins:
	python3 $(PROJECT_DIR)/scripts/pin_list.py $(PIN_DEF) --compare $(PIN_LIST)

# The pin check must fail on a list with one pin moved by a pitch
check-pins-faults:
	mkdir -p $(CHECK_DIR)
	awk -f $(PROJECT_DIR)/tests/cases/pins_faults.awk $(PIN_LIST) > $(CHECK_DIR)/pins_moved.txt
	if python3 $(PROJECT_DIR)/scripts/pin_list.py $(PIN_DEF) --compare $(CHECK_DIR)/pins_moved.txt; then \
	  echo "the pin check passed a moved pin"; exit 1; fi
	@echo "the pin check reported the moved pin"

# Reach of the spare cell clusters by unit (specification 5.5)
SPARE_DEF ?= $(RESULTS_DIR)/6_final.def
spare-reach:
	mkdir -p $(CHECK_DIR)
	python3 $(PROJECT_DIR)/scripts/spare_reach.py --def $(SPARE_DEF) --lef $(FLOW_LEFS) > $(CHECK_DIR)/spare_reach.rpt; \
	  status=$$?; cat $(CHECK_DIR)/spare_reach.rpt; exit $$status

# The reach check must fail with an aim that the layout misses, and on a
# layout without spare cells
spare-reach-faults:
	mkdir -p $(CHECK_DIR)
	if python3 $(PROJECT_DIR)/scripts/spare_reach.py --def $(SPARE_DEF) --lef $(FLOW_LEFS) --aim 5 > $(CHECK_DIR)/spare_reach_aim.log; then \
	  echo "the reach check passed an aim of 5 um"; exit 1; fi
	grep "^FAIL reach" $(CHECK_DIR)/spare_reach_aim.log
	grep -v "^    - spare_" $(SPARE_DEF) > $(CHECK_DIR)/no_spares.def
	if python3 $(PROJECT_DIR)/scripts/spare_reach.py --def $(CHECK_DIR)/no_spares.def --lef $(FLOW_LEFS) > $(CHECK_DIR)/spare_reach_none.log 2>&1; then \
	  echo "the reach check passed a layout without spare cells"; exit 1; fi
	grep "^FAIL reach: no spare cells" $(CHECK_DIR)/spare_reach_none.log
	@echo "the reach check failed on both bad inputs"

# Hand-off abstract against a reference, such as the last release's:
# equal header and pins, and no area open that the reference obstructs
LEF_NEW ?= $(VIEWS_DIR)/$(VIEW_NAME).lef
compare-lef:
	test -n "$(LEF_REFERENCE)" || { echo "set LEF_REFERENCE to the abstract to compare with"; exit 1; }
	python3 $(PROJECT_DIR)/scripts/lef_compare.py $(LEF_REFERENCE) $(LEF_NEW)

# The comparison must fail on a copy of the abstract with a pin moved and
# an obstruction narrowed
compare-lef-faults:
	mkdir -p $(CHECK_DIR)
	awk -f $(PROJECT_DIR)/tests/cases/lef_faults.awk $(LEF_NEW) > $(CHECK_DIR)/lef_faulty.lef
	if python3 $(PROJECT_DIR)/scripts/lef_compare.py $(LEF_NEW) $(CHECK_DIR)/lef_faulty.lef > $(CHECK_DIR)/lef_faulty.log; then \
	  echo "the abstract comparison passed a faulty abstract"; exit 1; fi
	grep -q "pin csr_req: shapes not equal" $(CHECK_DIR)/lef_faulty.log || { echo "moved pin not reported"; exit 1; }
	grep -q "FAIL obstructions M7" $(CHECK_DIR)/lef_faulty.log || { echo "opened M7 area not reported"; exit 1; }
	@echo "the abstract comparison reported the moved pin and the opened area"

# The constraint check must fail on constraints with known gaps
CONSTRAINT_CASE := $(PROJECT_DIR)/tests/cases/constraints_faults
check-constraints-faults:
	mkdir -p $(CHECK_DIR)
	if env LEF_FILES="$(FLOW_LEFS)" LIB_FILES="$(SLOW_LIB_FILES)" MODE=faults \
	     REPORT_FILE=$(CHECK_DIR)/check_setup_faults.rpt DEF_FILE=$(PLACED_DEF) SDC_FILE=$(CONSTRAINT_CASE).sdc \
	     openroad -exit -no_splash $(PROJECT_DIR)/scripts/check_constraints.tcl > $(CHECK_DIR)/constraints_faults.log 2>&1; then \
	  echo "check_constraints passed faulty constraints"; exit 1; fi
	grep -h "^CHECK FAIL" $(CHECK_DIR)/constraints_faults.log
	for item in $$(grep -v "^#" $(CONSTRAINT_CASE).expected); do \
	  grep -q "^CHECK FAIL faults $$item" $(CHECK_DIR)/constraints_faults.log \
	    || { echo "fault not reported: $$item"; exit 1; }; \
	done
	@echo "check_constraints reported every fault of the case"

# The stage checks after global placement must stop the flow on an
# illegal macro and an open supply pin
PLACE_CASE := $(PROJECT_DIR)/tests/cases/place_faults
PLAN_ENV    = PLAN_TCL=$(PROJECT_DIR)/flow/plan.tcl \
	      $(foreach name,FLOORPLAN_STYLE WEST_STRIP_WIDTH NORTH_STRIP_HEIGHT MACRO_CHANNEL_WIDTH PACKET_MACRO_GAP,$(name)=$(call flow_setting,$(name)))
check-place-faults:
	rm -rf $(CHECK_DIR)/place_faults
	mkdir -p $(CHECK_DIR)/place_faults
	if env LIB_FILES="$(SLOW_LIB_FILES)" PLACED_DB=$(RESULTS_DIR)/3_3_place_gp.odb \
	     PLACED_SDC=$(RESULTS_DIR)/2_floorplan.sdc FAULT_DIR=$(CHECK_DIR)/place_faults \
	     PROJECT_DIR=$(PROJECT_DIR) $(PLAN_ENV) \
	     $(OPENROAD_EXE) -exit $(PLACE_CASE).tcl > $(CHECK_DIR)/place_faults.log 2>&1; then \
	  echo "the stage checks passed a faulty placement"; exit 1; fi
	grep -h "^CHECK FAIL" $(CHECK_DIR)/place_faults.log
	for item in $$(grep -v "^#" $(PLACE_CASE).expected); do \
	  grep -q "^CHECK FAIL $$item" $(CHECK_DIR)/place_faults.log \
	    || { echo "fault not reported: $$item"; exit 1; }; \
	done
	@echo "the stage checks reported every fault of the case"

# The view comparison must fail on a functional SS view with shifted
# arcs, and report each of them; it needs the views of make views
VIEWS_CASE := $(PROJECT_DIR)/tests/cases/views_faults
.PHONY: check-views-faults
check-views-faults:
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work/faults
	tclsh $(VIEWS_CASE).tcl $(VIEWS_DIR)/$(VIEW_NAME)_ss_func.lib $(VIEWS_DIR)/work/faults/$(VIEW_NAME)_ss_func.lib
	status=0; $(call compare_block,ss,func) exit $$status
	if $(call compare_view,ss,func,$(VIEWS_DIR)/work/faults/$(VIEW_NAME)_ss_func.lib) > $(VIEWS_DIR)/logs/compare_faults.log 2>&1; then \
	  echo "the view comparison passed a faulty view"; exit 1; fi
	grep -h "^FAIL" $(VIEWS_DIR)/logs/compare_faults.log
	sed -n 's/^FAIL ss func \([a-z]*\) \([^:]*\):.*/\1 \2/p' $(VIEWS_DIR)/logs/compare_faults.log > $(VIEWS_DIR)/work/faults/reported.txt
	if grep -v "^#" $(VIEWS_CASE).expected | grep -vxFf $(VIEWS_DIR)/work/faults/reported.txt; then \
	  echo "fault(s) above not reported"; exit 1; fi
	@echo "the view comparison reported every fault of the case"

early:
	cd $(PROJECT_DIR) && signoff run signoff/$(SIGNOFF_NAME).toml --early $(PLACED_DEF)

equiv: equiv-run

# ----------------------------------------------------------------------
# Macro access proof
# ----------------------------------------------------------------------

# The gated macros of release 1.4 and later are compared with release
# 1.3, whose macro clocks ran free. Release 1.4 also staged a write word
# only when accepted, so the proof passes through the staged version:
# release 1.3 with that change alone. A property proof compares the two
# FIFO modules whose staging changed, and equivalence legs compare the
# staged version with the RTL and with the flow's synthesized netlist,
# which sign-off's equiv compares with each block's final netlist.
PROOF_RELEASE := ac2a47c
PROOF_STAGING := 2112041 2a715af
PROOF_STAGING_FAULT := $(PROJECT_DIR)/tests/cases/staging_back_to_back_fault.patch

.PHONY: macro-proof
macro-proof:
	git -C $(PROJECT_DIR) cat-file -e $(PROOF_RELEASE)^{commit}
	for commit in $(PROOF_STAGING); do git -C $(PROJECT_DIR) cat-file -e $$commit^{commit} || exit 1; done
	rm -rf $(FLOW_DIR)/proof/$(FLOW_VARIANT)
	mkdir -p $(FLOW_DIR)/proof/$(FLOW_VARIANT)/release $(FLOW_DIR)/proof/$(FLOW_VARIANT)/staged_fault
	git -C $(PROJECT_DIR) archive $(PROOF_RELEASE) rtl | tar -x -C $(FLOW_DIR)/proof/$(FLOW_VARIANT)/release
	cp -r $(FLOW_DIR)/proof/$(FLOW_VARIANT)/release $(FLOW_DIR)/proof/$(FLOW_VARIANT)/staged
	git -C $(PROJECT_DIR) diff $(PROOF_STAGING) -- rtl | patch -s -d $(FLOW_DIR)/proof/$(FLOW_VARIANT)/staged -p1
	cp -r $(FLOW_DIR)/proof/$(FLOW_VARIANT)/staged/rtl $(FLOW_DIR)/proof/$(FLOW_VARIANT)/staged_fault/rtl
	patch -s -d $(FLOW_DIR)/proof/$(FLOW_VARIANT)/staged_fault -p1 < $(PROOF_STAGING_FAULT)
	cd $(FLOW_DIR)/proof/$(FLOW_VARIANT) && for module in stream_fifo packet_fifo; do \
	  $(PYTHON_EXE) $(PROJECT_DIR)/scripts/staging_proof.py --module $$module --golden release/rtl \
	    --candidate staged/rtl --work staging/$$module > staging_$$module.txt; status=$$?; \
	  cat staging_$$module.txt | tee -a staging.txt; test $$status -eq 0 || exit 1; \
	done
	cd $(FLOW_DIR)/proof/$(FLOW_VARIANT) && $(PYTHON_EXE) $(PROJECT_DIR)/scripts/staging_proof.py \
	  --module stream_fifo --golden release/rtl --candidate staged_fault/rtl --work staging/fault \
	  > staging_fault.txt; status=$$?; cat staging_fault.txt | tee -a staging.txt; \
	  test $$status -eq 1 || { echo "staging fault: not found"; exit 1; }
	@echo "the staging proof failed on its fault, as it must"
	$(MAKE) --no-print-directory macro-proof-equiv

ci-flow: synth place check-constraints-faults check-place-faults check-floorplan check-floorplan-faults check-pins check-pins-faults early equiv

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The function checks and the flow share no files, so they run side by
# side. The mutant bench's compile is the longest step, so the function
# checks take ten jobs and the flow four threads, on a machine of 15
# cores. The flow's steps depend on each other and run one at a time.
CI_FUNCTION_DIR  := build/signoff/ci-function
CI_FUNCTION_JOBS := 10
CI_FLOW_CORES    := 4

.PHONY: ci ci-function ci-layout ci-south signoff-block
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	cd $(PROJECT_DIR) && signoff run signoff/dptx.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_FUNCTION_JOBS) --out $(CI_FUNCTION_DIR)

ci-layout:
	$(MAKE) --no-print-directory -j1 ci-flow NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory -j1 ci-south NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory -j1 four-state four-state-faults

# The derivative is placed from the same netlist and held to its own
# floorplan, pins and early sign-off
ci-south:
	$(MAKE) --no-print-directory -j1 FLOW_VARIANT=south place check-floorplan check-floorplan-faults \
	  check-pins check-pins-faults early

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects $(FLOW_DIR)/checks

# ----------------------------------------------------------------------
# Simulation and hand-off views
# ----------------------------------------------------------------------

include $(PROJECT_DIR)/tools/sim.mk
include $(PROJECT_DIR)/flow/views.mk
include $(PROJECT_DIR)/scripts/census.mk
include $(PROJECT_DIR)/flow/eco.mk
