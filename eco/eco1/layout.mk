# Layout of ECO 1

ECO1_BUILD ?= build/eco1
ECO1_SRC ?= $(ECO1_BUILD)/src
ECO1_THREADS := 4
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_DIR := $(ECO1_BUILD)/layout
ECO1_START := $(BUILD)/final.odb
ECO1_RTL = $(ECO1_SRC)/rtl/fext_pkg.sv $(filter-out %/fext_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_FUNC_SDC := $(ECO1_SRC)/constraints/fext_func.sdc
ECO1_SHIFT_SDC := $(ECO1_SRC)/constraints/fext_shift.sdc
ECO1_DB := $(ECO1_DIR)/eco.odb
ECO1_CORNERS := slow fast
# The capture step runs once the capture constraints are in the sources.
ECO1_CAPTURE_SDC ?= $(if $(wildcard constraints/fext_capture.sdc),$(ECO1_SRC)/constraints/fext_capture.sdc)
ECO1_CAPTURE_START := $(if $(ECO1_CAPTURE_SDC),$(ECO1_CORNERS:%=$(ECO1_DIR)/capture_start_%.tsv))

.PHONY: eco1 eco1-synth eco1-layout eco1-capture eco1-equiv

eco1: eco1-layout eco1-capture eco1-synth

# Synthesis netlist of the patched RTL
# The release synthesis netlist with the clamp spliced in, as the layout has it.
# A new synthesis of the patched RTL gives other gates in the twiddle
# multipliers, and the equivalence proof of the layout against it left 343
# registers undecided; against this netlist the proof meets the same
# structure as the release's. The sign-off's rtl check compares the layout
# with the patched RTL itself.
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH)/1_synth.v
ECO1_SYNTH_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC) $(CFG) flow/setup.tcl flow/eco1.cfg.tcl flow/eco1_synth.tcl

$(ECO1_SYNTH):
	mkdir -p $@

$(ECO1_SYNTH)/synth.key: private THREADS := $(ECO1_THREADS)
$(ECO1_SYNTH)/synth.key: FORCE | $(ECO1_SYNTH)
	@test -r $(SYNTH_NETLIST) || { echo "$(SYNTH_NETLIST) is missing: make or copy the release build first"; exit 1; }
	$(call content_key,$(ECO1_SYNTH_INPUTS),$(PNR_VERSION))

$(ECO1_SYNTH_NETLIST): private THREADS := $(ECO1_THREADS)
$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH)/synth.key
	@echo "ECO 1 on the release synthesis netlist"
	FLOW_BUILD=$(ECO1_SYNTH) FLOW_SDC=$(FUNC_SDC) FLOW_SYNTH_START=$(SYNTH_NETLIST) FLOW_ECO1_NETLIST=$@.new \
	  $(LAYOUT) -log $(ECO1_SYNTH)/1_synth_eco1.log flow/eco1_synth.tcl > /dev/null 2>&1 || \
	  { tail -20 $(ECO1_SYNTH)/1_synth_eco1.log; exit 1; }
	@grep -E '^Clamp gates spliced' $(ECO1_SYNTH)/1_synth_eco1.log
	@mv $@.new $@

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_DIR):
	mkdir -p $@

# The ECO on the release layout
# The release layout is read, never made here: it is keyed by its content alone,
# so a different thread count cannot send make back through the base stages.
ECO1_LAYOUT_INPUTS = $(ECO1_START) $(BUILD)/final.spef $(ECO1_FUNC_SDC) $(ECO1_SHIFT_SDC) $(ECO1_CAPTURE_SDC) $(CFG) \
  flow/setup.tcl flow/eco1.cfg.tcl flow/eco1.tcl flow/eco1_capture.tcl

$(ECO1_DIR)/eco1.key: private THREADS := $(ECO1_THREADS)
$(ECO1_DIR)/eco1.key: FORCE | eco1-src $(ECO1_DIR)
	@test -r $(ECO1_START) || { echo "$(ECO1_START) is missing: make or copy the release layout first"; exit 1; }
	$(call content_key,$(ECO1_LAYOUT_INPUTS),$(PNR_VERSION))

# Capture-mode hold misses of the release layout, one session a corner
$(ECO1_DIR)/capture_start_%.tsv: private THREADS := $(ECO1_THREADS)
$(ECO1_DIR)/capture_start_%.tsv: $(ECO1_DIR)/eco1.key
	@echo "Capture hold of the release layout at the $* corner"
	FLOW_CORNER=$* FLOW_SDC=$(ECO1_CAPTURE_SDC) FLOW_CAPTURE_DB=$(ECO1_START) FLOW_CAPTURE_SPEF=$(BUILD)/final.spef \
	  FLOW_CAPTURE_MISSES=$@.new $(LAYOUT) -log $(ECO1_DIR)/capture_start_$*.log flow/eco1_capture.tcl > /dev/null 2>&1 || \
	  { tail -20 $(ECO1_DIR)/capture_start_$*.log; exit 1; }
	@grep -E '^(worst|Capture hold)' $(ECO1_DIR)/capture_start_$*.log
	@mv $@.new $@

$(ECO1_DB): private THREADS := $(ECO1_THREADS)
$(ECO1_DB): $(ECO1_DIR)/eco1.key $(ECO1_CAPTURE_START)
	@echo "ECO 1 on $(DESIGN)"
	@$(if $(ECO1_CAPTURE_SDC),,echo "No capture constraints: capture-mode hold is left as the release layout has it")
	FLOW_BUILD=$(ECO1_DIR) FLOW_SDC=$(ECO1_FUNC_SDC) FLOW_ECO_START=$(ECO1_START) \
	  $(if $(ECO1_CAPTURE_START),FLOW_CAPTURE_MISSES="$(ECO1_CAPTURE_START)") \
	  $(LAYOUT) -log $(ECO1_DIR)/7_eco1.log flow/eco1.tcl > /dev/null 2>&1 || { tail -20 $(ECO1_DIR)/7_eco1.log; exit 1; }
	@grep -E '^(Cells added|Fillers taken|Capture hold misses|Cells:)' $(ECO1_DIR)/7_eco1.log

# Final database, GDS and hand-off views of the patched layout, by the base rules
# The base rules run in the ECO's folder, with eco.odb taken as made, so make
# never looks for the stages before it.
eco1-layout: $(ECO1_DB)
	@$(MAKE) --no-print-directory BUILD=$(ECO1_DIR) THREADS=$(ECO1_THREADS) \
	  FUNC_SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(ECO1_SHIFT_SDC) $(if $(ECO1_CAPTURE_SDC),CAPTURE_SDC=$(ECO1_CAPTURE_SDC)) \
	  -o $(ECO1_DB) views

# Capture-mode hold of the patched layout, one session a corner
eco1-capture: private THREADS := $(ECO1_THREADS)
eco1-capture: eco1-layout
ifeq ($(ECO1_CAPTURE_SDC),)
	@echo "No capture constraints: capture-mode hold of the patched layout is not checked"
else
	@for corner in $(ECO1_CORNERS); do \
	  echo "Capture hold of the patched layout at the $$corner corner"; \
	  FLOW_CORNER=$$corner FLOW_SDC=$(ECO1_CAPTURE_SDC) FLOW_CAPTURE_DB=$(ECO1_DIR)/final.odb \
	    FLOW_CAPTURE_SPEF=$(ECO1_DIR)/final.spef FLOW_CAPTURE_MISSES=$(ECO1_DIR)/capture_final_$$corner.tsv \
	    FLOW_CAPTURE_MARGIN=0 $(LAYOUT) -log $(ECO1_DIR)/capture_final_$$corner.log flow/eco1_capture.tcl > /dev/null 2>&1 || \
	    { tail -20 $(ECO1_DIR)/capture_final_$$corner.log; exit 1; }; \
	  grep -E '^(worst|Capture hold)' $(ECO1_DIR)/capture_final_$$corner.log; \
	  if [ -s $(ECO1_DIR)/capture_final_$$corner.tsv ]; then echo "capture hold misses at $$corner"; exit 1; fi; \
	done
endif

# Equivalence of the patched layout's netlist with the patched RTL
# The release synthesis stages serve as the proof's hints, as the layout's
# netlist is the release's with the clamp spliced in.
eco1-equiv: eco1-layout
	EQUIV_STAGES=$(BUILD)/stages EQUIV_THREADS=$(ECO1_THREADS) \
	  $(EQUIVALENCE) $(ECO1_DIR)/views/$(DESIGN)_logic.v eco/eco1/design.json $(ECO1_BUILD)/equiv

# Copy the patched layout's views and crossing report into the work tree, to be
# committed, after a sign-off run on this build has passed
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_PUBLISHED := $(ECO1_VIEWS)/$(DESIGN).lef $(VIEW_CORNERS:%=$(ECO1_VIEWS)/$(DESIGN)_%.lib) \
  $(ECO1_VIEWS)/$(DESIGN)_func.sdc $(ECO1_VIEWS)/$(DESIGN)_shift.sdc $(ECO1_VIEWS)/$(DESIGN)_capture.sdc \
  $(ECO1_VIEWS)/$(DESIGN)_pins.csv

.PHONY: eco1-publish

eco1-publish: eco1-layout
	mkdir -p views/eco1 doc/reports
	cp $(ECO1_PUBLISHED) views/eco1/
	@test -r $(ECO1_DIR)/reports/crossing_report.rst || { echo "no crossing report of the ECO layout: run make eco1-own-checks first"; exit 1; }
	cp $(ECO1_DIR)/reports/crossing_report.rst doc/reports/crossing_report_eco1.rst

# Sign-off of the patched layout, then the project's own checks on it
# make signoff runs this after the release's sign-off. The base rules run in the
# ECO's folder with the patched constraints; the starting utilization of the
# cell mix is the release floorplan's, which the ECO keeps.
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO1_CHECKS := clock-check crossing-report cell-mix scan-shift check-views
ECO1_CHECK_RUN ?=

.PHONY: eco1-signoff eco1-own-checks

eco1-signoff: eco1 $(FEEDS)
	@status=0; signoff run signoff/fext_eco1.toml -j $(SIGNOFF_JOBS) $(ECO1_SIGNOFF_ARGS) || status=1; \
	  $(MAKE) --no-print-directory eco1-own-checks || status=1; exit $$status

# The ECO's tests, its equivalence proof, then the layout checks
eco1-own-checks: eco1
	@status=0; \
	  $(MAKE) --no-print-directory eco1-tests || { status=1; echo "ECO 1 tests FAILED"; }; \
	  $(MAKE) --no-print-directory eco1-equiv || { status=1; echo "ECO 1 equivalence FAILED"; }; \
	  SCAN_SHIFT_OUT=$(ECO1_BUILD)/scan $(MAKE) --no-print-directory -k -j $(CHECK_JOBS) BUILD=$(ECO1_DIR) THREADS=$(ECO1_THREADS) \
	    FUNC_SDC=$(ECO1_FUNC_SDC) SHIFT_SDC=$(ECO1_SHIFT_SDC) $(if $(ECO1_CAPTURE_SDC),CAPTURE_SDC=$(ECO1_CAPTURE_SDC)) \
	    CELL_MIX_FLOORPLAN=$(BUILD)/2_floorplan.def CHECK_RUN="$(ECO1_CHECK_RUN)" -o $(ECO1_DB) $(ECO1_CHECKS) || status=1; \
	  exit $$status
