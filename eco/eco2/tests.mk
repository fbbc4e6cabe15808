# ECO 2 sources and tests

# The release sources are frozen, so every change is a patch of this folder,
# applied in name order to a copy. The copy also gets design.json and the
# simulator settings, so that the bench runs inside it as in the work tree.
ECO2 := eco/eco2
ECO2_SRC := build/eco2/src
ECO2_TESTS := build/eco2/tests
ECO2_PATCHES := $(sort $(wildcard $(ECO2)/*.patch))
ECO2_TREES := rtl tb tests constraints doc
ECO2_INPUTS = $(sort $(shell find $(ECO2_TREES) -type f)) $(ECO2_PATCHES) $(ECO2)/design.json \
  tools/simulator.sh

# Runs of one MUTE test each. Sign-off takes at most 12 runs, so there the
# whole set runs as +then=mute after one of the register runs.
ECO2_MUTE_RUNS := '+test=mute_regs +seed=7' '+test=mute_idle +seed=8' '+test=mute_victims +seed=9' \
  '+test=mute_block +seed=10' '+test=mute_reset +seed=11'

.PHONY: eco2-src eco2-tests eco2-released

$(ECO2_TESTS):
	mkdir -p $@

$(ECO2_TESTS)/src.key: $(ECO2_INPUTS) FORCE | $(ECO2_TESTS)
	$(call content_key,$(ECO2_INPUTS),$(ECO2_INPUTS))

# Copy the trees and apply the given patches exactly: no fuzz, no reversed or
# repeated hunks. Arguments: the copy, then the patches. The copy is put
# together in the tests folder and moved into place when complete.
define eco2_copy
	@rm -rf $(1) $(ECO2_TESTS)/$(notdir $(1)).new
	@mkdir -p $(ECO2_TESTS)/$(notdir $(1)).new/tools
	@cp -r $(ECO2_TREES) $(ECO2_TESTS)/$(notdir $(1)).new/
	@cp tools/simulator.sh $(ECO2_TESTS)/$(notdir $(1)).new/tools/
	@for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO2_TESTS)/$(notdir $(1)).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $$patch > $(ECO2_TESTS)/patch.log 2>&1 || \
	    { cat $(ECO2_TESTS)/patch.log; echo "$$patch does not apply to the release sources"; exit 1; }; \
	done
	@sed 's#build/eco2/src/##g' $(ECO2)/design.json > $(ECO2_TESTS)/$(notdir $(1)).new/design.json
	@python3 -c "import json, os, sys; d = json.load(open(sys.argv[1])); \
	  missing = [f for f in d['files'] + d['bench']['files'] + [d['spec'], d['model']] if not os.path.exists(os.path.join(sys.argv[2], f))]; \
	  sys.exit('missing from the copy: ' + ' '.join(missing) if missing else 0)" \
	  $(ECO2_TESTS)/$(notdir $(1)).new/design.json $(ECO2_TESTS)/$(notdir $(1)).new
	@mv $(ECO2_TESTS)/$(notdir $(1)).new $(1)
endef

$(ECO2_SRC)/.done: $(ECO2_TESTS)/src.key
	@echo "Patching a copy of the release sources into $(ECO2_SRC)"
	$(call eco2_copy,$(ECO2_SRC),$(ECO2_PATCHES))
	@touch $@

eco2-src: $(ECO2_SRC)/.done

# Every sign-off run and each MUTE test on its own, on the patched copy
eco2-tests: $(ECO2_SRC)/.done
	@bash $(ECO2)/run_tests.sh $(ECO2_SRC) $(ECO2_TESTS)/bench design $(ECO2_MUTE_RUNS)

# The same bench on the released RTL, where every MUTE run must fail
ECO2_RELEASED := $(ECO2_TESTS)/released

eco2-released: $(ECO2_TESTS)/src.key
	@echo "Patching a copy with the bench and without the RTL change into $(ECO2_RELEASED)"
	$(call eco2_copy,$(ECO2_RELEASED),$(filter-out $(ECO2)/rtl.patch,$(ECO2_PATCHES)))
	@bash $(ECO2)/run_tests.sh --must-fail $(ECO2_RELEASED) $(ECO2_TESTS)/released_bench $(ECO2_MUTE_RUNS) '+test=regs +seed=4 +then=mute'
