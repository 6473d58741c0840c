# ======================================================================
# eco.mk
# Metal-only ECO on the spare cells of a routed release
# ======================================================================

# make eco-metal FLOW_VARIANT=NAME [ECO_START=base] [ECO_RTL_PATCH=...] [ECO_GATES=...]
#
# The changed RTL is a patched copy of rtl/ in build/flow/eco/NAME, with
# its own design description and synthesis, so that the released RTL
# and its netlist stay as they are. The ECO starts from ECO_START's
# final database, and the final report and GDS of the changed layout are
# written as FLOW_VARIANT's.

ECO_START      ?= base
ECO_RTL_PATCH  ?= $(PROJECT_DIR)/tests/eco/trial.patch
ECO_GATES      ?= $(PROJECT_DIR)/tests/eco/trial.eco
ECO_DIR         = $(FLOW_DIR)/eco/$(FLOW_VARIANT)
ECO_START_DIR   = $(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/$(ECO_START)
ECO_RTL_FILES   = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

.PHONY: eco-rtl eco-synth eco-metal

# The patched RTL and a design description that lists it
eco-rtl:
	test "$(FLOW_VARIANT)" != "$(ECO_START)" || { echo "eco-rtl: FLOW_VARIANT must differ from ECO_START"; exit 1; }
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r $(PROJECT_DIR)/rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) < $(ECO_RTL_PATCH)
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(PROJECT_DIR)/design.json $(patsubst $(PROJECT_DIR)/%,%,$(ECO_DIR)) $(ECO_DIR)/design.json

eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_DIR)/synth \
	  SYNTH_SOURCES=$(ECO_DIR)/synth_sources.txt

eco-metal: eco-synth
	test -f $(ECO_START_DIR)/6_final.odb || { echo "eco-metal: no routed start in $(ECO_START_DIR)"; exit 1; }
	rm -rf $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR) $(FLOW_DIR)/objects/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	cp $(ECO_START_DIR)/1_2_yosys.v $(ECO_START_DIR)/1_2_yosys.sdc $(RESULTS_DIR)/
	cp $(ECO_START_DIR)/6_final.odb $(RESULTS_DIR)/6_0_eco_start.odb
	cp $(ECO_START_DIR)/6_1_fill.sdc $(RESULTS_DIR)/6_0_eco_start.sdc
	cp $(ECO_START_DIR)/5_route.sdc $(RESULTS_DIR)/5_route.sdc
	$(ORFS_TARGET) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal \
	  ECO_START=6_0_eco_start.odb ECO_SDC=6_0_eco_start.sdc ECO_GATES=$(abspath $(ECO_GATES)) \
	  ECO_NETLIST=$(ECO_DIR)/synth/$(DESIGN_NAME).v ECO_OUTPUT=$(RESULTS_DIR)/6_1_fill.odb \
	  > $(FLOW_DIR)/eco_metal_$(FLOW_VARIANT).log 2>&1
	test -f $(RESULTS_DIR)/6_1_fill.odb || { tail -30 $(FLOW_DIR)/eco_metal_$(FLOW_VARIANT).log; exit 1; }
	cp $(RESULTS_DIR)/6_0_eco_start.sdc $(RESULTS_DIR)/6_1_fill.sdc
	$(ORFS_TARGET) do-6_final.sdc do-6_report do-gds > $(FLOW_DIR)/eco_final_$(FLOW_VARIANT).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/eco_final_$(FLOW_VARIANT).log; exit 1; }
	grep -h -E "^ECO metal" $(LOG_DIR)/6_0_eco_metal.log

# The ECO must stop on a gate-level patch that leaves out a register
# that the changed netlist adds: tests/cases/eco_missing_register.eco is
# the trial patch without lane 3. Run after eco-metal, which leaves the
# changed netlist and the start in place.
ECO_FAULT_VARIANT = $(FLOW_VARIANT)_fault
ECO_FAULT_RESULTS = $(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/$(ECO_FAULT_VARIANT)
.PHONY: eco-metal-faults
eco-metal-faults:
	test -f $(ECO_DIR)/synth/$(DESIGN_NAME).v || { echo "eco-metal-faults: run make eco-metal first"; exit 1; }
	rm -rf $(ECO_FAULT_RESULTS) $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/$(ECO_FAULT_VARIANT)
	mkdir -p $(ECO_FAULT_RESULTS) $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/$(ECO_FAULT_VARIANT)
	cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc $(RESULTS_DIR)/6_0_eco_start.odb $(RESULTS_DIR)/6_0_eco_start.sdc $(ECO_FAULT_RESULTS)/
	if $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	     PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(ECO_FAULT_VARIANT) NUM_CORES=$(NUM_CORES) \
	     OPENROAD_EXE=$(OPENROAD_EXE) -o $(ECO_FAULT_RESULTS)/1_2_yosys.v -o $(ECO_FAULT_RESULTS)/1_2_yosys.sdc \
	     run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal \
	     ECO_START=6_0_eco_start.odb ECO_SDC=6_0_eco_start.sdc ECO_GATES=$(PROJECT_DIR)/tests/cases/eco_missing_register.eco \
	     ECO_NETLIST=$(ECO_DIR)/synth/$(DESIGN_NAME).v ECO_OUTPUT=$(ECO_FAULT_RESULTS)/6_1_fill.odb \
	     > $(FLOW_DIR)/eco_metal_$(ECO_FAULT_VARIANT).log 2>&1; then \
	  echo "the ECO took a patch without lane 3's register"; exit 1; fi
	grep -h "FLW-0972" $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/$(ECO_FAULT_VARIANT)/6_0_eco_metal.log
	test ! -f $(ECO_FAULT_RESULTS)/6_1_fill.odb
	@echo "the ECO stopped on the patch without lane 3's register"
