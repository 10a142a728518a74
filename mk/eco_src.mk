# ECO sources: release 2.0's design with the ECO's patches, in copies

ECO_SRC          ?= $(BUILD)/eco_src
ECO_REPRO        ?= $(BUILD)/eco_repro
ECO_TEST_PATCH   := eco/core_reset_test.patch
ECO_FIX_PATCH    := eco/core_reset_fix.patch
ECO_FROZEN       := design.json $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v)
STAMP_eco_src    := $(ECO_FROZEN) $(ECO_TEST_PATCH) $(ECO_FIX_PATCH) mk/eco_src.mk
STAMP_VARS_eco_src := ECO_SRC=$(ECO_SRC) $(ECO_TEST_PATCH) $(ECO_FIX_PATCH)
STAMP_eco_repro  := $(ECO_FROZEN) $(ECO_TEST_PATCH) mk/eco_src.mk
STAMP_VARS_eco_repro := ECO_REPRO=$(ECO_REPRO) $(ECO_TEST_PATCH)

# The design file of a copy, and its RTL list, for the simulation rules
ECO_RTL_OF = $$($(PYTHON) -c "import json;print(' '.join(json.load(open('$(1)/design.json'))['files']))")

.PHONY: eco-src eco-repro eco-test eco-reproduce

# Copy design.json, rtl/ and tb/, apply the patches in order, and point the copy's design file at its own
# sources. A missing patch fails, and so does one that needs fuzz or an offset, since the frozen sources never
# move.
# 1: folder, 2: patches
define eco_copy
	@echo "copy of the frozen sources in $(1), with $(2)"
	@rm -rf $(1) && mkdir -p $(1)
	@for patch in $(2); do \
	  test -f $$patch || { echo "FAIL: $$patch is missing"; exit 1; }; \
	done
	@cp -r design.json rtl tb $(1)/
	@for patch in $(abspath $(2)); do \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) -i $$patch > $(1)/patch.log 2>&1 \
	    || { cat $(1)/patch.log; echo "FAIL: $$patch does not apply to the frozen sources"; exit 1; }; \
	  if grep -qiE 'fuzz|offset|reject' $(1)/patch.log; then \
	    cat $(1)/patch.log; echo "FAIL: $$patch applies only with fuzz or an offset"; exit 1; fi; \
	  sed "s|^|  $$(basename $$patch): |" $(1)/patch.log; \
	done
	@$(PYTHON) -c "import json,sys; \
	  prefix = sys.argv[1] + '/'; \
	  design = json.load(open(prefix + 'design.json')); \
	  design['files'] = [prefix + name for name in design['files']]; \
	  design['bench']['files'] = [prefix + name for name in design['bench']['files']]; \
	  json.dump(design, open(prefix + 'design.json', 'w'), indent=2)" $(1)
	@touch $(1)/done
endef

$(ECO_SRC)/done: $(BUILD)/stamps/eco_src.sig
	$(call eco_copy,$(ECO_SRC),$(ECO_TEST_PATCH) $(ECO_FIX_PATCH))

$(ECO_REPRO)/done: $(BUILD)/stamps/eco_repro.sig
	$(call eco_copy,$(ECO_REPRO),$(ECO_TEST_PATCH))

eco-src: $(ECO_SRC)/done

eco-repro: $(ECO_REPRO)/done

# Every testbench run on the copy with both patches, in both simulators
eco-test: $(ECO_SRC)/done
	@$(MAKE) --no-print-directory test SIM_DESIGN=$(ECO_SRC)/design.json SIM_RTL="$(call ECO_RTL_OF,$(ECO_SRC))" \
	  SIM_DIR=$(BUILD)/eco_sim

# The new cases must fail on release 2.0's RTL, where a core reset between two tck edges leaves the access in
# flight answered OKAY
eco-reproduce: $(ECO_REPRO)/done
	@$(MAKE) --no-print-directory test-case-fails SIM_DESIGN=$(ECO_REPRO)/design.json \
	  SIM_RTL="$(call ECO_RTL_OF,$(ECO_REPRO))" SIM_DIR=$(BUILD)/eco_repro_sim SIM_CASE=+test=reset_phases \
	  SIM_CASE_EXPECT="in flight was answered OKAY, expected SLVERR"
