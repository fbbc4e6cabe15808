# Layout of ECO 2

ECO2_BUILD := build/eco2
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_DIR := $(ECO2_BUILD)/layout
ECO2_START := $(BUILD)/final.odb
ECO2_RTL = $(RTL:%=$(ECO2_SRC)/%)
ECO2_FUNC_SDC := $(ECO2_SRC)/constraints/fext_func.sdc
ECO2_SHIFT_SDC := $(ECO2_SRC)/constraints/fext_shift.sdc
ECO2_CAPTURE_SDC := $(ECO2_SRC)/constraints/fext_capture.sdc
ECO2_DB := $(ECO2_DIR)/eco.odb
ECO2_EDITS := $(ECO2_DIR)/eco2_edits.tcl

# The base rules run again in the ECO's folder, where these would clash with them
ifneq ($(BUILD),$(ECO2_DIR))

.PHONY: eco2-synth eco2-patch eco2-layout

$(ECO2_SYNTH) $(ECO2_DIR):
	mkdir -p $@

# Synthesis of the patched RTL, the netlist that the layout must equal
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH)/1_synth.v

$(ECO2_SYNTH)/synth.key: $(ECO2_SRC)/.done FORCE | $(ECO2_SYNTH)
	$(call content_key,$(ECO2_RTL) $(FUNC_SDC) $(CFG) tools/synth.tcl,$(SYNTH_VERSION) $(ECO2_RTL))

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH)/synth.key
	@echo "Synthesizing the ECO 2 RTL"
	FLOW_NETLIST=$@ FLOW_RTL="$(ECO2_RTL)" $(SYNTHESIZE) > $(ECO2_SYNTH)/1_synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO2_SYNTH)/1_synth.log

eco2-synth: $(ECO2_SYNTH_NETLIST)

# Connection edits on the base's spare cells
# The base layout is read, never made here: it is keyed by its content alone.
ECO2_PATCH_INPUTS = $(BUILD)/final.v $(BUILD)/final.def scripts/eco2_patch.py

$(ECO2_DIR)/patch.key: FORCE | $(ECO2_DIR)
	@test -r $(BUILD)/final.def || { echo "$(BUILD)/final.def is missing: make the base layout first"; exit 1; }
	$(call content_key,$(ECO2_PATCH_INPUTS),python3)

$(ECO2_EDITS): $(ECO2_DIR)/patch.key
	@echo "Finding the ECO 2 nets and spares in the base"
	python3 scripts/eco2_patch.py $(BUILD)/final.v $(BUILD)/final.def $(PLATFORM)/lib/NLDM $@.new \
	  $(ECO2_DIR)/eco2_patch.rpt > $(ECO2_DIR)/eco2_patch.log 2>&1 || { tail -5 $(ECO2_DIR)/eco2_patch.log; exit 1; }
	@tail -1 $(ECO2_DIR)/eco2_patch.log
	@mv $@.new $@

eco2-patch: $(ECO2_EDITS)

# Connections, then the changed nets routed on M2 to M4 with every other wire held
ECO2_LAYOUT_INPUTS = $(ECO2_START) $(ECO2_EDITS) $(FUNC_SDC) $(CFG) flow/setup.tcl flow/eco2.tcl flow/eco2_route.tcl flow/eco_route.tcl

$(ECO2_DIR)/eco.key: $(ECO2_EDITS) FORCE
	@test -r $(ECO2_START) || { echo "$(ECO2_START) is missing: make the base layout first"; exit 1; }
	$(call content_key,$(ECO2_LAYOUT_INPUTS),$(PNR_VERSION))

$(ECO2_DB): $(ECO2_DIR)/eco.key
	@echo "ECO 2 on $(DESIGN)"
	FLOW_BUILD=$(ECO2_DIR) FLOW_ECO_START=$(ECO2_START) FLOW_ECO2_EDITS=$(ECO2_EDITS) \
	  $(LAYOUT) -log $(ECO2_DIR)/7_eco2_edit.log flow/eco2.tcl > /dev/null 2>&1 || { tail -20 $(ECO2_DIR)/7_eco2_edit.log; exit 1; }
	@grep -E '^ECO 2:' $(ECO2_DIR)/7_eco2_edit.log
	FLOW_BUILD=$(ECO2_DIR) FLOW_ECO2_STEP=scratch $(LAYOUT) -log $(ECO2_DIR)/7_eco2_scratch.log flow/eco2_route.tcl > /dev/null 2>&1 || \
	  { tail -20 $(ECO2_DIR)/7_eco2_scratch.log; exit 1; }
	@grep -E '^ECO 2 route:' $(ECO2_DIR)/7_eco2_scratch.log
	FLOW_BUILD=$(ECO2_DIR) FLOW_ECO2_STEP=finish $(LAYOUT) -log $(ECO2_DIR)/7_eco2_finish.log flow/eco2_route.tcl > /dev/null 2>&1 || \
	  { tail -20 $(ECO2_DIR)/7_eco2_finish.log; exit 1; }
	@grep -E '^ECO 2 route:' $(ECO2_DIR)/7_eco2_finish.log

# Final database, GDS and hand-off views of the patched layout, by the base rules
# The base rules run in the ECO's folder with eco.odb taken as made, so make
# never looks for the stages before it.
eco2-layout: $(ECO2_DB) $(ECO2_SRC)/.done
	@$(MAKE) --no-print-directory BUILD=$(ECO2_DIR) FUNC_SDC=$(ECO2_FUNC_SDC) SHIFT_SDC=$(ECO2_SHIFT_SDC) \
	  CAPTURE_SDC=$(ECO2_CAPTURE_SDC) -o $(ECO2_DB) views feeds

endif

# Search hints for the equivalence of the ECO layout netlist with the ECO RTL
# The ECO's synthesis stages, with the eight new registers pointed at the
# spare flops that hold them. The proof does not rest on the hints; without
# them the search ran out of its budget (run R21).
ifeq ($(BUILD),$(ECO2_DIR))
$(ECO2_DIR)/stages/ladder.txt: FORCE
	@test -r $(ECO2_SYNTH)/stages/ladder.txt && test -r $(ECO2_DIR)/eco2_patch.rpt || \
	  { echo "the ECO's synthesis stages or patch report are missing: make eco2-layout eco2-synth first"; exit 1; }
	python3 scripts/eco2_equiv_hints.py $(ECO2_SYNTH)/stages $(ECO2_DIR)/eco2_patch.rpt $(ECO2_DIR)/stages

equivalence: $(ECO2_DIR)/stages/ladder.txt
endif

# Picture of the rerouted nets for the README, from the ECO's final layout
eco2-picture: eco2-layout
	@echo "Picture of the nets that ECO 2 rerouted"
	FLOW_BUILD=$(ECO2_DIR) $(VIEWER) -log $(ECO2_DIR)/9_picture.log flow/picture_eco2.tcl > /dev/null 2>&1 || \
	  { tail -20 $(ECO2_DIR)/9_picture.log; exit 1; }
	@grep '^Picture of the' $(ECO2_DIR)/9_picture.log
	convert $(ECO2_DIR)/eco2_nets.png -resize 400x -colors 32 +dither doc/images/fext_eco2_nets.png

# Publish the ECO's views and crossing report beside the base's
ECO2_SUB = $(MAKE) --no-print-directory BUILD=$(ECO2_DIR) FUNC_SDC=$(ECO2_FUNC_SDC) SHIFT_SDC=$(ECO2_SHIFT_SDC) \
  CAPTURE_SDC=$(ECO2_CAPTURE_SDC) DESIGN_JSON=eco/eco2/design.json RECORD_NAME=fext-eco2 \
  SIGNOFF_HOLD="-o $(ECO2_DB)" -o $(ECO2_DB)

eco2-publish: eco2-layout
	@$(ECO2_SUB) crossing-report
	mkdir -p views/eco2
	cp $(PUBLISHED_VIEWS:$(BUILD)/%=$(ECO2_DIR)/%) views/eco2/
	cp $(ECO2_DIR)/reports/crossing_report.rst doc/reports/crossing_report_eco2.rst

# Sign-off of ECO 2 with its own checks beside it, by the base rules in the ECO's folder
# The ECO's own checks run one at a time: with two at a time the pair reached
# 43.3 GB of the machine's 47.2 GB in run R22, against 37.7 GB in run R21.
ECO2_BASE_DIR := build/$(DESIGN)
ECO2_CHECK_JOBS ?= 1

eco2-signoff: eco2-layout eco2-synth
	@$(ECO2_SUB) SIGNOFF_CONFIG=signoff/fext_eco2.toml OWN_CHECKS=eco2-own-checks CHECK_JOBS=$(ECO2_CHECK_JOBS) signoff-pair

# Worst paths of the ECO layout, after its sign-off run
eco2-worst-paths: eco2-layout
	@$(ECO2_SUB) worst-paths

# Own checks of the ECO layout
# The spares are reported, not judged, since the change has used some of them.
# The wiring check holds every unchanged net and every shape above M4 to the
# base's final layout.
eco2-own-checks: scan-shift netlist-reset clock-check gate-enables crossing-report exception-compare \
  excepted-endpoints check-views equivalence eco2-spares eco2-wiring eco2-released

eco2-spares: $(FINAL_DB) | $(CHECK_DIR)
	@echo "Spare cells of the ECO 2 layout"
	@status=0; $(CHECK_SPARES) --used $(BUILD)/final.def > $(CHECK_DIR)/spares.log 2>&1 || status=$$?; \
	  $(call spares_summary,$(CHECK_DIR)/spares.log); \
	  if [ $$status -ne 0 ]; then echo "spare check FAILED, log in $(CHECK_DIR)/spares.log"; exit 1; fi

eco2-wiring: $(FINAL_DB) | $(CHECK_DIR)
	@echo "Wiring of the ECO 2 layout against the base"
	python3 scripts/compare_wiring.py --changed $(BUILD)/7_eco2_nets.txt $(ECO2_BASE_DIR)/final.def $(BUILD)/final.def \
	  > $(CHECK_DIR)/wiring.log 2>&1 || { tail -20 $(CHECK_DIR)/wiring.log; exit 1; }
	@tail -8 $(CHECK_DIR)/wiring.log

.PHONY: eco2-signoff eco2-worst-paths eco2-picture eco2-publish eco2-own-checks eco2-spares eco2-wiring
