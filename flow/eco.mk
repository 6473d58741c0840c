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

# The ECO must stop with each guard's error on a patch that breaks it,
# and write no 6_1_fill.odb. A .eco case in tests/cases is a gate-level
# patch, taken with FLOW_VARIANT's changed netlist. A .patch case is a
# changed RTL, synthesized into a variant of its own and taken with the
# trial gate-level patch. FLW-0976 and FLW-0983 have no case, as the
# Tools document explains under Guards of the metal-only ECO. Run after
# eco-metal, which leaves the changed netlist and the start in place.
ECO_FAULT_CASES := \
  eco_unknown_kind.eco:0970        \
  eco_unread_word.eco:0971         \
  eco_missing_register.eco:0972    \
  eco_dropped_register.patch:0973  \
  eco_ambiguous_register.eco:0974  \
  eco_unconnected_pin.eco:0975     \
  eco_no_reset.eco:0977            \
  eco_unread_reference.eco:0978    \
  eco_unread_drives.eco:0979       \
  eco_gate_order.eco:0980          \
  eco_spares_exhausted.eco:0981    \
  eco_unknown_pin.eco:0982

ECO_FAULT_VARIANT = $(FLOW_VARIANT)_fault
ECO_FAULT_RESULTS = $(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/$(ECO_FAULT_VARIANT)
ECO_FAULT_LOGS    = $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/$(ECO_FAULT_VARIANT)
ECO_FAULT_RUN     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
                      PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(ECO_FAULT_VARIANT) NUM_CORES=$(NUM_CORES) \
                      OPENROAD_EXE=$(OPENROAD_EXE) -o $(ECO_FAULT_RESULTS)/1_2_yosys.v -o $(ECO_FAULT_RESULTS)/1_2_yosys.sdc \
                      run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_metal.tcl ECO_START=6_0_eco_start.odb ECO_SDC=6_0_eco_start.sdc \
                      ECO_OUTPUT=$(ECO_FAULT_RESULTS)/6_1_fill.odb

.PHONY: eco-metal-faults
eco-metal-faults:
	test -f $(ECO_DIR)/synth/$(DESIGN_NAME).v || { echo "eco-metal-faults: run make eco-metal first"; exit 1; }
	rm -rf $(ECO_FAULT_RESULTS) $(ECO_FAULT_LOGS)
	mkdir -p $(ECO_FAULT_RESULTS) $(ECO_FAULT_LOGS)
	cp $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc $(RESULTS_DIR)/6_0_eco_start.odb $(RESULTS_DIR)/6_0_eco_start.sdc $(ECO_FAULT_RESULTS)/
	: > $(FLOW_DIR)/eco_metal_$(ECO_FAULT_VARIANT).log
	@failed=0; \
	for entry in $(ECO_FAULT_CASES); do \
	  name=$${entry%:*}; code=FLW-$${entry#*:}; stem=$${name%.*}; result=""; \
	  gates=$(PROJECT_DIR)/tests/cases/$$name; netlist=$(ECO_DIR)/synth/$(DESIGN_NAME).v; \
	  if [ "$${name##*.}" = patch ]; then \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) eco-synth FLOW_VARIANT=$(ECO_FAULT_VARIANT)_$$stem \
	      NUM_CORES=$(NUM_CORES) ECO_RTL_PATCH=$$gates > $(ECO_FAULT_LOGS)/$${stem}_synth.log 2>&1 \
	      || result="FAIL  the changed RTL was not synthesized"; \
	    gates=$(abspath $(ECO_GATES)); netlist=$(FLOW_DIR)/eco/$(ECO_FAULT_VARIANT)_$$stem/synth/$(DESIGN_NAME).v; \
	  fi; \
	  rm -f $(ECO_FAULT_RESULTS)/6_1_fill.odb; \
	  if [ -n "$$result" ]; then \
	    :; \
	  elif $(ECO_FAULT_RUN) RUN_LOG_NAME_STEM=$$stem ECO_GATES=$$gates ECO_NETLIST=$$netlist \
	         >> $(FLOW_DIR)/eco_metal_$(ECO_FAULT_VARIANT).log 2>&1; then \
	    result="FAIL  the ECO went through"; \
	  elif ! grep -qs "ERROR $$code" $(ECO_FAULT_LOGS)/$$stem.log; then \
	    result="FAIL  stopped with $$(grep -o -m1 -s 'ERROR FLW-[0-9]*' $(ECO_FAULT_LOGS)/$$stem.log || echo 'no FLW error')"; \
	  elif [ -f $(ECO_FAULT_RESULTS)/6_1_fill.odb ]; then \
	    result="FAIL  stopped, but 6_1_fill.odb was written"; \
	  else \
	    result="pass  stopped, no 6_1_fill.odb"; \
	  fi; \
	  case $$result in FAIL*) failed=1;; esac; \
	  printf '%-28s %-9s %s\n' $$name $$code "$$result"; \
	done; \
	if [ $$failed != 0 ]; then echo "the ECO missed the guard of each case marked FAIL"; exit 1; fi
	@echo "the ECO stopped with the expected error on all $(words $(ECO_FAULT_CASES)) fault cases"
