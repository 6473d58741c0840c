# ======================================================================
# proof.mk
# Equivalence legs of the macro access proof
# ======================================================================

# Each leg compares two designs whose register file macros are replaced
# by the access model of tests/cases, with the model's record and word
# boxes compared at their pins. The RTL legs synthesize with the model in
# place of the macros. The synth and gate fault legs take netlists of the
# flow's own synthesis, whose macro cells resolve to the model's gates
# once the macro libraries are left out.
PROOF_THREADS ?= 4
PROOF_DIR      = $(realpath $(FLOW_DIR))/proof/$(FLOW_VARIANT)
PROOF_MODEL   := $(PROJECT_DIR)/tests/cases/macro_access_model.v
PROOF_FAULT   := $(PROJECT_DIR)/tests/cases/macro_gate_misses_write_fault.patch
PROOF_LIBS     = $(filter-out %/fakeregfile_128x64.lib %/fakeregfile_64x64.lib,$(SLOW_LIB_FILES))
PROOF_BOXES   := --blackbox access_record_128x64 --blackbox access_record_64x64 --blackbox stored_word
PROOF_LEGS    := rtl_forward rtl_reverse synth gate_fault
PROOF_MODEL_GATES := fakeregfile_128x64.v fakeregfile_64x64.v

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

# $(call proof_job,LEG,CANDIDATE FILES,HINTS[,MODULES])
# A synthesis stage that instantiates macro cells is read only with the
# model's gates and boxes beside it, so MODULES are added to every stage
# file that the hints' ladder names. Without them the checker leaves the
# ladder out and searches unguided, which passed in under a minute or ran
# past 14 min on the same inputs.
proof_job = cp -r $(3) $(PROOF_DIR)/$(1)/in/hints && \
  $(if $(4),for stage in $$(awk '$$1 == "stage" {print $$3}' $(PROOF_DIR)/$(1)/in/hints/ladder.txt); do \
    cat $(foreach file,$(4),$(PROOF_DIR)/$(1)/in/$(file)) >> $(PROOF_DIR)/$(1)/in/hints/$$stage || exit 1; done &&) sed \
  -e "s|@CANDIDATE@|$(foreach file,$(2),'in/$(file)',) 'in/ref.v.boxes'|" \
  -e 's|@LIBS@|$(foreach lib,$(PROOF_LIBS),"$(lib)",)|; s|,\]|]|' -e 's|@THREADS@|$(PROOF_THREADS)|' \
  $(PROJECT_DIR)/tools/macro_proof.yaml > $(PROOF_DIR)/$(1)/job.yaml

STAGED_RTL = $(addprefix $(PROOF_DIR)/staged/,$(RTL_FILES))
FAULT_RTL  = $(addprefix $(PROOF_DIR)/gate_fault_rtl/,$(RTL_FILES))

# The synth leg reads the flow's netlist, the one that sign-off's equiv
# compares with the final netlist, and the hints its synthesis wrote.
# The gate fault goes through the flow's synthesis with the same script
# and settings. Each leg runs once, and only a verdict passes.
.PHONY: macro-proof-equiv
macro-proof-equiv: $(SYNTH_NETLIST)
	rm -rf $(addprefix $(PROOF_DIR)/,$(PROOF_LEGS) synth_current synth_staged synth_fault model gate_fault_rtl)
	mkdir -p $(foreach leg,$(PROOF_LEGS),$(PROOF_DIR)/$(leg)/in) $(PROOF_DIR)/model $(PROOF_DIR)/synth_fault
	mkdir -p $(PROOF_DIR)/gate_fault_rtl
	cp -r $(PROJECT_DIR)/rtl $(PROOF_DIR)/gate_fault_rtl/rtl
	patch -s -d $(PROOF_DIR)/gate_fault_rtl -p1 < $(PROOF_FAULT)
	$(call proof_synth,synth_current,$(abspath $(RTL_FILES)))
	$(call proof_synth,synth_staged,$(STAGED_RTL))
	$(call synth_run,$(PROOF_DIR)/synth_fault,$(FAULT_RTL))
	for size in 128x64 64x64; do \
	  $(SYNTH_EXE) --top fakeregfile_$$size $(foreach lib,$(PROOF_LIBS),--lib $(lib)) --threads $(PROOF_THREADS) \
	    --same-polarity --dont-use "ICG*" -o $(PROOF_DIR)/model/fakeregfile_$$size.v $(PROOF_MODEL) \
	    > $(PROOF_DIR)/model/fakeregfile_$$size.log 2>&1 || exit 1; \
	done
	$(call proof_reference,rtl_forward,,$(STAGED_RTL))
	$(call proof_reference,rtl_reverse,,$(abspath $(RTL_FILES)))
	$(call proof_reference,synth,,$(STAGED_RTL))
	$(call proof_reference,gate_fault,,$(STAGED_RTL))
	cp $(PROOF_DIR)/synth_current/$(DESIGN_NAME).v $(PROOF_DIR)/rtl_forward/in/net.v
	cp $(PROOF_DIR)/synth_staged/$(DESIGN_NAME).v $(PROOF_DIR)/rtl_reverse/in/net.v
	cp $(SYNTH_NETLIST) $(PROOF_DIR)/synth/in/net.v
	cp $(PROOF_DIR)/synth_fault/$(DESIGN_NAME).v $(PROOF_DIR)/gate_fault/in/net.v
	cp $(addprefix $(PROOF_DIR)/model/,$(PROOF_MODEL_GATES)) $(PROOF_DIR)/synth/in/
	cp $(addprefix $(PROOF_DIR)/model/,$(PROOF_MODEL_GATES)) $(PROOF_DIR)/gate_fault/in/
	echo "$$(sha256sum < $(SYNTH_NETLIST) | cut -d' ' -f1) $(SYNTH_NETLIST:$(PROJECT_DIR)/%=%)" > $(PROOF_DIR)/synth/netlist.sha256
	$(call proof_job,rtl_forward,net.v,$(PROOF_DIR)/synth_current/hints)
	$(call proof_job,rtl_reverse,net.v,$(PROOF_DIR)/synth_staged/hints)
	$(call proof_job,synth,net.v $(PROOF_MODEL_GATES),$(SYNTH_DIR)/hints,$(PROOF_MODEL_GATES) ref.v.boxes)
	$(call proof_job,gate_fault,net.v $(PROOF_MODEL_GATES),$(PROOF_DIR)/synth_fault/hints,$(PROOF_MODEL_GATES) ref.v.boxes)
	for leg in $(PROOF_LEGS); do \
	  cd $(PROOF_DIR)/$$leg || exit 1; \
	  start=$$(date +%s); $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; echo $$? > exit; \
	  echo $$(( $$(date +%s) - start )) > seconds; \
	done
	$(PYTHON_EXE) $(PROJECT_DIR)/tools/proof_summary.py $(PROOF_DIR) $(PROOF_LEGS)
