# ======================================================================
# tools.mk
# Tool commands for synthesis, layout and equivalence
# ======================================================================

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The flow's OpenROAD steps run in laypnr, which takes OpenROAD's
# commands. Its databases are read back by laypnr only, so every stage
# that another tool reads is also written as DEF.
OPENROAD_EXE := /usr/local/bin/laypnr
export OPENROAD_EXE

# laypnr's hold repair also pads endpoints that already meet the margin
# unless told not to, and on a routed block it must move no placed cell
export HOLD_REPAIR_ARGS   := -hold_missed_only
export ROUTED_REPAIR_ARGS := -skip_cell_moves

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_EXE        := gatesyn
SYNTH_SCRIPT     := $(PROJECT_DIR)/tools/synth.tcl
SYNTH_DIR        := $(FLOW_DIR)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_CLOCK_GATE := ICGx8DC_ASAP7_75t_R
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DFFASRHQN*

# A changed list of sources also starts synthesis again
SYNTH_SOURCES := $(FLOW_DIR)/synth_sources.txt
$(shell mkdir -p $(FLOW_DIR); echo "$(abspath $(RTL_FILES))" | cmp -s - $(SYNTH_SOURCES) \
  || echo "$(abspath $(RTL_FILES))" > $(SYNTH_SOURCES))

# $(call synth_run,FOLDER,SOURCES), the flow's synthesis of SOURCES into
# FOLDER, also used for the macro access proof's gate fault
synth_run = env DESIGN_NAME=$(DESIGN_NAME) \
    SYNTH_RTL_FILES="$(2)" \
    SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
    SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
    SYNTH_THREADS=$(NUM_CORES) \
    SYNTH_OUT_DIR=$(1) \
    SDC_FILE=$(SDC_FUNC) \
    EDA_NO_STAMP=1 \
    $(SYNTH_EXE) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
  || { tail -40 $(1)/synth.log; exit 1; }

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SOURCES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(PROJECT_DIR)/flow/config.mk
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR),$(abspath $(RTL_FILES)))
	grep -E "FLOW-04[012]|PROOF-001" $(SYNTH_DIR)/synth.log || true

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The checker refuses inputs reached through a symbolic link and inputs
# in its own working folder, so it runs in the resolved build folder
# with its inputs one folder below. Scan outputs are taken off both
# sides, and scan_en is held at 0.
EQUIV_EXE := eqcheck
EQUIV_DIR  = $(realpath $(FLOW_DIR))/equiv

.PHONY: equiv-run
equiv-run:
	rm -rf $(FLOW_DIR)/equiv
	mkdir -p $(FLOW_DIR)/equiv/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	env EQUIV_DB=$(RESULTS_DIR)/3_3_place_gp.odb EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(OPENROAD_EXE) -exit $(PROJECT_DIR)/scripts/write_equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIB_FILES),"$(lib)",)|; s|,\]|]|' \
	  $(PROJECT_DIR)/tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -15 equiv.log; exit $$status
