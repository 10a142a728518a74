# Power grid checks

GRID_DIR    ?= $(BUILD)/grid
GRID_OUT    ?= $(BUILD)/signoff/$(TOP)
GRID_DEF    ?= $(GRID_OUT)/layout/final.def
GRID_WINDOW ?=
GRID_FACTOR ?= 1.25
GRID_CASES  := tests/cases/grid

.PHONY: grid-check grid-check-fails

# Current density and drop at GRID_FACTOR times the power of GRID_WINDOW
# (default: the power that GRID_OUT's solution was made at)
grid-check:
	@mkdir -p $(GRID_DIR)
	$(PYTHON) checks/grid_check.py $(GRID_OUT) --def $(GRID_DEF) --factor $(GRID_FACTOR) \
	  $(if $(GRID_WINDOW),--window $(GRID_WINDOW)) --map $(GRID_DIR)/drop_

# Each bad input must fail for its own reason, and the good case must pass
# 1: name, 2: message expected in the output, 3: arguments
define grid_expect_fail
	@$(PYTHON) checks/grid_check.py $(3) > $(GRID_DIR)/fails_$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(2)" $(GRID_DIR)/fails_$(1).log; then \
	  echo "grid check $(1): fails as it must ($$(tail -1 $(GRID_DIR)/fails_$(1).log))"; \
	else \
	  echo "grid check $(1): exit $$status without '$(2)', see $(GRID_DIR)/fails_$(1).log"; exit 1; \
	fi
endef

grid-check-fails:
	@mkdir -p $(GRID_DIR)
	@$(PYTHON) checks/grid_check.py $(GRID_CASES)/good --def $(GRID_CASES)/layout.def > $(GRID_DIR)/fails_good.log 2>&1 \
	  && echo "grid check good: passes" || { echo "grid check good: fails, see $(GRID_DIR)/fails_good.log"; exit 1; }
	$(call grid_expect_fail,overlimit,over: VDD Metal5,$(GRID_CASES)/overlimit --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,twenty_times,over: VDD TopVia1,$(GRID_CASES)/good --def $(GRID_CASES)/layout.def --factor 20)
	$(call grid_expect_fail,unparsed,unparsed line,$(GRID_CASES)/unparsed --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,offgrid,lies on no supply wire,$(GRID_CASES)/offgrid --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,offvia,matches no supply via,$(GRID_CASES)/offvia --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,missing,neither report.json nor power.json,$(GRID_CASES)/missing --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,no_def,is missing,$(GRID_CASES)/good --def $(GRID_CASES)/missing.def)
