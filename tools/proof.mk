# ======================================================================
# proof.mk
# Equivalence legs of the macro access proof
# ======================================================================

# Each leg compares two designs whose register file macros are replaced
# by the access model of tests/cases, with the model's record and word
# boxes compared at their pins. The macro libraries are left out, so that
# the macro cells of a netlist resolve to the model.
PROOF_THREADS ?= 4
PROOF_DIR      = $(realpath $(FLOW_DIR))/proof/$(FLOW_VARIANT)
PROOF_MODEL   := $(PROJECT_DIR)/tests/cases/macro_access_model.v
PROOF_FAULT   := $(PROJECT_DIR)/tests/cases/macro_gate_misses_write_fault.patch
PROOF_LIBS     = $(filter-out %/fakeregfile_128x64.lib %/fakeregfile_64x64.lib,$(SLOW_LIB_FILES))
PROOF_BOXES   := --blackbox access_record_128x64 --blackbox access_record_64x64 --blackbox stored_word
PROOF_LEGS    := rtl_forward rtl_reverse final gate_fault

# The budget steers the search as well as ending it: the final leg of
# dptx found no relation in three attempts of 7 min each and then passed
# in 55 s with 30 min, on the same inputs (record signoff-1.7). The jobs
# therefore keep 30 min, and a leg with no answer runs once more. Every
# attempt is kept and listed, and only a verdict passes.
PROOF_ATTEMPTS ?= 2

# $(call proof_reference,LEG,OPTIONS,SOURCES)
proof_reference = $(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(PROOF_LIBS),--lib $(lib)) \
  $(PROOF_BOXES) $(2) --findings $(PROOF_DIR)/$(1)/in/ref.findings -o $(PROOF_DIR)/$(1)/in/ref.v \
  $(3) $(PROOF_MODEL) > $(PROOF_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(PROOF_DIR)/$(1)/ref.log; exit 1; }

# $(call proof_synth,FOLDER,SOURCES)
proof_synth = mkdir -p $(PROOF_DIR)/$(1) && env DESIGN_NAME=$(DESIGN_NAME) \
  SYNTH_RTL_FILES="$(2) $(PROOF_MODEL)" SYNTH_LIB_FILES="$(PROOF_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
  SYNTH_THREADS=$(PROOF_THREADS) SYNTH_OUT_DIR=$(PROOF_DIR)/$(1) SDC_FILE=$(SDC_FUNC) EDA_NO_STAMP=1 \
  $(SYNTH_EXE) --run-record $(PROOF_DIR)/$(1)/run.json $(SYNTH_SCRIPT) > $(PROOF_DIR)/$(1).log 2>&1 \
  || { tail -20 $(PROOF_DIR)/$(1).log; exit 1; }

# $(call proof_job,LEG,CANDIDATE FILES,HINTS), with no hints when HINTS is empty
proof_job = $(if $(3),cp -r $(3) $(PROOF_DIR)/$(1)/in/hints &&) sed $(if $(3),,-e '/^hints:/d') \
  -e "s|@CANDIDATE@|$(foreach file,$(2),'in/$(file)',) 'in/ref.v.boxes'|" \
  -e 's|@LIBS@|$(foreach lib,$(PROOF_LIBS),"$(lib)",)|; s|,\]|]|' -e 's|@THREADS@|$(PROOF_THREADS)|' \
  $(PROJECT_DIR)/tools/macro_proof.yaml > $(PROOF_DIR)/$(1)/job.yaml

STAGED_RTL = $(addprefix $(PROOF_DIR)/staged/,$(RTL_FILES))
FAULT_RTL  = $(addprefix $(PROOF_DIR)/gate_fault_rtl/,$(RTL_FILES))

.PHONY: macro-proof-equiv
macro-proof-equiv:
	rm -rf $(addprefix $(PROOF_DIR)/,$(PROOF_LEGS) synth_current synth_staged synth_fault model gate_fault_rtl)
	mkdir -p $(foreach leg,$(PROOF_LEGS),$(PROOF_DIR)/$(leg)/in) $(PROOF_DIR)/model
	mkdir -p $(PROOF_DIR)/gate_fault_rtl
	cp -r $(PROJECT_DIR)/rtl $(PROOF_DIR)/gate_fault_rtl/rtl
	patch -s -d $(PROOF_DIR)/gate_fault_rtl -p1 < $(PROOF_FAULT)
	$(call proof_synth,synth_current,$(abspath $(RTL_FILES)))
	$(call proof_synth,synth_staged,$(STAGED_RTL))
	$(call proof_synth,synth_fault,$(FAULT_RTL))
	for size in 128x64 64x64; do \
	  $(SYNTH_EXE) --top fakeregfile_$$size $(foreach lib,$(PROOF_LIBS),--lib $(lib)) --threads $(PROOF_THREADS) \
	    --same-polarity --dont-use "ICG*" -o $(PROOF_DIR)/model/fakeregfile_$$size.v $(PROOF_MODEL) \
	    > $(PROOF_DIR)/model/fakeregfile_$$size.log 2>&1 || exit 1; \
	done
	env EQUIV_DB=$(RESULTS_DIR)/6_final.odb EQUIV_NETLIST=$(PROOF_DIR)/final/in/net.v \
	  $(OPENROAD_EXE) -exit $(PROJECT_DIR)/scripts/write_equiv_netlist.tcl > $(PROOF_DIR)/final/netlist.log 2>&1 \
	  || { tail -20 $(PROOF_DIR)/final/netlist.log; exit 1; }
	$(call proof_reference,rtl_forward,,$(STAGED_RTL))
	$(call proof_reference,rtl_reverse,,$(abspath $(RTL_FILES)))
	$(call proof_reference,final,--remove-port scan_out,$(STAGED_RTL))
	$(call proof_reference,gate_fault,,$(STAGED_RTL))
	cp $(PROOF_DIR)/synth_current/$(DESIGN_NAME).v $(PROOF_DIR)/rtl_forward/in/net.v
	cp $(PROOF_DIR)/synth_staged/$(DESIGN_NAME).v $(PROOF_DIR)/rtl_reverse/in/net.v
	cp $(PROOF_DIR)/synth_fault/$(DESIGN_NAME).v $(PROOF_DIR)/gate_fault/in/net.v
	cp $(PROOF_DIR)/model/fakeregfile_*.v $(PROOF_DIR)/final/in/
	$(call proof_job,rtl_forward,net.v,$(PROOF_DIR)/synth_current/hints)
	$(call proof_job,rtl_reverse,net.v,$(PROOF_DIR)/synth_staged/hints)
	$(call proof_job,final,net.v fakeregfile_128x64.v fakeregfile_64x64.v,)
	$(call proof_job,gate_fault,net.v,$(PROOF_DIR)/synth_fault/hints)
	for leg in $(PROOF_LEGS); do \
	  cd $(PROOF_DIR)/$$leg || exit 1; rm -f attempts; \
	  for attempt in $$(seq $(PROOF_ATTEMPTS)); do \
	    start=$$(date +%s); $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; code=$$?; \
	    echo $$code > exit; echo $$(( $$(date +%s) - start )) > seconds; \
	    echo "$$attempt $$code $$(cat seconds)" >> attempts; \
	    cp equiv.log equiv.$$attempt.log; cp report.json report.$$attempt.json; \
	    test $$code -eq 2 || break; \
	  done; \
	done
	$(PYTHON_EXE) $(PROJECT_DIR)/tools/proof_summary.py $(PROOF_DIR) $(PROOF_LEGS)
