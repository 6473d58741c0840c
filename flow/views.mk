# ======================================================================
# views.mk
# Hand-off views of the routed block
# ======================================================================

VIEWS_DIR     := $(PROJECT_DIR)/build/views
VIEWS_DB      := $(RESULTS_DIR)/6_final.odb
VIEWS_SCRIPT  := $(PROJECT_DIR)/flow/views.tcl
VIEW_CORNERS  := ss tt ff
VIEW_MODES    := func shift

TYPICAL_LIB_FILES = $(call cached_setting,TYPICAL_LIB_FILES,$(call flow_setting,TC_NLDM_LIB_FILES) $(call flow_setting,ADDITIONAL_LIBS))
VIEWS_RCX_RULES   = $(call cached_setting,VIEWS_RCX_RULES,$(call flow_setting,RCX_RULES))

view_libs_ss = $(SLOW_LIB_FILES)
view_libs_tt = $(TYPICAL_LIB_FILES)
view_libs_ff = $(FAST_LIB_FILES)

VIEW_FILES := $(VIEWS_DIR)/$(DESIGN_NAME).gds \
              $(VIEWS_DIR)/$(DESIGN_NAME).lef \
              $(VIEWS_DIR)/$(DESIGN_NAME).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)

# A change of routed database, such as another variant, writes the
# views again even where they are newer
VIEWS_SOURCE := $(VIEWS_DIR)/work/source.txt
$(shell mkdir -p $(VIEWS_DIR)/work; echo "$(VIEWS_DB)" | cmp -s - $(VIEWS_SOURCE) \
  || echo "$(VIEWS_DB)" > $(VIEWS_SOURCE))

VIEWS_ENV = env VIEWS_DIR=$(VIEWS_DIR) DESIGN_NAME=$(DESIGN_NAME) FINAL_DB=$(VIEWS_DB)

.PHONY: views views-check

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The checks run every time; the views are written again only when the
# routed database or the script changes.
views: $(VIEW_FILES)
	$(views_check)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES))

views-check:
	$(views_check)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/6_final.gds $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# LEF abstract with the M7 bands open, and the netlist
$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v &: $(VIEWS_DB) $(VIEWS_SCRIPT) $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_STEP=layout \
	  $(OPENROAD_EXE) -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/layout.log 2>&1 \
	  || { rm -f $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v; tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }
	grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/layout.log

# SPEF and Liberty of one corner, in a session of its own
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DB) $(VIEWS_SCRIPT) $(VIEWS_SOURCE) $(SDC_FUNC)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	$(VIEWS_ENV) VIEWS_STEP=corner CORNER=$* LIB_FILES="$(view_libs_$*)" \
	    SDC_FILE=$(SDC_FUNC) RCX_RULES=$(VIEWS_RCX_RULES) \
	  $(OPENROAD_EXE) -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/corner_$*.log 2>&1 \
	  || { rm -f $(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib $(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef; tail -20 $(VIEWS_DIR)/logs/corner_$*.log; exit 1; }

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The abstract is read with the platform's LEF in OpenROAD, and each
# timing view alone in OpenSTA, each in a fresh session; the last step
# compares the corners. Every step runs, and any failure fails the target.
define views_check
mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
rm -f $(VIEWS_DIR)/work/figures_*.txt
status=0; \
$(VIEWS_ENV) VIEWS_STEP=check_lef LEF_FILES="$(FLOW_LEFS)" \
  openroad -exit -no_splash $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_lef.log 2>&1 || status=1; \
grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_lef.log || { tail -10 $(VIEWS_DIR)/logs/check_lef.log; status=1; }; \
for corner in $(VIEW_CORNERS); do \
  $(VIEWS_ENV) VIEWS_STEP=check_liberty CORNER=$$corner \
    sta -no_init -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_liberty_$$corner.log 2>&1 || status=1; \
  grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_liberty_$$corner.log || { tail -10 $(VIEWS_DIR)/logs/check_liberty_$$corner.log; status=1; }; \
done; \
$(foreach corner,$(VIEW_CORNERS),$(call spef_check,$(corner))) \
$(VIEWS_ENV) VIEWS_STEP=check_corners \
  sta -no_init -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_corners.log 2>&1 || status=1; \
grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_corners.log || { tail -10 $(VIEWS_DIR)/logs/check_corners.log; status=1; }; \
$(PYTHON_EXE) -c '$(GDS_CHECK)' $(VIEWS_DIR)/$(DESIGN_NAME).gds $(DESIGN_NAME) \
  $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(VIEWS_DIR)/$(DESIGN_NAME).lef) || status=1; \
exit $$status
endef

# The corner's cell libraries differ, so make writes each command
spef_check = $(VIEWS_ENV) VIEWS_STEP=check_spef CORNER=$(1) LIB_FILES="$(view_libs_$(1))" \
    sta -no_init -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_spef_$(1).log 2>&1 || status=1; \
  grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_spef_$(1).log || { tail -10 $(VIEWS_DIR)/logs/check_spef_$(1).log; status=1; };

# One top cell, named as the design, of the abstract's size
GDS_CHECK = import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); \
  tops = [cell.name for cell in layout.top_cells()]; box = layout.top_cells()[0].dbbox(); \
  ok = tops == [sys.argv[2]] and len(sys.argv) == 5 and abs(box.width() - float(sys.argv[3])) < 1e-3 and abs(box.height() - float(sys.argv[4])) < 1e-3; \
  print("%s gds: top cells %s, %.3f by %.3f um, abstract %s" % ("PASS" if ok else "FAIL", " ".join(tops), box.width(), box.height(), " by ".join(sys.argv[3:]))); \
  sys.exit(0 if ok else 1)
