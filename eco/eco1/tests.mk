# ECO 1 sources and tests

# The release sources are frozen, so every change is a patch of this folder,
# applied in name order to a copy. The copy also gets design.json, the
# four-state script and the simulator settings, so that the checks run inside
# it as they do in the work tree.
ECO1 := eco/eco1
ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1)/*.patch))
ECO1_TREES := rtl tb tests constraints
ECO1_INPUTS = $(sort $(shell find $(ECO1_TREES) -type f)) $(ECO1_PATCHES) $(ECO1)/design.json \
  scripts/fourstate.sh tools/simulator.sh

.PHONY: eco1-src eco1-tests eco1-reset eco1-fourstate eco1-cases

$(ECO1_BUILD):
	mkdir -p $@

$(ECO1_BUILD)/src.key: $(ECO1_INPUTS) FORCE | $(ECO1_BUILD)
	$(call content_key,$(ECO1_INPUTS),$(ECO1_INPUTS))

# Patches must apply exactly: no fuzz, no reversed or repeated hunks.
$(ECO1_SRC)/.done: $(ECO1_BUILD)/src.key
	@echo "Patching a copy of the release sources into $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) $(ECO1_SRC).new
	@mkdir -p $(ECO1_SRC).new/scripts $(ECO1_SRC).new/tools
	@cp -r $(ECO1_TREES) $(ECO1_SRC).new/
	@cp scripts/fourstate.sh $(ECO1_SRC).new/scripts/
	@cp tools/simulator.sh $(ECO1_SRC).new/tools/
	@for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO1_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $$patch > $(ECO1_BUILD)/patch.log 2>&1 || \
	    { cat $(ECO1_BUILD)/patch.log; echo "$$patch does not apply to the release sources"; exit 1; }; \
	done
	@sed 's#build/eco1/src/##g' $(ECO1)/design.json > $(ECO1_SRC).new/design.json
	@python3 -c "import json, os, sys; d = json.load(open(sys.argv[1])); \
	  missing = [f for f in d['files'] + d['bench']['files'] if not os.path.exists(os.path.join(sys.argv[2], f))]; \
	  sys.exit('missing from the copy: ' + ' '.join(missing) if missing else 0)" \
	  $(ECO1_SRC).new/design.json $(ECO1_SRC).new
	@mv $(ECO1_SRC).new $(ECO1_SRC)
	@touch $@

eco1-src: $(ECO1_SRC)/.done

# Tests of the patched copy
# The reset testbench reaches inside the design to close the clock gates at
# time 0, so it runs here and not among sign-off's bench runs.
ECO1_RUN = bash $(ECO1)/run_tests.sh

eco1-reset: $(ECO1_SRC)/.done
	@$(ECO1_RUN) reset $(ECO1_SRC) $(ECO1_BUILD)/tests

eco1-fourstate: $(ECO1_SRC)/.done
	@$(ECO1_RUN) fourstate $(ECO1_SRC) $(ECO1_BUILD)/tests

eco1-tests: $(ECO1_SRC)/.done
	@$(ECO1_RUN) all $(ECO1_SRC) $(ECO1_BUILD)/tests

# Each case edits the patched RTL into a bad clamp that the tests must reject.
ECO1_CASES := $(sort $(wildcard $(ECO1)/cases/*.sed))

eco1-cases: $(ECO1_SRC)/.done
	@status=0; for recipe in $(ECO1_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  copy=$(ECO1_BUILD)/cases/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(ECO1_SRC)/. $$copy/; \
	  for file in $(ECO1_SRC)/rtl/*.sv; do sed -f $$recipe $$file > $$copy/rtl/$$(basename $$file); done; \
	  if diff -r -q $(ECO1_SRC)/rtl $$copy/rtl > /dev/null; then echo "$$name: the recipe changed nothing"; status=1; continue; fi; \
	  if $(ECO1_RUN) all $$copy $$copy/tests.out > $$copy/tests.log 2>&1; then \
	    echo "$$name: accepted, but must fail"; status=1; \
	  else \
	    echo "$$name: rejected as it must be"; \
	    grep -E '^(eco1 reset|four-state check) (passed|FAILED)' $$copy/tests.log | sed -e 's/, log in .*//' -e 's/^/  /'; \
	    grep -E '^FAIL ' $$copy/tests.log | head -3 | cut -c1-150 | sed 's/^/  /'; \
	  fi; \
	done; exit $$status
