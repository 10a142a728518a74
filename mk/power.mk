# Power breakdown and cell counts

POWER_RUN       ?= $(BUILD)/signoff/$(TOP)
POWER_NETLIST   ?= $(POWER_RUN)/layout/final.v
COUNT_BUILD     ?= $(BUILD)
COUNT_FINAL     ?= $(BUILD)/final/$(TOP).v
BREAKDOWN_DIR   ?= $(BUILD)/breakdown
BREAKDOWN_CASES := tests/cases/breakdown

.PHONY: power-breakdown cell-counts power-breakdown-fails cell-counts-fails

# Power by group, unit and cell purpose of a sign-off run
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@set -o pipefail; $(PYTHON) checks/power_breakdown.py $(POWER_RUN) --netlist $(POWER_NETLIST) \
	  --rst $(BREAKDOWN_DIR)/power_breakdown.rst | tee $(BREAKDOWN_DIR)/power_breakdown.log

# Cells that each stage adds and removes, with the final cells' power
cell-counts:
	@mkdir -p $(BREAKDOWN_DIR)
	@set -o pipefail; $(PYTHON) checks/cell_counts.py $(COUNT_BUILD) --final $(COUNT_FINAL) \
	  --power $(POWER_RUN)/power/instances.tsv --rst $(BREAKDOWN_DIR)/cell_counts.rst \
	  | tee $(BREAKDOWN_DIR)/cell_counts.log

# Each bad input must fail with its own message
# 1: script, 2: case, 3: message expected in the output, 4: arguments
define breakdown_expect_fail
	@$(PYTHON) checks/$(1).py $(4) > $(BREAKDOWN_DIR)/fails_$(2).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q -- "$(3)" $(BREAKDOWN_DIR)/fails_$(2).log; then \
	  echo "$(1) $(2): fails as it must ($$(tail -1 $(BREAKDOWN_DIR)/fails_$(2).log))"; \
	else \
	  echo "$(1) $(2): exit $$status without '$(3)', see $(BREAKDOWN_DIR)/fails_$(2).log"; exit 1; \
	fi
endef

power-breakdown-fails:
	@rm -rf $(BREAKDOWN_DIR)/cases
	@mkdir -p $(BREAKDOWN_DIR)/cases
	@$(PYTHON) checks/power_breakdown.py $(BREAKDOWN_CASES)/run > $(BREAKDOWN_DIR)/fails_good.log 2>&1 \
	  && echo "power_breakdown good: passes" \
	  || { echo "power_breakdown good: fails, see $(BREAKDOWN_DIR)/fails_good.log"; exit 1; }
	@for case in missing unparsed activity unknown total; do cp -r $(BREAKDOWN_CASES)/run $(BREAKDOWN_DIR)/cases/$$case; done
	@rm $(BREAKDOWN_DIR)/cases/missing/power/instances.tsv
	@printf 'half a row\n' >> $(BREAKDOWN_DIR)/cases/unparsed/power/instances.tsv
	@sed -i '1s/{2.3e+08 0.5}/{fast 0.5}/' $(BREAKDOWN_DIR)/cases/activity/activity/activity.tcl
	@sed -i 's/output1/mystery1/' $(BREAKDOWN_DIR)/cases/unknown/power/instances.tsv $(BREAKDOWN_DIR)/cases/unknown/layout/final.v
	@sed -i 's/"power_mw": 0.042216/"power_mw": 0.05/' $(BREAKDOWN_DIR)/cases/total/report.json
	$(call breakdown_expect_fail,power_breakdown,missing,instances.tsv: No such file,$(BREAKDOWN_DIR)/cases/missing)
	$(call breakdown_expect_fail,power_breakdown,unparsed,instances.tsv:8: cannot parse,$(BREAKDOWN_DIR)/cases/unparsed)
	$(call breakdown_expect_fail,power_breakdown,activity,activity.tcl:1: cannot parse,$(BREAKDOWN_DIR)/cases/activity)
	$(call breakdown_expect_fail,power_breakdown,unknown,no purpose for instance mystery1,$(BREAKDOWN_DIR)/cases/unknown)
	$(call breakdown_expect_fail,power_breakdown,total,the report gives 0.05,$(BREAKDOWN_DIR)/cases/total)

cell-counts-fails:
	@mkdir -p $(BREAKDOWN_DIR)
	@$(PYTHON) checks/cell_counts.py $(BREAKDOWN_CASES)/stages > $(BREAKDOWN_DIR)/fails_counts_good.log 2>&1 \
	  && echo "cell_counts good: passes" \
	  || { echo "cell_counts good: fails, see $(BREAKDOWN_DIR)/fails_counts_good.log"; exit 1; }
	$(call breakdown_expect_fail,cell_counts,missing,none.v: No such file,$(BREAKDOWN_CASES)/stages --final $(BREAKDOWN_CASES)/none.v)
	$(call breakdown_expect_fail,cell_counts,unknown,no purpose for instance mystery1,$(BREAKDOWN_CASES)/stages --final $(BREAKDOWN_CASES)/unknown_final.v)
	$(call breakdown_expect_fail,cell_counts,unparsed,cannot parse statement,$(BREAKDOWN_CASES)/stages --final $(BREAKDOWN_CASES)/broken_synth.v)
