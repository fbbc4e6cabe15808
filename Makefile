# Palomar-FEXT implementation

DESIGN := fext
DESIGN_JSON ?= design.json
THREADS := 8
BUILD := build/$(DESIGN)
RTL ?= rtl/fext_pkg.sv $(filter-out rtl/fext_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC ?= constraints/fext_func.sdc
SHIFT_SDC ?= constraints/fext_shift.sdc
CAPTURE_SDC ?= constraints/fext_capture.sdc
CFG := flow/fext.cfg.tcl
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

export FLOW_CFG := $(CFG)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_BUILD := $(BUILD)
export FLOW_RTL := $(RTL)

SYNTH_NETLIST := $(BUILD)/1_synth.v
FLOORPLAN_DB := $(BUILD)/2_floorplan.odb
GPLACE_DB := $(BUILD)/3_gplace.odb
PLACE_DB := $(BUILD)/4_place.odb
PICTURE := $(BUILD)/4_place.png
CTS_DB := $(BUILD)/5_cts.odb
ROUTE_DB := $(BUILD)/6_route.odb
FINAL_DB := $(BUILD)/final.odb
FINAL_GDS := $(BUILD)/final.gds
ECO_DB := $(BUILD)/eco.odb
GDS_MERGE = klayout -zz -r flow/gds.py
GDS_VERSION := $(shell klayout -v 2>/dev/null)

.PHONY: publish formal formal-cases monitors final-picture feeds all synth floorplan gplace place picture ci-flow check-floorplan check-floorplan-cases check-spares check-spares-cases cts route final gds eco \
  signoff signoff-pair signoff-beside views check-views check-views-cases clean FORCE \
  own-checks clock-check crossing-report cell-mix scan-shift fourstate clamp-tests clamp-cases equivalence exception-compare gate-enables check-own-cases \
  excepted-endpoints excepted-endpoints-cases worst-paths mute-tests port-reset port-reset-cases
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
gplace: $(GPLACE_DB)
place: $(PLACE_DB)
picture: $(PICTURE)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)
eco: $(ECO_DB)

$(BUILD):
	mkdir -p $@

# Content keys: each stage reruns only when the text of its inputs, settings or tool changes.
# A key file is rewritten only when its sum differs, so its time stamp follows the content.
# Every key also holds the thread count and a sum of what the flow reads from
# outside the repository: the kit's cell views, its wire and track scripts, and
# the port budget procedures that the constraints source.
PLATFORM := $(FLOW_HOME)/platforms/asap7
SDC_HELPER := /opt/signoff/sdc.tcl
KIT_FILES = $(sort $(wildcard $(PLATFORM)/lib/NLDM/*.lib* $(PLATFORM)/lef/*.lef $(PLATFORM)/*.tcl \
  $(PLATFORM)/openRoad/*.tcl $(PLATFORM)/rcx_patterns.rules)) $(SDC_HELPER)
KIT_SUM := $(shell cat $(KIT_FILES) 2>/dev/null | sha256sum | cut -c1-16)
RUN_KEY = threads=$(THREADS) kit=$(KIT_SUM)

define content_key
	@test -r $(SDC_HELPER) && test -d $(PLATFORM)/lib/NLDM || { echo "the kit or $(SDC_HELPER) is missing"; exit 1; }
	@new=$@.new.$$$$; { echo "$(2) $(RUN_KEY)"; cat $(1) | sha256sum; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD)/synth.key: $(RTL) $(FUNC_SDC) $(CFG) tools/synth.tcl FORCE | $(BUILD)
	$(call content_key,$(RTL) $(FUNC_SDC) $(CFG) tools/synth.tcl,$(SYNTH_VERSION) $(RTL))

$(BUILD)/floorplan.key: $(SYNTH_NETLIST) $(FUNC_SDC) $(CFG) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^),$(PNR_VERSION))

$(BUILD)/gplace.key: $(FLOORPLAN_DB) $(FUNC_SDC) $(CFG) flow/setup.tcl flow/gplace.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^),$(PNR_VERSION))

$(BUILD)/place.key: $(GPLACE_DB) $(FUNC_SDC) $(CFG) flow/setup.tcl flow/place.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^),$(PNR_VERSION))

$(BUILD)/picture.key: $(PLACE_DB) flow/picture.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^),openroad)

$(BUILD)/cts.key: $(PLACE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CFG) flow/setup.tcl flow/cts.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^),$(PNR_VERSION))

$(BUILD)/route.key: $(CTS_DB) $(FUNC_SDC) $(CFG) flow/setup.tcl flow/route.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^),$(PNR_VERSION))

$(BUILD)/final.key: $(ECO_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CFG) flow/setup.tcl flow/final.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^),$(PNR_VERSION))

$(BUILD)/gds.key: $(FINAL_DB) $(CFG) flow/gds.py FORCE
	$(call content_key,$(filter-out FORCE,$^),$(GDS_VERSION))

$(BUILD)/eco.key: $(ROUTE_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CFG) flow/setup.tcl flow/eco.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^),$(PNR_VERSION))

# Synthesis
$(SYNTH_NETLIST): $(BUILD)/synth.key
	@echo "Synthesizing $(DESIGN)"
	FLOW_NETLIST=$@ $(SYNTHESIZE) > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/1_synth.log

# Floorplan, grid and scan flops
$(FLOORPLAN_DB): $(BUILD)/floorplan.key
	@echo "Floorplan of $(DESIGN)"
	$(LAYOUT) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }

# First global placement and scan stitching
$(GPLACE_DB): $(BUILD)/gplace.key
	@echo "Global placement of $(DESIGN)"
	$(LAYOUT) -log $(BUILD)/3_gplace.log flow/gplace.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/3_gplace.log; exit 1; }

# Repair and detailed placement
$(PLACE_DB): $(BUILD)/place.key
	@echo "Detailed placement of $(DESIGN)"
	$(LAYOUT) -log $(BUILD)/4_place.log flow/place.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/4_place.log; exit 1; }

$(PICTURE): $(BUILD)/picture.key
	@echo "Picture of $(DESIGN)"
	$(VIEWER) -log $(BUILD)/4_picture.log flow/picture.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/4_picture.log; exit 1; }

# Picture of the routed layout, for the README
final-picture: $(BUILD)/final.png

$(BUILD)/final.png: $(FINAL_DB) flow/picture.tcl
	@echo "Picture of the routed $(DESIGN)"
	FLOW_PICTURE_STAGE=final $(VIEWER) -log $(BUILD)/9_picture.log flow/picture.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/9_picture.log; exit 1; }

# Clock trees, their repair and legalization
$(CTS_DB): $(BUILD)/cts.key
	@echo "Clock tree synthesis of $(DESIGN)"
	FLOW_SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) -log $(BUILD)/5_cts.log flow/cts.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/5_cts.log; exit 1; }

# Global route, repair, detailed route and fill
$(ROUTE_DB): $(BUILD)/route.key
	@echo "Routing $(DESIGN)"
	$(LAYOUT) -log $(BUILD)/6_route.log flow/route.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/6_route.log; exit 1; }

# Scripted repair of the routed database
$(ECO_DB): $(BUILD)/eco.key
	@echo "ECO on $(DESIGN)"
	FLOW_SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) -log $(BUILD)/7_eco.log flow/eco.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/7_eco.log; exit 1; }

# Final database, parasitics and timing at both corners, from the repaired database
$(FINAL_DB): $(BUILD)/final.key
	@echo "Final reports of $(DESIGN)"
	FLOW_MODE=func FLOW_FINAL_FROM=eco.odb $(LAYOUT) -log $(BUILD)/8_final_func.log flow/final.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/8_final_func.log; exit 1; }
	FLOW_MODE=shift FLOW_SDC=$(SHIFT_SDC) $(LAYOUT) -log $(BUILD)/8_final_shift.log flow/final.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/8_final_shift.log; exit 1; }

# Merge the cells' layout into the routed design
$(FINAL_GDS): $(BUILD)/gds.key
	@echo "GDS of $(DESIGN)"
	$(GDS_MERGE) -rd def_file=$(BUILD)/final.def -rd gds_file=$@ -rd picture=$(BUILD)/final_metal.png > $(BUILD)/9_gds.log 2>&1 || { tail -20 $(BUILD)/9_gds.log; exit 1; }

# Feed points of the assumed chip grid over the final layout's straps
FEEDS := $(BUILD)/feeds.toml

$(FEEDS): $(FINAL_DB) scripts/feed_points.py
	python3 scripts/feed_points.py $(BUILD)/final.def $@

feeds: $(FEEDS)

# Each sign-off run and each check runs even when another fails.
SIGNOFF_ARGS ?=

# Sign-off with the own checks beside it
# The own checks run CHECK_JOBS at a time beside sign-off's SIGNOFF_JOBS. The
# memory watch samples the machine every two seconds over the pair and writes
# the peak to the reports folder, so that the plan of jobs can be judged
# against the machine. Nothing else may run on the machine meanwhile: a check
# that the kernel stops for memory fails the target.
SIGNOFF_JOBS ?= 4
CHECK_JOBS ?= 2
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
OWN_CHECKS ?= own-checks
SIGNOFF_REPORTS := $(BUILD)/reports
SIGNOFF_CHECKS_LOG := $(SIGNOFF_REPORTS)/own_checks.log
SIGNOFF_MEMORY_LOG := $(SIGNOFF_REPORTS)/memory.log
# Stages the own checks must take as made: make passes no -o to a sub-make
SIGNOFF_HOLD ?=

signoff: $(FINAL_GDS) views $(FEEDS)
	cp $(SYNTH_NETLIST) $(BUILD)/synth.v
	@$(MAKE) --no-print-directory signoff-pair

signoff-pair:
	@mkdir -p $(SIGNOFF_REPORTS)
	@rm -f $(SIGNOFF_MEMORY_LOG)
	@status=0; \
	  bash scripts/memory_watch.sh $(SIGNOFF_MEMORY_LOG) $(MAKE) --no-print-directory signoff-beside || status=1; \
	  echo "Own checks ($(SIGNOFF_CHECKS_LOG)):"; cat $(SIGNOFF_CHECKS_LOG); \
	  cat $(SIGNOFF_MEMORY_LOG); \
	  exit $$status

signoff-beside:
	@status=0; \
	  ( echo 1000 > /proc/self/oom_score_adj 2>/dev/null; checks=0; \
	    $(MAKE) --no-print-directory $(SIGNOFF_HOLD) -k -j $(CHECK_JOBS) $(OWN_CHECKS) || checks=1; \
	    echo "own checks: exit $$checks"; exit $$checks ) > $(SIGNOFF_CHECKS_LOG) 2>&1 & checks=$$!; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  wait $$checks || status=1; \
	  exit $$status

# Checks of the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config $(CFG) \
  --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_gplace.def

check-floorplan: $(GPLACE_DB)
	$(CHECK_FLOORPLAN)

# Each case edits the placed DEF into a bad layout that the check must reject.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.sed))

check-floorplan-cases: $(GPLACE_DB)
	@for recipe in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  sed -f $$recipe $(BUILD)/3_gplace.def > $(BUILD)/$$name.def; \
	  if cmp -s $(BUILD)/3_gplace.def $(BUILD)/$$name.def; then echo "$$name: the recipe changed nothing"; exit 1; fi; \
	  if $(CHECK_FLOORPLAN:$(BUILD)/3_gplace.def=$(BUILD)/$$name.def) > $(BUILD)/$$name.log; then \
	    echo "$$name: accepted, but must fail"; exit 1; \
	  fi; \
	  echo "$$name: rejected as it must be"; grep FAIL $(BUILD)/$$name.log | head -3; \
	done

# Own checks of the final layout
# Each timing session loads one mode and one corner and runs on one thread, so
# make -j can run them side by side. A crossing session writes its results even
# when a check fails, and the summary then fails the report.
CHECK_DIR := $(BUILD)/checks
CHECK_TIMER = openroad -no_init -no_splash -exit -threads 1
CHECK_SESSIONS := func_slow func_fast shift_slow shift_fast capture_slow capture_fast
CHECK_INPUTS := $(FINAL_DB) scripts/timing_session.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(CFG)
CHECK_RUN ?=
CROSSING_REPORT := $(BUILD)/reports/crossing_report.rst
check_mode = $(word 1,$(subst _, ,$(1)))
check_corner = $(word 2,$(subst _, ,$(1)))
check_verdict = grep -E '^(PASS|FAIL) |^    |^[0-9]+ passed, [0-9]+ failed$$' $(1)

$(CHECK_DIR):
	mkdir -p $@

own-checks: check-floorplan check-spares cell-mix scan-shift fourstate clamp-tests netlist-reset clock-check gate-enables crossing-report exception-compare excepted-endpoints check-views equivalence monitors formal mute-tests port-reset port-reset-cases

clock-check: $(CHECK_SESSIONS:%=$(CHECK_DIR)/clock_%.pass)

$(CHECK_DIR)/clock_%.pass: $(CHECK_INPUTS) scripts/clock_check.tcl | $(CHECK_DIR)
	@echo "Clock check of $(DESIGN), $(call check_mode,$*) mode, $(call check_corner,$*) corner"
	@status=0; CHECK_MODE=$(call check_mode,$*) CHECK_CORNER=$(call check_corner,$*) \
	  CHECK_SDC=$(call mode_sdc,$(call check_mode,$*)) CHECK_FUNC_SDC=$(FUNC_SDC) \
	  CHECK_DEF=$(BUILD)/final.def CHECK_WORK=$(CHECK_DIR) \
	  $(CHECK_TIMER) scripts/clock_check.tcl > $(CHECK_DIR)/clock_$*.log 2>&1 || status=$$?; \
	  $(call check_verdict,$(CHECK_DIR)/clock_$*.log); \
	  if [ $$status -ne 0 ] || ! grep -qE '^[0-9]+ passed, 0 failed$$' $(CHECK_DIR)/clock_$*.log; then \
	    echo "clock check $* FAILED, log in $(CHECK_DIR)/clock_$*.log"; exit 1; fi
	@touch $@

# Clock gate enables
# Each session checks that the enables of every clock gate start on registers
# of the gate's own clock, carry no path exception and meet the gating checks.
GATE_CASES := $(sort $(wildcard tests/cases/gates_*.sdc))

gate-enables: $(CHECK_SESSIONS:%=$(CHECK_DIR)/gates_%.pass)

$(CHECK_DIR)/gates_%.pass: $(CHECK_INPUTS) scripts/gate_enables.tcl | $(CHECK_DIR)
	@echo "Clock gate enables of $(DESIGN), $(call check_mode,$*) mode, $(call check_corner,$*) corner"
	@status=0; CHECK_MODE=$(call check_mode,$*) CHECK_CORNER=$(call check_corner,$*) \
	  CHECK_SDC=$(call mode_sdc,$(call check_mode,$*)) CHECK_FUNC_SDC=$(FUNC_SDC) \
	  CHECK_DEF=$(BUILD)/final.def CHECK_WORK=$(CHECK_DIR) CHECK_RESULT=$(CHECK_DIR)/gates_$*.tsv \
	  $(CHECK_TIMER) scripts/gate_enables.tcl > $(CHECK_DIR)/gates_$*.log 2>&1 || status=$$?; \
	  $(call check_verdict,$(CHECK_DIR)/gates_$*.log); \
	  if [ $$status -ne 0 ] || ! grep -qE '^[0-9]+ passed, 0 failed$$' $(CHECK_DIR)/gates_$*.log; then \
	    echo "gate enable check $* FAILED, log in $(CHECK_DIR)/gates_$*.log"; exit 1; fi
	@touch $@

$(CHECK_DIR)/gates_%.rejected: tests/cases/gates_%.sdc $(CHECK_INPUTS) scripts/gate_enables.tcl | $(CHECK_DIR)
	@if CHECK_MODE=func CHECK_CORNER=slow CHECK_DEF=$(BUILD)/final.def CHECK_EXTRA_SDC=$< \
	  CHECK_WORK=$(CHECK_DIR) $(CHECK_TIMER) scripts/gate_enables.tcl > $(CHECK_DIR)/gates_$*.log 2>&1; then \
	  echo "gates_$*: accepted, but must fail"; exit 1; fi
	@$(call check_rejected,$(CHECK_DIR)/gates_$*.log) || { echo "gates_$*: stopped without a verdict"; exit 1; }
	@echo "gates_$*: rejected as it must be"
	@touch $@

crossing-report: $(CHECK_SESSIONS:%=$(CHECK_DIR)/crossings_%.tsv) scripts/crossing_summary.py
	@mkdir -p $(dir $(CROSSING_REPORT))
	python3 scripts/crossing_summary.py --results $(CHECK_DIR) --layout $(BUILD)/final.def \
	  --run "$(CHECK_RUN)" --output $(CROSSING_REPORT)

$(CHECK_DIR)/crossings_%.tsv: $(CHECK_INPUTS) scripts/crossing_report.tcl | $(CHECK_DIR)
	@echo "Crossings of $(DESIGN), $(call check_mode,$*) mode, $(call check_corner,$*) corner"
	@rm -f $@; CHECK_MODE=$(call check_mode,$*) CHECK_CORNER=$(call check_corner,$*) \
	  CHECK_SDC=$(call mode_sdc,$(call check_mode,$*)) CHECK_FUNC_SDC=$(FUNC_SDC) \
	  CHECK_DEF=$(BUILD)/final.def CHECK_WORK=$(CHECK_DIR) CHECK_RESULT=$@ \
	  $(CHECK_TIMER) scripts/crossing_report.tcl > $(CHECK_DIR)/crossings_$*.log 2>&1 || true; \
	  $(call check_verdict,$(CHECK_DIR)/crossings_$*.log); \
	  if [ ! -s $@ ]; then echo "crossing report $* wrote no results, log in $(CHECK_DIR)/crossings_$*.log"; exit 1; fi

# Worst setup path at SS and hold path at FF of each clock and each pair of the
# related clocks, in every mode, beside sign-off's slack at the same end from
# the timing tables of the last sign-off run of the configuration
SIGNOFF_OUT ?= build/signoff/$(RECORD_NAME)
WORST_PATHS := $(SIGNOFF_REPORTS)/worst_paths.txt

worst-paths: $(CHECK_SESSIONS:%=$(CHECK_DIR)/paths_%.txt) scripts/worst_paths.py
	@test -d $(SIGNOFF_OUT)/timing || { echo "no sign-off timing tables in $(SIGNOFF_OUT)"; exit 1; }
	python3 scripts/worst_paths.py --signoff $(SIGNOFF_OUT)/timing --own $(CHECK_DIR) \
	  --modes "func shift capture" > $(WORST_PATHS)
	@echo "Worst paths in $(WORST_PATHS)"

$(CHECK_DIR)/paths_%.txt: $(CHECK_INPUTS) scripts/worst_paths.tcl | $(CHECK_DIR)
	@echo "Worst paths of $(DESIGN), $(call check_mode,$*) mode, $(call check_corner,$*) corner"
	@CHECK_MODE=$(call check_mode,$*) CHECK_CORNER=$(call check_corner,$*) \
	  CHECK_SDC=$(call mode_sdc,$(call check_mode,$*)) CHECK_FUNC_SDC=$(FUNC_SDC) \
	  CHECK_DEF=$(BUILD)/final.def CHECK_WORK=$(CHECK_DIR) CHECK_RESULT=$@.new \
	  $(CHECK_TIMER) scripts/worst_paths.tcl > $(CHECK_DIR)/paths_$*.log 2>&1 || \
	  { tail -5 $(CHECK_DIR)/paths_$*.log; exit 1; }
	@mv $@.new $@

# The clamp's bound against the constraints without it, in every mode at both
# corners, and the broadened bounds that must be rejected
exception-compare: $(FINAL_DB)
	bash scripts/exception_compare.sh $(BUILD) $(CHECK_DIR)/exception

# Excepted endpoints
# Every endpoint that each exception reaches, by mode and corner, with the
# exception's reason. Sign-off counts the exceptions of each mode at SS alone,
# so the slow corner's total must equal the figures that runs/signoff.csv
# records for the design. The sessions run two at a time, on two threads each.
TIMER_THREADS := 2
EXCEPTED_CORNERS ?= slow typical fast
EXCEPTED_SDCS = func=$(FUNC_SDC) shift=$(SHIFT_SDC) capture=$(CAPTURE_SDC)
RECORD_NAME ?= $(DESIGN)
signoff_figure = $(shell awk -F, '$$1 == "$(RECORD_NAME)" && $$2 == "$(1)" {print $$3}' runs/signoff.csv)
EXCEPTED_TOTAL ?= $(call signoff_figure,excepted_endpoints)
EXCEPTED_COUNT ?= $(call signoff_figure,exceptions)
EXCEPTED_CASES := $(CHECK_DIR)/excepted_cases
excepted_run = EXCEPTED_TIMER="$(DB_TIMER)" EXCEPTED_SDCS="$(1)" EXCEPTED_CORNERS="$(2)" bash scripts/excepted_endpoints.sh
excepted_rejected = if $(2) $(EXCEPTED_CASES)/$(1) $(3) $(EXCEPTED_COUNT) > $(EXCEPTED_CASES)/$(1).log 2>&1; then \
  echo "$(1): accepted, but must fail"; exit 1; fi; \
  grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(EXCEPTED_CASES)/$(1).log || { echo "$(1): stopped without a verdict"; exit 1; }; \
  echo "$(1): rejected as it must be"; grep -E '^ *FAIL ' $(EXCEPTED_CASES)/$(1).log | head -3

excepted-endpoints: $(FINAL_DB) scripts/excepted_endpoints.tcl scripts/excepted_endpoints.sh | $(CHECK_DIR)
	$(call excepted_run,$(EXCEPTED_SDCS),$(EXCEPTED_CORNERS)) $(BUILD) $(CHECK_DIR) $(EXCEPTED_TOTAL) $(EXCEPTED_COUNT)

# Each case must be rejected: the clamp's bound set in a loop, a layout folder
# without its database, parasitics cut off midway, and a total one above
# sign-off's figure.
excepted-endpoints-cases: $(FINAL_DB) scripts/excepted_endpoints.tcl scripts/excepted_endpoints.sh \
  tests/cases/excepted_hidden_bound.sed
	@rm -rf $(EXCEPTED_CASES)
	@mkdir -p $(EXCEPTED_CASES)/no_layout $(EXCEPTED_CASES)/cut_parasitics
	@sed -f tests/cases/excepted_hidden_bound.sed $(FUNC_SDC) > $(EXCEPTED_CASES)/hidden_bound.sdc
	@if cmp -s $(FUNC_SDC) $(EXCEPTED_CASES)/hidden_bound.sdc; then echo "hidden_bound: the recipe changed nothing"; exit 1; fi
	@ln -s $(abspath $(FINAL_DB)) $(EXCEPTED_CASES)/cut_parasitics/final.odb
	@head -c 20000000 $(BUILD)/final.spef > $(EXCEPTED_CASES)/cut_parasitics/final.spef
	@$(call excepted_rejected,hidden_bound,$(call excepted_run,func=$(EXCEPTED_CASES)/hidden_bound.sdc,slow) $(BUILD),$(EXCEPTED_TOTAL))
	@$(call excepted_rejected,no_layout,$(call excepted_run,$(EXCEPTED_SDCS),slow) $(EXCEPTED_CASES)/no_layout,$(EXCEPTED_TOTAL))
	@$(call excepted_rejected,cut_parasitics,$(call excepted_run,func=$(FUNC_SDC),slow) $(EXCEPTED_CASES)/cut_parasitics,$(EXCEPTED_TOTAL))
	@$(call excepted_rejected,total_off,$(call excepted_run,$(EXCEPTED_SDCS),slow) $(BUILD),$(shell expr $(EXCEPTED_TOTAL) + 1))

CELL_MIX_FLOORPLAN = $(BUILD)/2_floorplan.def

cell-mix: $(FINAL_DB)
	python3 scripts/cell_mix.py --config $(CFG) --def $(BUILD)/final.def --floorplan $(CELL_MIX_FLOORPLAN)

scan-shift: $(FINAL_DB)
	SCAN_SHIFT_OUT=$(BUILD)/scan bash scripts/scan_shift.sh $(BUILD)/final.v

# Spare cells of the final layout
# Largest distance, in um, from the standard-cell area to a complete spare set
SPARE_DISTANCE ?= 25
CHECK_SPARES = python3 scripts/check_spares.py --lef $(PLATFORM)/lef --target $(SPARE_DISTANCE)
spares_summary = sed -n -e '/^Summary$$/,$$p' -e '/^FAIL cannot read/,$$p' $(1)

check-spares: $(FINAL_DB) | $(CHECK_DIR)
	@echo "Spare cells of $(DESIGN)"
	@status=0; $(CHECK_SPARES) $(BUILD)/final.def > $(CHECK_DIR)/spares.log 2>&1 || status=$$?; \
	  $(call spares_summary,$(CHECK_DIR)/spares.log); \
	  if [ $$status -ne 0 ]; then echo "spare check FAILED, log in $(CHECK_DIR)/spares.log"; exit 1; fi

# The good layout must pass, then each case edits it into a bad one that the
# check must reject. A case's DEF is as large as the layout's, so it is removed
# once its log is written.
SPARE_CASES := $(sort $(wildcard tests/cases/spares_*.sed))

check-spares-cases: $(FINAL_DB) | $(CHECK_DIR)
	@$(CHECK_SPARES) $(BUILD)/final.def > $(CHECK_DIR)/spares_good.log 2>&1 || \
	  { echo "spares_good: rejected, but must pass"; grep -E '^FAIL ' $(CHECK_DIR)/spares_good.log; exit 1; }
	@echo "spares_good: accepted as it must be"
	@status=0; for recipe in $(SPARE_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  sed -f $$recipe $(BUILD)/final.def > $(CHECK_DIR)/$$name.def; \
	  if cmp -s $(BUILD)/final.def $(CHECK_DIR)/$$name.def; then \
	    echo "$$name: the recipe changed nothing"; status=1; \
	  elif $(CHECK_SPARES) $(CHECK_DIR)/$$name.def > $(CHECK_DIR)/$$name.log 2>&1; then \
	    echo "$$name: accepted, but must fail"; status=1; \
	  elif $(call check_rejected,$(CHECK_DIR)/$$name.log); then \
	    echo "$$name: rejected as it must be"; \
	  else \
	    echo "$$name: stopped without a verdict"; status=1; \
	  fi; \
	  rm -f $(CHECK_DIR)/$$name.def; \
	done; exit $$status

# Equivalence of the final logic netlist with the RTL, the synthesis stages as hints
equivalence: $(FINAL_DB) views
	EQUIV_STAGES=$(BUILD)/stages EQUIV_THREADS=4 $(EQUIVALENCE) $(VIEWS)/$(DESIGN)_logic.v $(DESIGN_JSON) $(BUILD)/equiv

fourstate: $(RTL)
	bash scripts/fourstate.sh
	FOURSTATE_OUT=build/fourstate_full bash scripts/fourstate.sh --counter-full

# Line clamp tests
# The reset testbench reaches inside the design to close the clock gates at
# time 0, so it runs here and not among sign-off's bench runs. Each case edits
# the RTL into a bad clamp that the tests must reject.
CLAMP := build/clamp
CLAMP_CASES := $(sort $(wildcard tests/cases/clamp_*.sed))

clamp-tests: $(RTL)
	bash scripts/clamp_tests.sh reset . $(CLAMP)

clamp-cases: $(RTL)
	@status=0; for recipe in $(CLAMP_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  copy=$(CLAMP)/cases/$$name; \
	  rm -rf $$copy; mkdir -p $$copy/scripts $$copy/tools; \
	  cp -r rtl tb tests design.json $$copy/; cp scripts/fourstate.sh $$copy/scripts/; cp tools/simulator.sh $$copy/tools/; \
	  for file in rtl/*.sv; do sed -f $$recipe $$file > $$copy/$$file; done; \
	  if diff -r -q rtl $$copy/rtl > /dev/null; then echo "$$name: the recipe changed nothing"; status=1; continue; fi; \
	  if bash scripts/clamp_tests.sh all $$copy $$copy/tests.out > $$copy/tests.log 2>&1; then \
	    echo "$$name: accepted, but must fail"; status=1; \
	  else \
	    echo "$$name: rejected as it must be"; \
	    grep -E '^(clamp reset|four-state check) (passed|FAILED)' $$copy/tests.log | sed -e 's/, log in .*//' -e 's/^/  /'; \
	  fi; \
	done; exit $$status

# Each case is a bad layout or bad constraints that its check must reject with
# a judgement of its own, not with a crash.
CLOCK_CASES := $(sort $(wildcard tests/cases/clock_*.sed))
CROSSING_CASES := $(sort $(wildcard tests/cases/crossing_*.sdc))
check_rejected = grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(1) && grep -E '^FAIL ' $(1) | head -4

check-own-cases: $(CLOCK_CASES:tests/cases/%.sed=$(CHECK_DIR)/%.rejected) \
  $(CROSSING_CASES:tests/cases/%.sdc=$(CHECK_DIR)/%.rejected) \
  $(GATE_CASES:tests/cases/%.sdc=$(CHECK_DIR)/%.rejected)

$(CHECK_DIR)/clock_%.rejected: tests/cases/clock_%.sed $(CHECK_INPUTS) scripts/clock_check.tcl | $(CHECK_DIR)
	@sed -f $< $(BUILD)/final.def > $(CHECK_DIR)/clock_$*.def
	@if cmp -s $(BUILD)/final.def $(CHECK_DIR)/clock_$*.def; then echo "clock_$*: the recipe changed nothing"; exit 1; fi
	@if CHECK_MODE=func CHECK_CORNER=slow CHECK_DEF=$(CHECK_DIR)/clock_$*.def CHECK_SPEF=$(BUILD)/final.spef \
	  CHECK_WORK=$(CHECK_DIR) $(CHECK_TIMER) scripts/clock_check.tcl > $(CHECK_DIR)/clock_$*.log 2>&1; then \
	  echo "clock_$*: accepted, but must fail"; exit 1; fi
	@$(call check_rejected,$(CHECK_DIR)/clock_$*.log) || { echo "clock_$*: stopped without a verdict"; exit 1; }
	@echo "clock_$*: rejected as it must be"
	@rm -f $(CHECK_DIR)/clock_$*.def
	@touch $@

$(CHECK_DIR)/crossing_%.rejected: tests/cases/crossing_%.sdc $(CHECK_INPUTS) scripts/crossing_report.tcl | $(CHECK_DIR)
	@if CHECK_MODE=func CHECK_CORNER=slow CHECK_DEF=$(BUILD)/final.def CHECK_EXTRA_SDC=$< \
	  CHECK_WORK=$(CHECK_DIR) CHECK_RESULT=$(CHECK_DIR)/crossing_$*.tsv \
	  $(CHECK_TIMER) scripts/crossing_report.tcl > $(CHECK_DIR)/crossing_$*.log 2>&1; then \
	  echo "crossing_$*: accepted, but must fail"; exit 1; fi
	@$(call check_rejected,$(CHECK_DIR)/crossing_$*.log) || { echo "crossing_$*: stopped without a verdict"; exit 1; }
	@echo "crossing_$*: rejected as it must be"
	@touch $@

ci-flow: $(GPLACE_DB) $(SHIFT_SDC)
	@echo "Checking constraints, macros and supplies of $(DESIGN) in functional mode"
	FLOW_MODE=func $(LAYOUT) -log $(BUILD)/ci_func.log flow/ci_checks.tcl > $(BUILD)/ci_func.out 2>&1 || \
	  { grep -E '^(FAIL|CI checks)' $(BUILD)/ci_func.out; exit 1; }
	@grep -E '^(check_setup|Constraint|Macros|Supply|CI checks)' $(BUILD)/ci_func.out
	@echo "Checking constraints of $(DESIGN) in shift mode"
	FLOW_MODE=shift FLOW_SDC=$(SHIFT_SDC) $(LAYOUT) -log $(BUILD)/ci_shift.log flow/ci_checks.tcl > $(BUILD)/ci_shift.out 2>&1 || \
	  { grep -E '^(FAIL|CI checks)' $(BUILD)/ci_shift.out; exit 1; }
	@grep -E '^(check_setup|Constraint|CI checks)' $(BUILD)/ci_shift.out
	@echo "Checking floorplan and scan of $(DESIGN)"
	$(CHECK_FLOORPLAN)

# Hand-off views for the top: abstract, timing models, netlists, parasitics, standalone constraints and pin order
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_LAYOUT := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_logic.v $(VIEWS)/$(DESIGN)_pins.csv
VIEW_SDC := $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_capture.sdc
# Largest gap, in ps, between a model's figure and the routed block's
VIEW_MARGIN := 2.0

views: $(FINAL_GDS) $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_PARASITICS) $(VIEW_SDC)

$(BUILD)/views.key: $(FINAL_DB) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(CFG) flow/views.tcl flow/views_timing.tcl FORCE
	$(call content_key,$(filter-out FORCE,$^) $(BUILD)/final.spef,$(PNR_VERSION))

$(VIEW_LAYOUT) &: $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	@echo "Abstract, netlists and pin order of $(DESIGN)"
	FLOW_VIEWS=$(VIEWS) $(LAYOUT) -log $(VIEWS)/views.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/views.log; exit 1; }

# Each corner's model and clock arrivals, each in a session with that corner alone
$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/arrivals_func_%.tcl $(VIEWS)/arrivals_shift_%.tcl $(VIEWS)/arrivals_capture_%.tcl: $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	@echo "Timing model and clock arrivals of $(DESIGN) at $*"
	FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$* FLOW_MODE=model $(LAYOUT) -log $(VIEWS)/model_$*.log flow/views_timing.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/model_$*.log; exit 1; }
	FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$* FLOW_MODE=func $(LAYOUT) -log $(VIEWS)/func_$*.log flow/views_timing.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/func_$*.log; exit 1; }
	FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$* FLOW_MODE=shift FLOW_SDC=$(SHIFT_SDC) $(LAYOUT) -log $(VIEWS)/shift_$*.log flow/views_timing.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/shift_$*.log; exit 1; }
	FLOW_VIEWS=$(VIEWS) FLOW_CORNER=$* FLOW_MODE=capture FLOW_SDC=$(CAPTURE_SDC) $(LAYOUT) -log $(VIEWS)/capture_$*.log flow/views_timing.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/capture_$*.log; exit 1; }

# The kit has one set of extraction rules, so every corner gets the final parasitics.
$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/views.key
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.spef $@

$(VIEWS)/$(DESIGN)_func.sdc: $(FUNC_SDC) flow/views_sdc.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/arrivals_func_$(corner).tcl)
	tclsh flow/views_sdc.tcl $(FUNC_SDC) $@ $(filter %.tcl,$(filter $(VIEWS)/%,$^))

$(VIEWS)/$(DESIGN)_shift.sdc: $(SHIFT_SDC) flow/views_sdc.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/arrivals_shift_$(corner).tcl)
	tclsh flow/views_sdc.tcl $(SHIFT_SDC) $@ $(filter %.tcl,$(filter $(VIEWS)/%,$^))

$(VIEWS)/$(DESIGN)_capture.sdc: $(CAPTURE_SDC) flow/views_sdc.tcl $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/arrivals_capture_$(corner).tcl)
	tclsh flow/views_sdc.tcl $(CAPTURE_SDC) $@ $(filter %.tcl,$(filter $(VIEWS)/%,$^))

# Check the abstract and models against the routed block's port timing at each corner,
# and the standalone constraints against the block's own by the slack at every port
# Both slack sessions read the same layout and parasitics at one corner, and
# differ only in the constraints that they read.
VIEW_MODES := func shift capture
SLACK_CORNERS := SS FF
SLACK_SESSIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(SLACK_CORNERS),$(mode)_$(corner)))
# Largest gap, in ps, between a port's slack under the standalone and the block's constraints
SLACK_MARGIN := 1.0
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(if $(filter shift,$(1)),$(SHIFT_SDC),$(CAPTURE_SDC)))
port_slacks = FLOW_CORNER=$(call check_corner,$(2)) FLOW_MODE=$(call check_mode,$(2)) FLOW_SDC=$(1) FLOW_FIGURES=$(3) \
  $(LAYOUT) -log $(3:.csv=.log) scripts/port_slacks.tcl > /dev/null 2>&1 || { tail -20 $(3:.csv=.log); exit 1; }
check_views = FLOW_VIEWS=$(1) FLOW_FIGURES=$(VIEWS)/check FLOW_CORNERS="$(VIEW_CORNERS)" FLOW_MARGIN=$(VIEW_MARGIN) \
  FLOW_SLACK_SESSIONS="$(SLACK_SESSIONS)" FLOW_SLACK_MARGIN=$(SLACK_MARGIN) \
  $(LAYOUT) -log $(1)/check/check.log scripts/check_views.tcl > $(1)/check/check.out 2>&1
SLACK_BLOCK := $(SLACK_SESSIONS:%=$(VIEWS)/check/slack_block_%.csv)
SLACK_ALONE := $(SLACK_SESSIONS:%=$(VIEWS)/check/slack_alone_%.csv)

$(VIEWS)/check/block_%.csv: $(BUILD)/views.key scripts/port_timing.tcl scripts/port_figures.tcl
	@mkdir -p $(VIEWS)/check
	@echo "Port timing of the routed $(DESIGN) at $*"
	FLOW_CORNER=$* FLOW_FIGURES=$@ $(LAYOUT) -log $(VIEWS)/check/block_$*.log scripts/port_timing.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/check/block_$*.log; exit 1; }

$(VIEWS)/check/slack_block_%.csv: $(BUILD)/views.key scripts/port_slacks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
	@mkdir -p $(VIEWS)/check
	@echo "Port slacks of the routed $(DESIGN) under its own constraints, $(subst _, mode at ,$*)"
	@$(call port_slacks,$(call mode_sdc,$(call check_mode,$*)),$*,$@)

.SECONDEXPANSION:
$(VIEWS)/check/slack_alone_%.csv: $(BUILD)/views.key scripts/port_slacks.tcl $$(VIEWS)/$$(DESIGN)_$$(call check_mode,$$*).sdc
	@mkdir -p $(VIEWS)/check
	@echo "Port slacks of the routed $(DESIGN) under the standalone constraints, $(subst _, mode at ,$*)"
	@$(call port_slacks,$(VIEWS)/$(DESIGN)_$(call check_mode,$*).sdc,$*,$@)

check-views: $(VIEW_LAYOUT) $(VIEW_MODELS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check/block_$(corner).csv) \
  $(SLACK_BLOCK) $(SLACK_ALONE)
	@echo "Checking the abstract, timing models and standalone constraints of $(DESIGN)"
	@$(call check_views,$(VIEWS)); status=$$?; \
	  grep -E '^(FAIL|Abstract|SS|TT|FF|Slacks|check_views)' $(VIEWS)/check/check.out | cut -c1-300; exit $$status

# Each model case edits the slow model into a bad one, and each constraint case
# edits the standalone functional constraints into bad ones. The check must
# reject every case.
VIEW_SDC_CASES := $(sort $(wildcard tests/cases/views_sdc_*.sed))
VIEW_CASES := $(filter-out $(VIEW_SDC_CASES),$(sort $(wildcard tests/cases/views_*.sed)))

check-views-cases: $(VIEW_LAYOUT) $(VIEW_MODELS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check/block_$(corner).csv) \
  $(SLACK_BLOCK) $(SLACK_ALONE)
	@for recipe in $(VIEW_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  mkdir -p $(VIEWS)/$$name/check; \
	  cp $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEWS)/$$name/; \
	  cp $(SLACK_ALONE) $(VIEWS)/$$name/check/; \
	  sed -f $$recipe $(VIEWS)/$(DESIGN)_SS.lib > $(VIEWS)/$$name/$(DESIGN)_SS.lib; \
	  if cmp -s $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$$name/$(DESIGN)_SS.lib; then echo "$$name: the recipe changed nothing"; exit 1; fi; \
	  if $(call check_views,$(VIEWS)/$$name); then \
	    echo "$$name: accepted, but must fail"; exit 1; \
	  fi; \
	  echo "$$name: rejected as it must be"; grep -E '^(FAIL|check_views)' $(VIEWS)/$$name/check/check.out | head -3; \
	done
	@for recipe in $(VIEW_SDC_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  mkdir -p $(VIEWS)/$$name/check; \
	  cp $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEWS)/$$name/; \
	  cp $(SLACK_ALONE) $(VIEWS)/$$name/check/; \
	  sed -f $$recipe $(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS)/$$name/$(DESIGN)_func.sdc; \
	  if cmp -s $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$$name/$(DESIGN)_func.sdc; then echo "$$name: the recipe changed nothing"; exit 1; fi; \
	  for corner in $(SLACK_CORNERS); do \
	    echo "$$name: port slacks under the edited constraints at $$corner"; \
	    $(call port_slacks,$(VIEWS)/$$name/$(DESIGN)_func.sdc,func_$$corner,$(VIEWS)/$$name/check/slack_alone_func_$$corner.csv); \
	  done; \
	  if $(call check_views,$(VIEWS)/$$name); then \
	    echo "$$name: accepted, but must fail"; exit 1; \
	  fi; \
	  echo "$$name: rejected as it must be"; grep -E '^(FAIL|check_views)' $(VIEWS)/$$name/check/check.out | head -3; \
	done

# Copy the views, the feed points and the crossing report of the build into
# the work tree, to be committed. Sign-off's rebuilt check then compares every
# later build with them. Run it on purpose, after a whole sign-off run that
# passed on this build.
PUBLISHED_VIEWS := $(VIEWS)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_SDC) $(VIEWS)/$(DESIGN)_pins.csv

publish: $(PUBLISHED_VIEWS) $(FEEDS) crossing-report
	mkdir -p views doc/reports
	cp $(PUBLISHED_VIEWS) views/
	cp $(FEEDS) signoff/$(DESIGN).feeds.toml
	cp $(CROSSING_REPORT) doc/reports/crossing_report.rst

# Reset checks of the final netlist
# Scan holds rst_n high, so these runs are what tests the line clamp on the
# netlist. Both testbenches start from an unknown state with the reset edge
# counter full, once for each power-up value of sync_q. Each case edits a
# copy of the netlist into a bad clamp that every run must reject with a
# verdict of its own.
NETLIST_RESET := $(BUILD)/netlist
NETLIST_RESET_CASES := $(sort $(wildcard tests/cases/netlist_*.sed))

.PHONY: netlist-reset netlist-reset-cases

netlist-reset: $(FINAL_DB)
	NETLIST_RESET_OUT=$(NETLIST_RESET) bash scripts/netlist_reset.sh $(BUILD)/final.v

netlist-reset-cases: $(FINAL_DB)
	@passed=0; failed=0; \
	  for recipe in $(NETLIST_RESET_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  log=$(NETLIST_RESET)/$$name.log; \
	  echo "$$name: running, log in $$log"; \
	  if NETLIST_RESET_OUT=$(NETLIST_RESET) bash scripts/netlist_reset.sh --cut $$recipe $(BUILD)/final.v > $$log 2>&1; then \
	    echo "$$name: accepted, but must fail"; failed=$$((failed + 1)); continue; \
	  fi; \
	  runs=$$(grep -cE '^(PASS|FAIL) ' $$log || true); \
	  rejected=$$(grep -cE '^FAIL .*: [0-9]+ passed, [1-9][0-9]* failed, simulator status' $$log || true); \
	  if [ "$$runs" -eq 0 ] || [ "$$rejected" -ne "$$runs" ]; then \
	    echo "$$name: not rejected with a verdict by every run"; grep -E '^(PASS|FAIL|netlist reset FAILED)' $$log | sed 's/^/  /'; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "$$name: rejected as it must be"; \
	  grep -E '^(PASS|FAIL) |^  FAIL ' $$log | sed -e 's/, log in .*//' -e 's/^/  /'; \
	  passed=$$((passed + 1)); \
	done; \
	  if [ -z "$(NETLIST_RESET_CASES)" ]; then echo "no netlist cases in tests/cases"; failed=1; fi; \
	  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Proofs behind mutants that the bench leaves alive
# The frame proof compares the sequencer with a copy whose frame counter
# never stops at its top value. Both copies are derived here from the RTL,
# without its concurrent assertions, which the formal front end rejects.
FORMAL := build/formal
FORMAL_PROOFS ?= frame_wrap request_hold
FORMAL_WRAP_EDIT ?= s/end else if (frame_cycle != '1) begin/end else if (1'b1) begin/
STRIP_SVA := awk '/assert property/ { skip = 1 } !skip { print } skip && /\);[[:space:]]*$$/ { skip = 0 }'

formal:
	@mkdir -p $(FORMAL)
	$(STRIP_SVA) rtl/fext_seq.sv > $(FORMAL)/fext_seq.sv
	sed -e 's/^module fext_seq$$/module fext_seq_wrapped/' -e "$(FORMAL_WRAP_EDIT)" \
	  $(FORMAL)/fext_seq.sv > $(FORMAL)/fext_seq_wrapped.sv
	@test "$$(grep -c 'assert property' $(FORMAL)/fext_seq.sv)" = 0 && \
	  test "$$(diff $(FORMAL)/fext_seq.sv $(FORMAL)/fext_seq_wrapped.sv | grep -c '^>')" = 2 || \
	  { echo "formal: the sequencer copies could not be derived from rtl/fext_seq.sv"; exit 1; }
	@for proof in $(FORMAL_PROOFS); do \
	  echo "Proving $$proof"; \
	  sby -f -d $(FORMAL)/$$proof tests/formal/$$proof.sby > $(FORMAL)/$$proof.log 2>&1; \
	  grep -E 'summary: (engine|Elapsed clock)|DONE' $(FORMAL)/$$proof.log | cut -c1-160; \
	  grep -q 'DONE (PASS, rc=0)' $(FORMAL)/$$proof.log || { echo "$$proof: not proved"; exit 1; }; \
	done

# The frame proof must fail against a counter that steps by two, which breaks
# the schedule from the first frame on.
formal-cases:
	@if $(MAKE) --no-print-directory formal FORMAL_PROOFS=frame_wrap \
	  FORMAL_WRAP_EDIT="s/frame_cycle <= frame_cycle + 9'd1;/frame_cycle <= frame_cycle + 9'd2;/"; then \
	  echo "formal case: a counter that steps by two was proved equal, but must fail"; exit 1; fi
	@echo "formal case: a counter that steps by two is rejected as it must be"

# The bench's runs again, with monitors of the design's internals bound in
# Sign-off's bench stays at the ports, so these checks run here. They watch the
# bank buffers for reads of words older than the last reset, and the register
# port for request fields that change while a request is served.
MONITORS := build/monitors
MONITOR_RUNS := workload converge resets regs framing sync window scan
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

monitors:
	@mkdir -p $(MONITORS)
	verilator --binary --timing -Wno-fatal -Wno-SPECIFYIGN --top-module fext_tb -f tb/fext_bench.f tests/fext_monitors.sv \
	  -v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	  -v $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -Mdir $(MONITORS)/obj -o fext_tb -j $(THREADS) > $(MONITORS)/build.log 2>&1 || \
	  { tail -20 $(MONITORS)/build.log; exit 1; }
	@status=0; for run in $(MONITOR_RUNS); do \
	  $(MONITORS)/obj/fext_tb +test=$$run > $(MONITORS)/$$run.log 2>&1 || status=1; \
	  grep -E 'monitor|BENCH' $(MONITORS)/$$run.log | sed "s/^/$$run: /"; \
	  grep -q '^BENCH PASS' $(MONITORS)/$$run.log && ! grep -q '%Error\|\$$error\|ERROR' $(MONITORS)/$$run.log || status=1; \
	done; exit $$status

# Each MUTE test in a bench run of its own; sign-off runs them all after one
# register run
MUTE_RUNS := '+test=mute_regs +seed=7' '+test=mute_idle +seed=8' '+test=mute_victims +seed=9' \
  '+test=mute_block +seed=10' '+test=mute_reset +seed=11'

mute-tests: | $(CHECK_DIR)
	@bash scripts/bench_runs.sh . $(CHECK_DIR)/mute $(MUTE_RUNS)

# Register port reset tests
# A gate netlist of the port, each flop with its own random delay at D, so that
# a fall of rst_n reaches the flops at different times.
PORT_RESET := build/port_reset
PORT_RESET_SEEDS ?= 1 2 3 4 5
PORT_RESET_PATCH := tests/cases/port_reset_unmended.patch
PORT_RESET_RDATA_PATCH := tests/cases/port_reset_rdata.patch
PORT_RESET_SOURCES := tests/port_unit.sv tests/port_flops.sv tests/port_reset_tb.sv scripts/port_reset.sh

port-reset port-reset-cases: export UNIT_SYNTHESIZE := $(UNIT_SYNTHESIZE)

port-reset: $(RTL) $(PORT_RESET_SOURCES)
	bash scripts/port_reset.sh rtl $(PORT_RESET)/mended $(PORT_RESET_SEEDS)

# Release 1.3's port must fail with a hang or stale data. Both need the skew,
# since zero-delay runs of it show only the early reset decision. The mended
# reset flop with release 1.3's read data path must return wrong data in some
# seed: a root reset then clears read data that the port is capturing.
port-reset-cases: $(RTL) $(PORT_RESET_SOURCES) $(PORT_RESET_PATCH) $(PORT_RESET_RDATA_PATCH)
	@copy=$(PORT_RESET)/unmended; log=$$copy/run.log; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p1 -d $$copy < $(PORT_RESET_PATCH) || { echo "unmended: the patch does not apply"; exit 1; }; \
	  echo "unmended: running, log in $$log"; \
	  if bash scripts/port_reset.sh $$copy/rtl $$copy $(PORT_RESET_SEEDS) > $$log 2>&1; then \
	    echo "unmended: accepted, but must fail"; exit 1; \
	  fi; \
	  seeds=$$(echo $(PORT_RESET_SEEDS) | wc -w); \
	  verdicts=$$(grep -cE '^port reset: seed [0-9]+: FAIL, ' $$log || true); \
	  if [ "$$verdicts" -ne "$$seeds" ]; then \
	    echo "unmended: not rejected with a verdict by every seed"; grep -E '^port reset' $$log | sed 's/^/  /'; exit 1; \
	  fi; \
	  if ! grep -qE '^port reset: seed [0-9]+: failure kinds: .*(hang|stale data|data changed under ack)' $$log; then \
	    echo "unmended: rejected, but with neither a hang nor stale data"; grep -E 'failure kinds' $$log | sed 's/^/  /'; exit 1; \
	  fi; \
	  echo "unmended: rejected as it must be"; \
	  grep -E '^port reset: seed [0-9]+: (FAIL|failure kinds)' $$log | sed 's/^port reset: /  /'
	@copy=$(PORT_RESET)/rdata; log=$$copy/run.log; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p1 -d $$copy < $(PORT_RESET_RDATA_PATCH) || { echo "rdata: the patch does not apply"; exit 1; }; \
	  echo "rdata: running, log in $$log"; \
	  if bash scripts/port_reset.sh $$copy/rtl $$copy $(PORT_RESET_SEEDS) > $$log 2>&1; then \
	    echo "rdata: accepted, but must fail"; exit 1; \
	  fi; \
	  if ! grep -qE '^port reset: seed [0-9]+: failure kinds: .*(wrong data|stale data|data changed under ack)' $$log; then \
	    echo "rdata: rejected, but with no wrong data"; grep -E '^port reset' $$log | sed 's/^/  /'; exit 1; \
	  fi; \
	  echo "rdata: rejected as it must be"; \
	  grep -E '^port reset: seed [0-9]+: (FAIL|failure kinds)' $$log | sed 's/^port reset: /  /'

clean:
	rm -rf $(BUILD)

FORCE:
