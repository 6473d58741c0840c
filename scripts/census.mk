# ======================================================================
# census.mk
# Cell census and hold floor of a finished layout
# ======================================================================

CENSUS_RESULTS ?= $(RESULTS_DIR)
CENSUS_LOGS    ?= $(LOG_DIR)
CENSUS_SIGNOFF ?= $(PROJECT_DIR)/build/signoff/dptx
CENSUS_OUT     ?= $(PROJECT_DIR)/build/flow/checks

CENSUS_DEF         = $(CENSUS_RESULTS)/6_final.def
CENSUS_RESET_PORTS = ls_rst_n disp_rst_n reg_rst_n
CENSUS_STAGES      = 1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized \
                     4_1_cts 5_1_grt 5_2_route_pre_eco 5_2_route 6_final
CENSUS_THREADS     = 2
HOLD_FLOOR_MARGIN  = 5

# The hold floor takes the layout arguments alone; the census also reads
# the log message patterns that it counts for each stage
LAYOUT_ARGS = --def $(CENSUS_DEF) --lef $(FLOW_LEFS) --reset-ports $(CENSUS_RESET_PORTS)
CENSUS_ARGS = $(LAYOUT_ARGS) --log-counts $(PROJECT_DIR)/tools/log_counts.json

.PHONY: census census-faults hold-floor hold-floor-faults

# ----------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------

# Stage databases are read by the flow's own tool, the final layout and
# the leakage by OpenROAD from the DEF
census:
	mkdir -p $(CENSUS_OUT)/census/stages
	for stage in $(CENSUS_STAGES); do \
	  env STAGE_DB=$(CENSUS_RESULTS)/$$stage.odb INSTANCE_FILE=$(CENSUS_OUT)/census/stages/$$stage.insts \
	    $(OPENROAD_EXE) -exit -threads 1 $(PROJECT_DIR)/scripts/census_stages.tcl > $(CENSUS_OUT)/census/stages/$$stage.log 2>&1 \
	    || { tail -5 $(CENSUS_OUT)/census/stages/$$stage.log; exit 1; }; \
	done
	env LIB_FILES="$(SLOW_LIB_FILES)" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(CENSUS_DEF) \
	    LEAKAGE_FILE=$(CENSUS_OUT)/census/ss_leakage.tsv \
	  openroad -exit -no_init -no_splash -threads 1 $(PROJECT_DIR)/scripts/census_power.tcl > $(CENSUS_OUT)/census/ss_leakage.log 2>&1 \
	  || { tail -5 $(CENSUS_OUT)/census/ss_leakage.log; exit 1; }
	python3 $(PROJECT_DIR)/scripts/census.py $(CENSUS_ARGS) --stages $(CENSUS_OUT)/census/stages --logs $(CENSUS_LOGS) \
	  --tt-power $(CENSUS_SIGNOFF)/power/instances.tsv --ss-leakage $(CENSUS_OUT)/census/ss_leakage.tsv \
	  --classes $(CENSUS_OUT)/census/classes.tsv > $(CENSUS_OUT)/census/census.rpt \
	  || { cat $(CENSUS_OUT)/census/census.rpt; exit 1; }
	cat $(CENSUS_OUT)/census/census.rpt

# The census must fail on a layout with one instance of no known class
CENSUS_CASE := $(PROJECT_DIR)/tests/cases/census_faults
census-faults:
	test -s $(CENSUS_OUT)/census/ss_leakage.tsv || { echo "run make census first"; exit 1; }
	mkdir -p $(CENSUS_OUT)/census/faults
	awk -f $(CENSUS_CASE).awk $(CENSUS_DEF) > $(CENSUS_OUT)/census/faults/faulty.def
	if python3 $(PROJECT_DIR)/scripts/census.py $(CENSUS_ARGS) --def $(CENSUS_OUT)/census/faults/faulty.def \
	     --stages $(CENSUS_OUT)/census/stages --logs $(CENSUS_LOGS) \
	     --tt-power $(CENSUS_SIGNOFF)/power/instances.tsv --ss-leakage $(CENSUS_OUT)/census/ss_leakage.tsv \
	     > $(CENSUS_OUT)/census/faults/census.log 2>&1; then \
	  echo "the census passed a layout with an unknown instance"; exit 1; fi
	grep -h "^FAIL" $(CENSUS_OUT)/census/faults/census.log
	for item in $$(grep -v "^#" $(CENSUS_CASE).expected); do \
	  grep -q "^FAIL.*$$item" $(CENSUS_OUT)/census/faults/census.log \
	    || { echo "fault not reported: $$item"; exit 1; }; \
	done
	@echo "the census reported the unknown instance"

# ----------------------------------------------------------------------
# Hold floor
# ----------------------------------------------------------------------

# Sign-off times the clock gates without the when condition of their
# GCLK arcs, which would otherwise stop the clock at a gate whose enable
# the timer cannot resolve. The same copy of the SEQ libraries is made
# here, so that the extracted slacks equal sign-off's.
HOLD_FLOOR_DIR = $(CENSUS_OUT)/hold_floor
hold-floor:
	mkdir -p $(HOLD_FLOOR_DIR)/liberty
	libs=""; for lib in $(FAST_LIB_FILES); do \
	  case $$lib in \
	    *_SEQ_*) copy=$(HOLD_FLOOR_DIR)/liberty/$$(basename $$lib); \
	      awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ {previous = $$0; next} \
	           {previous = $$0; print}' $$lib > $$copy; libs="$$libs $$copy";; \
	    *) libs="$$libs $$lib";; \
	  esac; \
	done; \
	status=0; jobs=""; \
	for mode in func shift; do \
	  env LIB_FILES="$$libs" LEF_FILES="$(FLOW_LEFS)" DEF_FILE=$(CENSUS_DEF) \
	      SPEF_FILE=$(CENSUS_SIGNOFF)/parasitics/FF.spef SDC_FILE=$(PROJECT_DIR)/constraints/dptx_$$mode.sdc \
	      SET_RC_TCL=$(call flow_setting,SET_RC_TCL) \
	      BUFFER_FILE=$(HOLD_FLOOR_DIR)/buffers_$$mode.tsv ENDPOINT_FILE=$(HOLD_FLOOR_DIR)/endpoints_$$mode.tsv \
	    openroad -exit -no_init -no_splash -threads $(CENSUS_THREADS) $(PROJECT_DIR)/scripts/hold_floor.tcl \
	    > $(HOLD_FLOOR_DIR)/$$mode.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h "Hold floor:" $(HOLD_FLOOR_DIR)/func.log $(HOLD_FLOOR_DIR)/shift.log; \
	if [ $$status -ne 0 ]; then tail -5 $(HOLD_FLOOR_DIR)/func.log $(HOLD_FLOOR_DIR)/shift.log; exit 1; fi
	python3 $(PROJECT_DIR)/scripts/hold_floor.py $(LAYOUT_ARGS) --work $(HOLD_FLOOR_DIR) \
	  --margin $(HOLD_FLOOR_MARGIN) --signoff-timing $(CENSUS_SIGNOFF)/timing \
	  --missing $(HOLD_FLOOR_DIR)/missing.tsv --removable $(HOLD_FLOOR_DIR)/removable_hold_buffers.txt \
	  > $(HOLD_FLOOR_DIR)/hold_floor.rpt || { cat $(HOLD_FLOOR_DIR)/hold_floor.rpt; exit 1; }
	cat $(HOLD_FLOOR_DIR)/hold_floor.rpt

# The hold floor must fail when one sign-off hold slack no longer
# matches the extracted one, as its calibration rests on them
hold-floor-faults:
	test -s $(HOLD_FLOOR_DIR)/endpoints_func.tsv || { echo "run make hold-floor first"; exit 1; }
	rm -rf $(HOLD_FLOOR_DIR)/faults
	for mode in func shift; do \
	  mkdir -p $(HOLD_FLOOR_DIR)/faults/timing/$$mode/FF; \
	  cp $(CENSUS_SIGNOFF)/timing/$$mode/FF/sta.tsv $(HOLD_FLOOR_DIR)/faults/timing/$$mode/FF/ || exit 1; \
	done
	awk -f $(PROJECT_DIR)/tests/cases/hold_floor_faults.awk $(CENSUS_SIGNOFF)/timing/func/FF/sta.tsv \
	  > $(HOLD_FLOOR_DIR)/faults/timing/func/FF/sta.tsv
	if python3 $(PROJECT_DIR)/scripts/hold_floor.py $(LAYOUT_ARGS) --work $(HOLD_FLOOR_DIR) \
	     --margin $(HOLD_FLOOR_MARGIN) --signoff-timing $(HOLD_FLOOR_DIR)/faults/timing \
	     --missing $(HOLD_FLOOR_DIR)/faults/missing.tsv --removable $(HOLD_FLOOR_DIR)/faults/removable.txt \
	     > $(HOLD_FLOOR_DIR)/faults/hold_floor.log 2>&1; then \
	  echo "the hold floor passed a sign-off slack 1 ps off"; exit 1; fi
	grep -h "^FAIL func: extracted slacks differ from sign-off" $(HOLD_FLOOR_DIR)/faults/hold_floor.log
	@echo "the hold floor failed on the changed sign-off slack"

# ----------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------

# Sign-off's workload power by part, census class, macro clock pin and
# clock domain; it needs the census classes of the same layout and the
# macro accesses counted in a simulation of its netlist
POWER_LIMITS := $(PROJECT_DIR)/signoff/dptx.limits.toml
.PHONY: power-breakdown power-breakdown-faults
power-breakdown: $(MACRO_ACCESS_FILE)
	test -s $(CENSUS_OUT)/census/classes.tsv || { echo "run make census first"; exit 1; }
	python3 $(PROJECT_DIR)/scripts/power_breakdown.py --signoff $(CENSUS_SIGNOFF) \
	  --classes $(CENSUS_OUT)/census/classes.tsv --limits $(POWER_LIMITS) --accesses $(MACRO_ACCESS_FILE) \
	  > $(CENSUS_OUT)/power_breakdown.rpt; \
	  status=$$?; cat $(CENSUS_OUT)/power_breakdown.rpt; exit $$status

power-breakdown-faults: $(MACRO_ACCESS_FILE)
	bash $(PROJECT_DIR)/tests/cases/power_breakdown_faults.sh $(CENSUS_SIGNOFF) \
	  $(CENSUS_OUT)/census/classes.tsv $(POWER_LIMITS) $(MACRO_ACCESS_FILE)
