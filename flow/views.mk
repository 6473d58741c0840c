# ======================================================================
# views.mk
# Hand-off views of the routed block
# ======================================================================

# The derivative, built as the south variants, gives its views a cell
# name of its own and writes them to folders of their own
ifneq ($(filter south%,$(FLOW_VARIANT)),)
VIEW_NAME       := $(DESIGN_NAME)_south
VIEWS_DIR       := $(PROJECT_DIR)/build/views_south
HANDOFF_BUILD   := $(PROJECT_DIR)/build/handoff_south
HANDOFF_DIR     := $(PROJECT_DIR)/handoff/south
else
VIEW_NAME       := $(DESIGN_NAME)
VIEWS_DIR       := $(PROJECT_DIR)/build/views
HANDOFF_BUILD   := $(PROJECT_DIR)/build/handoff
HANDOFF_DIR     := $(PROJECT_DIR)/handoff
endif

VIEWS_DB        := $(RESULTS_DIR)/6_final.odb
VIEWS_SCRIPT    := $(PROJECT_DIR)/flow/views.tcl
COMPARE_SCRIPT  := $(PROJECT_DIR)/flow/views_compare.tcl
VIEW_CORNERS    := ss tt ff
VIEW_MODES      := func shift
COMPARE_CORNERS := ss ff
COMPARE_MODES   := func
CLOCK_CORNERS   := slow fast
VIEWS_THREADS   := 4

TYPICAL_LIB_FILES = $(call cached_setting,TYPICAL_LIB_FILES,$(call flow_setting,TC_NLDM_LIB_FILES) $(call flow_setting,ADDITIONAL_LIBS))
VIEWS_RCX_RULES   = $(call cached_setting,VIEWS_RCX_RULES,$(call flow_setting,RCX_RULES))

view_libs_ss = $(SLOW_LIB_FILES)
view_libs_tt = $(TYPICAL_LIB_FILES)
view_libs_ff = $(FAST_LIB_FILES)

# The timing views are written from the mode's SDC without its
# set_driving_cell lines
model_sdc = $(VIEWS_DIR)/work/$(DESIGN_NAME)_$(1)_model.sdc

CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(VIEWS_DIR)/clock_report_$(corner).rpt)

VIEW_FILES := $(VIEWS_DIR)/$(VIEW_NAME).gds \
              $(VIEWS_DIR)/$(VIEW_NAME).lef \
              $(VIEWS_DIR)/$(VIEW_NAME).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner).spef) \
              $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_NAME)_$(corner)_$(mode).lib)) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(VIEW_NAME)_$(mode).sdc)

# A change of routed database, such as another variant, writes the
# views again even where they are newer
VIEWS_SOURCE := $(VIEWS_DIR)/work/source.txt
$(shell mkdir -p $(VIEWS_DIR)/work; echo "$(VIEWS_DB)" | cmp -s - $(VIEWS_SOURCE) \
  || echo "$(VIEWS_DB)" > $(VIEWS_SOURCE))

VIEWS_ENV = env VIEWS_DIR=$(VIEWS_DIR) VIEW_NAME=$(VIEW_NAME) FINAL_DB=$(VIEWS_DB)

.PHONY: views views-check views-compare

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The checks, the port comparison and the clock reports run every time,
# and any failure among them fails the target once all have run. The
# views are written again only when the routed database, the
# constraints or the script change.
views: $(VIEW_FILES) $(VIEWS_DIR)/work/unloaded_inputs.txt
	status=0; \
	$(views_check) \
	$(views_compare) \
	$(views_clock_reports) \
	cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES) $(CLOCK_REPORTS)); \
	exit $$status

views-check:
	status=0; \
	$(views_check) \
	exit $$status

views-compare:
	status=0; \
	$(views_compare) \
	exit $$status

# The routed GDS, whose one top cell takes the view name where that is
# not the design's. The renamed copy is written without time stamps.
GDS_RENAME = import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); \
  tops = [cell.name for cell in layout.top_cells()]; \
  tops == [sys.argv[3]] and not layout.has_cell(sys.argv[4]) \
    or sys.exit("FAIL gds name: top cells %s in %s, not %s alone" % (" ".join(tops), sys.argv[1], sys.argv[3])); \
  layout.rename_cell(layout.top_cell().cell_index(), sys.argv[4]); \
  options = db.SaveLayoutOptions(); options.gds2_write_timestamps = False; \
  layout.write(sys.argv[2], options); \
  print("PASS gds name: top cell %s written as %s" % (sys.argv[3], sys.argv[4]))

$(VIEWS_DIR)/$(VIEW_NAME).gds: $(RESULTS_DIR)/6_final.gds $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)
	$(if $(filter $(DESIGN_NAME),$(VIEW_NAME)),cp $< $@,$(PYTHON_EXE) -c '$(GDS_RENAME)' $< $@ $(DESIGN_NAME) $(VIEW_NAME) || { rm -f $@; exit 1; })

# Run-time copy of a mode's SDC for the timing views
$(call model_sdc,%): $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_%.sdc
	mkdir -p $(VIEWS_DIR)/work
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	! grep -n set_driving_cell $@ || { rm -f $@; echo "set_driving_cell left in $@"; exit 1; }

# Port constraints of a mode for the top
$(VIEWS_DIR)/$(VIEW_NAME)_%.sdc: $(call model_sdc,%) $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_SCRIPT)
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_STEP=handoff_sdc MODE=$* LIB_FILES="$(SLOW_LIB_FILES)" SDC_FILE=$< \
	  sta -threads $(VIEWS_THREADS) -no_init -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/handoff_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_DIR)/logs/handoff_$*.log; exit 1; }
	grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/handoff_$*.log

# LEF abstract with the M7 bands open, the netlist, and the inputs that
# reach no cell
$(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/work/unloaded_inputs.txt &: $(VIEWS_DB) $(VIEWS_SCRIPT) $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	$(VIEWS_ENV) VIEWS_STEP=layout \
	  $(OPENROAD_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/layout.log 2>&1 \
	  || { rm -f $(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_DIR)/$(VIEW_NAME).v $(VIEWS_DIR)/work/unloaded_inputs.txt; tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }
	grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/layout.log

# SPEF of one corner
$(VIEWS_DIR)/$(VIEW_NAME)_%.spef: $(VIEWS_DB) $(VIEWS_SCRIPT) $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEWS_STEP=parasitics CORNER=$* RCX_RULES=$(VIEWS_RCX_RULES) \
	  $(OPENROAD_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/parasitics_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_DIR)/logs/parasitics_$*.log; exit 1; }

# Liberty view of one corner and mode, in a session of its own
define timing_view
$(VIEWS_DIR)/$(VIEW_NAME)_$(1)_$(2).lib: $(VIEWS_DIR)/$(VIEW_NAME)_$(1).spef $(call model_sdc,$(2)) $(VIEWS_DB) $(VIEWS_SCRIPT)
	mkdir -p $(VIEWS_DIR)/logs
	$$(VIEWS_ENV) VIEWS_STEP=timing CORNER=$(1) MODE=$(2) LIB_FILES="$$(view_libs_$(1))" SDC_FILE=$(call model_sdc,$(2)) \
	  $$(OPENROAD_EXE) -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/timing_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(VIEWS_DIR)/logs/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call timing_view,$(corner),$(mode)))))

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The abstract is read with the platform's LEF in OpenROAD, and each
# timing view alone in OpenSTA, each in a fresh session; the last steps
# compare the corners of each mode.
define views_check
mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work; \
rm -f $(VIEWS_DIR)/work/figures_*.txt; \
$(VIEWS_ENV) VIEWS_STEP=check_lef LEF_FILES="$(FLOW_LEFS)" \
  openroad -threads $(VIEWS_THREADS) -exit -no_splash $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_lef.log 2>&1 || status=1; \
grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_lef.log || { tail -10 $(VIEWS_DIR)/logs/check_lef.log; status=1; }; \
for mode in $(VIEW_MODES); do \
  for corner in $(VIEW_CORNERS); do \
    $(VIEWS_ENV) VIEWS_STEP=check_liberty CORNER=$$corner MODE=$$mode \
      sta -threads $(VIEWS_THREADS) -no_init -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_liberty_$${corner}_$$mode.log 2>&1 || status=1; \
    grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_liberty_$${corner}_$$mode.log || { tail -10 $(VIEWS_DIR)/logs/check_liberty_$${corner}_$$mode.log; status=1; }; \
  done; \
  $(VIEWS_ENV) VIEWS_STEP=check_corners MODE=$$mode \
    sta -threads $(VIEWS_THREADS) -no_init -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_corners_$$mode.log 2>&1 || status=1; \
  grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_corners_$$mode.log || { tail -10 $(VIEWS_DIR)/logs/check_corners_$$mode.log; status=1; }; \
done; \
$(foreach corner,$(VIEW_CORNERS),$(call spef_check,$(corner))) \
$(PYTHON_EXE) -c '$(GDS_CHECK)' $(VIEWS_DIR)/$(VIEW_NAME).gds $(VIEW_NAME) \
  $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' $(VIEWS_DIR)/$(VIEW_NAME).lef) || status=1;
endef

# The corner's cell libraries differ, so make writes each command
spef_check = $(VIEWS_ENV) VIEWS_STEP=check_spef CORNER=$(1) LIB_FILES="$(view_libs_$(1))" \
    sta -threads $(VIEWS_THREADS) -no_init -exit $(VIEWS_SCRIPT) > $(VIEWS_DIR)/logs/check_spef_$(1).log 2>&1 || status=1; \
  grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/check_spef_$(1).log || { tail -10 $(VIEWS_DIR)/logs/check_spef_$(1).log; status=1; };

# One top cell, named as the view, of the abstract's size
GDS_CHECK = import sys, klayout.db as db; \
  layout = db.Layout(); layout.read(sys.argv[1]); \
  tops = [cell.name for cell in layout.top_cells()]; box = layout.top_cells()[0].dbbox(); \
  ok = tops == [sys.argv[2]] and len(sys.argv) == 5 and abs(box.width() - float(sys.argv[3])) < 1e-3 and abs(box.height() - float(sys.argv[4])) < 1e-3; \
  print("%s gds: top cells %s, %.3f by %.3f um, abstract %s" % ("PASS" if ok else "FAIL", " ".join(tops), box.width(), box.height(), " by ".join(sys.argv[3:]))); \
  sys.exit(0 if ok else 1)

# ----------------------------------------------------------------------
# Port comparison
# ----------------------------------------------------------------------

# The functional views at SS and FF against the routed block with the
# same corner's SPEF. The block side runs in the layout tool, which reads
# the routed database; the view side runs in OpenSTA. The shift views
# relate every arc to ls_clk and are compared only on request, with
# COMPARE_MODES="func shift".
compare_block = $(VIEWS_ENV) COMPARE_SIDE=block CORNER=$(1) MODE=$(2) LIB_FILES="$(view_libs_$(1))" \
    SDC_FILE=$(call model_sdc,$(2)) \
    $(OPENROAD_EXE) -threads $(VIEWS_THREADS) -exit $(COMPARE_SCRIPT) > $(VIEWS_DIR)/logs/compare_block_$(1)_$(2).log 2>&1 || status=1; \
  grep -h -E "^(PASS|FAIL)" $(VIEWS_DIR)/logs/compare_block_$(1)_$(2).log || { tail -10 $(VIEWS_DIR)/logs/compare_block_$(1)_$(2).log; status=1; };

# The view side; a third argument names another Liberty view and folder
compare_view = $(VIEWS_ENV) COMPARE_SIDE=view CORNER=$(1) MODE=$(2) \
    SDC_FILE=$(VIEWS_DIR)/$(VIEW_NAME)_$(2).sdc DERATE_SDC=$(call model_sdc,$(2)) \
    $(if $(3),VIEW_LIB=$(3) OUT_DIR=$(dir $(3))) \
    sta -threads $(VIEWS_THREADS) -no_init -exit $(COMPARE_SCRIPT)

define views_compare
mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work; \
rm -f $(VIEWS_DIR)/work/compare_*; \
$(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),$(call compare_block,$(corner),$(mode)) \
$(call compare_view,$(corner),$(mode)) > $(VIEWS_DIR)/logs/compare_view_$(corner)_$(mode).log 2>&1 || status=1; \
grep -h -E "^(PASS|FAIL|NOTE)" $(VIEWS_DIR)/logs/compare_view_$(corner)_$(mode).log || { tail -10 $(VIEWS_DIR)/logs/compare_view_$(corner)_$(mode).log; status=1; }; \
))
endef

# ----------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------

# The reports of make clock-report go with the views; it runs again when
# a report is missing or older than the routed layout. It fails while a
# target is missed, such as the insertion, so its status is left aside
# and each copied report's FAIL lines fail the views instead.
CLOCK_LAYOUT := $(RESULTS_DIR)/6_final.def

define views_clock_reports
fresh=1; \
for corner in $(CLOCK_CORNERS); do \
  [ $(CHECK_DIR)/clock_report_$$corner.rpt -nt $(CLOCK_LAYOUT) ] || fresh=0; \
done; \
if [ $$fresh = 0 ]; then \
  $(MAKE) --no-print-directory clock-report > $(VIEWS_DIR)/logs/clock_report.log 2>&1; \
fi; \
for corner in $(CLOCK_CORNERS); do \
  report=$(CHECK_DIR)/clock_report_$$corner.rpt; \
  if [ $$report -nt $(CLOCK_LAYOUT) ] && cp $$report $(VIEWS_DIR)/clock_report_$$corner.rpt; then \
    sed -n "s/^\(PASS\|FAIL\) /\1 clock report $$corner, /p" $$report; \
    grep -q "^PASS" $$report && ! grep -q "^FAIL" $$report || status=1; \
  else \
    echo "FAIL clock report $$corner: no report newer than $(notdir $(CLOCK_LAYOUT)), see $(VIEWS_DIR)/logs/clock_report.log"; \
    rm -f $(VIEWS_DIR)/clock_report_$$corner.rpt; status=1; \
  fi; \
done;
endef

# ----------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------

# The files that the top takes, written to build/handoff from the views:
# the abstract, the netlist, Liberty for each corner and mode, the SDC
# of each mode, the clock reports (slow is SS, fast is FF) and the
# block's GDS, gzipped, from make views' files. The writer's stamp line goes, as it names the
# tool and not the design. handoff/ in the repository holds the
# release's copy, and sign-off's rebuilt check compares the two; make
# handoff-update copies a new build over it. The derivative's files go
# to build/handoff_south and handoff/south.
HANDOFF_TEXT  := $(VIEW_NAME).lef $(VIEW_NAME).v \
                 $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(corner)_$(mode).lib)) \
                 $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc) \
                 $(notdir $(CLOCK_REPORTS))
HANDOFF_FILES := $(HANDOFF_TEXT) $(VIEW_NAME).gds.gz

.PHONY: handoff handoff-update
handoff:
	cd $(VIEWS_DIR) && ls $(HANDOFF_TEXT) $(VIEW_NAME).gds > /dev/null || { echo "run make views first"; exit 1; }
	rm -rf $(HANDOFF_BUILD)
	mkdir -p $(HANDOFF_BUILD)
	for file in $(HANDOFF_TEXT); do \
	  sed '/generated-by: /d' $(VIEWS_DIR)/$$file > $(HANDOFF_BUILD)/$$file || exit 1; \
	done
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/gds_block.py $(VIEWS_DIR)/$(VIEW_NAME).gds \
	  $(HANDOFF_BUILD)/$(VIEW_NAME).gds $(HANDOFF_BUILD)/gds_checksums.txt
	gzip -n -9 $(HANDOFF_BUILD)/$(VIEW_NAME).gds
	cd $(HANDOFF_BUILD) && ls -l $(HANDOFF_FILES)

handoff-update:
	test -f $(HANDOFF_BUILD)/$(VIEW_NAME).gds.gz || { echo "run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cd $(HANDOFF_BUILD) && cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
