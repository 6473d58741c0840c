# ======================================================================
# sim.mk
# Four-state, scan-shift and macro access simulation in Poppy
# ======================================================================

SIM_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR ?= $(abspath $(dir $(SIM_MK))/..)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3

SIM_EXE      := poppy
SIM_SEED     ?= 1
VERIF_DIR    := $(PROJECT_DIR)/build/verif
FLOW_VARIANT ?= base
VERIF_SUFFIX := $(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
CELL_DIR     := $(VERIF_DIR)/cells
KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(PROJECT_DIR)/models/fakeregfile_128x64.v $(PROJECT_DIR)/models/fakeregfile_64x64.v

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The kit ships RVT models only, and the netlists also use LVT and SLVT
# cells, so a run-time copy is made for each threshold voltage. Flop and
# latch outputs get 10 ps, so that a flop whose clock passes more
# zero-delay buffers and gates than its neighbour's still takes the
# neighbour's old value.
KIT_MODELS := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v) $(KIT_VERILOG)/empty.v
CELL_STAMP := $(CELL_DIR)/.made

$(CELL_STAMP): $(KIT_MODELS) $(SIM_MK)
	@test -n "$(KIT_MODELS)" || { echo "FAIL no cell models in $(KIT_VERILOG)"; exit 1; }
	rm -rf $(CELL_DIR)
	mkdir -p $(CELL_DIR)
	for vt in R L SL; do \
	  for model in $(KIT_MODELS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (Q/\1buf #0.01 (Q/' \
	      $$model > $(CELL_DIR)/$${vt}_$$(basename $$model); \
	  done; \
	done
	touch $@

CELL_MODELS := $(foreach vt,R L SL,$(foreach model,$(KIT_MODELS),$(CELL_DIR)/$(vt)_$(notdir $(model))))

# ----------------------------------------------------------------------
# Four-state power-up and ls_clk reset
# ----------------------------------------------------------------------

FOUR_STATE_DIR     := $(VERIF_DIR)/four_state$(VERIF_SUFFIX)
FOUR_STATE_NETLIST ?= $(PROJECT_DIR)/build/flow/synth/dptx.v
FOUR_STATE_ARGS     = -F $(PROJECT_DIR)/tools/four_state.f --seed $(SIM_SEED) $(MACRO_MODELS)

# Runs one four-state case: $(1) name, $(2) sources. The run passes on
# exit 0 with the bench's PASS line.
define four_state_run
	@mkdir -p $(FOUR_STATE_DIR)
	@echo "four-state $(1): $(SIM_EXE) sim in $(FOUR_STATE_DIR), log $(1).log"
	@cd $(FOUR_STATE_DIR) && $(SIM_EXE) sim $(FOUR_STATE_ARGS) $(2) > $(1).log 2>&1; \
	  status=$$?; grep -h "^UNKNOWN" $(1).log | head -5; grep -h "^ERROR" $(1).log | head -5; \
	  if [ $$status -eq 0 ] && grep -q "^FOUR-STATE PASS" $(1).log; then \
	    echo "PASS four-state $(1): $$(grep -h '^FOUR-STATE PASS' $(1).log | sed 's/^[^:]*: *//')"; \
	  else \
	    echo "FAIL four-state $(1): $$(grep -h '^FOUR-STATE FAIL' $(1).log | sed 's/^[^:]*: *//') (exit $$status, log $(FOUR_STATE_DIR)/$(1).log)"; \
	    exit 1; \
	  fi
endef

.PHONY: four-state four-state-rtl four-state-netlist four-state-faults

four-state: four-state-rtl four-state-netlist

four-state-rtl: $(CELL_STAMP)
	$(call four_state_run,rtl,$(abspath $(RTL_FILES)) $(CELL_MODELS))

four-state-netlist: $(CELL_STAMP)
	@test -f $(FOUR_STATE_NETLIST) || { echo "FAIL four-state netlist: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	$(call four_state_run,netlist,$(FOUR_STATE_NETLIST) $(CELL_MODELS))

# The check must report unknown outputs once ls_rst_n no longer reaches
# its synchronizer: in the RTL, and in a copy of the netlist whose
# synchronizer input is tied to the inactive level.
FOUR_STATE_CUT := $(FOUR_STATE_DIR)/cut

four-state-faults: $(CELL_STAMP)
	@test -f $(FOUR_STATE_NETLIST) || { echo "FAIL four-state-faults: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	rm -rf $(FOUR_STATE_CUT)
	mkdir -p $(FOUR_STATE_CUT)
	sed 's/(ls_rst_n),/(1'"'"'b1),/' $(PROJECT_DIR)/rtl/dptx.sv > $(FOUR_STATE_CUT)/dptx.sv
	test $$(diff $(PROJECT_DIR)/rtl/dptx.sv $(FOUR_STATE_CUT)/dptx.sv | grep -c '^>') -eq 1 \
	  || { echo "FAIL four-state-faults: the RTL has no single ls_rst_n connection to cut"; exit 1; }
	sed 's/(ls_rst_n)/(1'"'"'b1)/' $(FOUR_STATE_NETLIST) > $(FOUR_STATE_CUT)/netlist.v
	test $$(diff $(FOUR_STATE_NETLIST) $(FOUR_STATE_CUT)/netlist.v | grep -c '^>') -eq 1 \
	  || { echo "FAIL four-state-faults: the netlist has no single ls_rst_n connection to cut"; exit 1; }
	for case in rtl_cut netlist_cut; do \
	  if [ $$case = rtl_cut ]; then \
	    sources="$(filter-out %/dptx.sv,$(abspath $(RTL_FILES))) $(FOUR_STATE_CUT)/dptx.sv"; \
	  else \
	    sources="$(FOUR_STATE_CUT)/netlist.v"; \
	  fi; \
	  if (cd $(FOUR_STATE_DIR) && $(SIM_EXE) sim $(FOUR_STATE_ARGS) $$sources $(CELL_MODELS) > $$case.log 2>&1); then \
	    echo "FAIL four-state-faults: $$case passed with ls_rst_n cut"; exit 1; fi; \
	  grep -q "^UNKNOWN.*phy0_word" $(FOUR_STATE_DIR)/$$case.log \
	    || { echo "FAIL four-state-faults: $$case failed without reporting phy0_word unknown"; exit 1; }; \
	  echo "four-state $$case: $$(grep -h '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/$$case.log | sed 's/^[^:]*: *//'), first $$(grep -m1 '^UNKNOWN' $(FOUR_STATE_DIR)/$$case.log)"; \
	done
	@echo "PASS four-state-faults: both cut resets reported"

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

# Chains are traced from the netlist itself; the trace writes the chain
# lengths and inversions that the bench includes.
SCAN_DIR     := $(VERIF_DIR)/scan_shift$(VERIF_SUFFIX)
SCAN_NETLIST ?= $(PROJECT_DIR)/build/flow/results/asap7/dptx/$(FLOW_VARIANT)/6_final.v
SCAN_CHAINS  ?= 16
SCAN_CASE    ?= netlist
SCAN_TRACE    = $(PYTHON) $(PROJECT_DIR)/tools/scan_chains.py --chains $(SCAN_CHAINS) $(SCAN_TRACE_OPTIONS)
SCAN_ARGS     = -F $(PROJECT_DIR)/tools/scan_shift.f --seed $(SIM_SEED) $(MACRO_MODELS)

# Runs one scan-shift case: $(1) name, $(2) netlist
define scan_run
	@mkdir -p $(SCAN_DIR)/$(1)
	@echo "scan-shift $(1): chains of $(2)"
	@$(SCAN_TRACE) --netlist $(2) --include $(SCAN_DIR)/$(1)/scan_chains.svh \
	  --report $(SCAN_DIR)/$(1)/chains.rpt > $(SCAN_DIR)/$(1)/trace.log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/$(1)/trace.log; \
	  [ $$status -eq 0 ] || { echo "FAIL scan-shift $(1): chains not traced"; exit 1; }
	@cd $(SCAN_DIR)/$(1) && $(SIM_EXE) sim $(SCAN_ARGS) +incdir+$(SCAN_DIR)/$(1) $(2) $(CELL_MODELS) > shift.log 2>&1; \
	  status=$$?; grep -h "^ERROR" shift.log | head -8; grep -h "^CHAIN" shift.log | head -20; \
	  if [ $$status -eq 0 ] && grep -q "^SCAN-SHIFT PASS" shift.log; then \
	    echo "PASS scan-shift $(1): $$(grep -h '^SCAN-SHIFT PASS' shift.log | sed 's/^[^:]*: *//')"; \
	  else \
	    echo "FAIL scan-shift $(1): $$(grep -h '^SCAN-SHIFT FAIL' shift.log | sed 's/^[^:]*: *//') (exit $$status, log $(SCAN_DIR)/$(1)/shift.log)"; \
	    exit 1; \
	  fi
endef

.PHONY: scan-shift scan-shift-faults

scan-shift: $(CELL_STAMP)
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan-shift: no stitched netlist $(SCAN_NETLIST)"; exit 1; }
	$(call scan_run,$(SCAN_CASE),$(SCAN_NETLIST))

# Two faulty copies of the netlist: one scan-in pin cut from its chain,
# which the trace must refuse, and one flop whose scan enable is tied
# low. The trace would refuse the second as well, so its enable check is
# left out there to show that the shift alone fails.
scan-shift-faults: $(CELL_STAMP)
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan-shift-faults: no stitched netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_DIR)/broken_link $(SCAN_DIR)/enable_low
	mkdir -p $(SCAN_DIR)/broken_link $(SCAN_DIR)/enable_low
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --fault broken_link --write $(SCAN_DIR)/broken_link/netlist.v
	$(SCAN_TRACE) --netlist $(SCAN_NETLIST) --fault enable_low --write $(SCAN_DIR)/enable_low/netlist.v
	if $(MAKE) --no-print-directory -f $(SIM_MK) PROJECT_DIR=$(PROJECT_DIR) \
	     scan-shift SCAN_NETLIST=$(SCAN_DIR)/broken_link/netlist.v SCAN_CASE=broken_link > $(SCAN_DIR)/broken_link.log 2>&1; then \
	  echo "FAIL scan-shift-faults: a chain with a broken link passed"; exit 1; fi
	grep -h "^FAIL\|^ERROR" $(SCAN_DIR)/broken_link.log | head -4
	grep -q "^ERROR chain .* broken after" $(SCAN_DIR)/broken_link.log \
	  || { echo "FAIL scan-shift-faults: the broken link was not reported"; exit 1; }
	if $(MAKE) --no-print-directory -f $(SIM_MK) PROJECT_DIR=$(PROJECT_DIR) \
	     scan-shift SCAN_NETLIST=$(SCAN_DIR)/enable_low/netlist.v SCAN_CASE=enable_low \
	     SCAN_TRACE_OPTIONS=--no-enable-check > $(SCAN_DIR)/enable_low.log 2>&1; then \
	  echo "FAIL scan-shift-faults: a flop with its scan enable low passed"; exit 1; fi
	grep -h "^FAIL\|^CHAIN.*FAIL" $(SCAN_DIR)/enable_low.log | head -4
	grep -q "^FAIL scan-shift enable_low: .*bits wrong" $(SCAN_DIR)/enable_low.log \
	  || { echo "FAIL scan-shift-faults: the shift did not fail"; exit 1; }
	@echo "PASS scan-shift-faults: broken link and held scan enable both reported"

# ----------------------------------------------------------------------
# Macro accesses
# ----------------------------------------------------------------------

# The bench's workload test on the routed netlist, with sign-off's
# plusargs for its activity run. A monitor bound to each macro counts
# the rising edges of rclk and wclk and the edges with the port enabled.
MACRO_ACCESS_FILE    ?= $(VERIF_DIR)/macro_access$(VERIF_SUFFIX)/accesses.tsv
MACRO_ACCESS_LOG      = $(abspath $(MACRO_ACCESS_FILE:.tsv=.log))
MACRO_ACCESS_NETLIST ?= $(PROJECT_DIR)/build/flow/results/asap7/dptx/$(FLOW_VARIANT)/6_final.v
MACRO_ACCESS_TEST    := +test=workload +period_ns=1
MACRO_ACCESS_ARGS     = -F $(PROJECT_DIR)/tools/macro_access.f --seed $(SIM_SEED) $(MACRO_MODELS)

BENCH_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["bench"]["files"]))')

.PHONY: macro-accesses

macro-accesses: $(MACRO_ACCESS_FILE)
	@cat $(MACRO_ACCESS_FILE)

$(MACRO_ACCESS_FILE): $(CELL_STAMP) $(wildcard $(MACRO_ACCESS_NETLIST)) $(PROJECT_DIR)/tests/macro_access_monitor.sv \
                      $(PROJECT_DIR)/tools/macro_access.f
	@test -f $(MACRO_ACCESS_NETLIST) || { echo "FAIL macro-accesses: no netlist $(MACRO_ACCESS_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	@echo "macro-accesses: $(SIM_EXE) sim of $(MACRO_ACCESS_NETLIST), log $(MACRO_ACCESS_LOG)"
	@cd $(@D) && $(SIM_EXE) sim $(MACRO_ACCESS_ARGS) $(MACRO_ACCESS_NETLIST) $(CELL_MODELS) \
	  $(addprefix $(PROJECT_DIR)/,$(BENCH_FILES)) $(MACRO_ACCESS_TEST) > $(MACRO_ACCESS_LOG) 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(MACRO_ACCESS_LOG) || ! grep -q "^ACCESSES " $(MACRO_ACCESS_LOG); then \
	    echo "FAIL macro-accesses: the workload did not pass or counted nothing (exit $$status, log $(MACRO_ACCESS_LOG))"; \
	    exit 1; \
	  fi
	@{ echo "# Written by make macro-accesses from $(MACRO_ACCESS_NETLIST), test $(MACRO_ACCESS_TEST)"; \
	   printf 'pin\tedges\taccesses\tunknown\tspan_ns\n'; \
	   grep "^ACCESSES " $(MACRO_ACCESS_LOG) | tr -d '\\' | sed 's/ \././' \
	     | awk '{ sub(/^dptx_tb\.dut\./, "", $$2); sub(/\.u_access_monitor$$/, "", $$2); \
	              print $$2 "." $$3 "\t" $$4 "\t" $$5 "\t" $$6 "\t" $$7 }'; } > $@.new
	@mv $@.new $@
