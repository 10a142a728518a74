# Spare cells of the layout

SPARE_DIR ?= $(BUILD)/spares
SPARE_DEF ?= $(BUILD)/final/$(TOP).def
# Spare cells that an ECO has taken
SPARE_USED ?=

.PHONY: check-spares check-spares-fails

# Count, contents, ties, reach and share of the spare clusters
check-spares:
	@mkdir -p $(SPARE_DIR)
	@set -o pipefail; $(PYTHON) checks/spare_check.py $(SPARE_DEF) --config flow/config.tcl \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) | tee $(SPARE_DIR)/spares.log

# Run the check on a copy that must fail, with the message it must give
# 1: case, 2: message expected in the output
define spare_expect_fail
	@if $(PYTHON) checks/spare_check.py $(SPARE_DIR)/$(1).def --config flow/config.tcl > $(SPARE_DIR)/fails_$(1).log 2>&1; then \
	  echo "spare check $(1): passed, see $(SPARE_DIR)/fails_$(1).log"; exit 1; fi
	@grep -q -- "$(2)" $(SPARE_DIR)/fails_$(1).log || \
	  { echo "spare check $(1): failed without '$(2)', see $(SPARE_DIR)/fails_$(1).log"; exit 1; }
	@echo "spare check $(1): fails as it must ($$(tail -1 $(SPARE_DIR)/fails_$(1).log))"
endef

# The check must fail without the spares, and without the cluster at the
# notch's inner corner, where the hub is. On an ECO's layout, whose nets join
# taken spares to the logic, it must fail where the taken spares are not listed.
check-spares-fails:
	@mkdir -p $(SPARE_DIR)
ifeq ($(SPARE_USED),)
	@$(PYTHON) checks/spare_remove.py $(SPARE_DEF) $(SPARE_DIR)/no_spares.def
	$(call spare_expect_fail,no_spares,no spare cells named)
	@$(PYTHON) checks/spare_remove.py $(SPARE_DEF) $(SPARE_DIR)/no_hub_cluster.def --near 0.5 0.5
	$(call spare_expect_fail,no_hub_cluster,FAIL  reach: )
else
	@cp $(SPARE_DEF) $(SPARE_DIR)/taken_unlisted.def
	$(call spare_expect_fail,taken_unlisted,FAIL  inputs tied: )
endif
