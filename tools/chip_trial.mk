# Chip trial of the abstract in laypnr

CHIP_TRIAL_LEF     ?= $(BUILD)/views/$(TOP).lef
CHIP_TRIAL_NAME    ?= views
CHIP_TRIAL_BAD_PIN ?= clk
CHIP_TRIAL_DIR     := $(BUILD)/chip_trial
CHIP_TRIAL_LINES   := ^(Chip trial|CHIP TRIAL|  (violation|obstructed|unrouted|tap)[: ])

.PHONY: chip-trial chip-trial-fails

# One trial of an abstract, with its log and run time beside the routed chip
# 1: name, 2: abstract
define chip_trial
	@mkdir -p $(CHIP_TRIAL_DIR)/$(1)
	@echo "chip trial $(1) on $(2)"
	@set -o pipefail; start=$$(date +%s); \
	  CHIP_TRIAL_LEF=$(2) CHIP_TRIAL_DIR=$(CHIP_TRIAL_DIR)/$(1) $(PNR_ENV) $(PNR) -exit flow/chip_trial.tcl 2>&1 \
	    | tee $(CHIP_TRIAL_DIR)/$(1)/chip_trial.log | grep -E "$(CHIP_TRIAL_LINES)"; status=$$?; \
	  echo "chip trial $(1) took $$(( $$(date +%s) - start )) s" | tee $(CHIP_TRIAL_DIR)/$(1)/runtime.txt; \
	  exit $$status
endef

chip-trial:
	$(call chip_trial,$(CHIP_TRIAL_NAME),$(CHIP_TRIAL_LEF))

# Each bad input must fail for its own reason
# 1: case, 2: message expected in the output, 3: command
define chip_trial_expect_fail
	@$(3) > $(CHIP_TRIAL_DIR)/fails_$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -- "$(2)" $(CHIP_TRIAL_DIR)/fails_$(1).log; then \
	  echo "chip trial $(1): fails as it must ($$(grep -m1 -- "$(2)" $(CHIP_TRIAL_DIR)/fails_$(1).log | sed 's/^ *//'))"; \
	else \
	  echo "chip trial $(1): exit $$status without '$(2)', see $(CHIP_TRIAL_DIR)/fails_$(1).log"; exit 1; \
	fi
endef

# The pin step fails on a line it cannot read and on a missing abstract, and
# the trial on an obstruction laid over one signal pin of the given abstract
chip-trial-fails:
	@mkdir -p $(CHIP_TRIAL_DIR)/bad
	$(call chip_trial_expect_fail,pins_unparsed,unparsed.lef:35: RECT with 3 numbers,\
	  $(PYTHON) flow/abstract_pins.py tests/cases/views/unparsed.lef $(CHIP_TRIAL_DIR)/unparsed.lef $(TECH_LEF))
	$(call chip_trial_expect_fail,pins_missing,missing.lef is missing,\
	  $(PYTHON) flow/abstract_pins.py tests/cases/views/missing.lef $(CHIP_TRIAL_DIR)/missing.lef $(TECH_LEF))
	@$(PYTHON) checks/chip_trial_bad_abstract.py $(CHIP_TRIAL_LEF) $(CHIP_TRIAL_DIR)/bad/$(TOP).lef \
	  --pin $(CHIP_TRIAL_BAD_PIN)
	$(call chip_trial_expect_fail,pin_obstructed,obstructed: $(CHIP_TRIAL_BAD_PIN) on,\
	  CHIP_TRIAL_LEF=$(CHIP_TRIAL_DIR)/bad/$(TOP).lef CHIP_TRIAL_DIR=$(CHIP_TRIAL_DIR)/bad \
	    $(PNR_ENV) $(PNR) -exit flow/chip_trial.tcl)
