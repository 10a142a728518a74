# Power grid estimate before routing, in laypnr

GRID_ESTIMATE_DEF      ?= $(BUILD)/cts/$(TOP).def
GRID_ESTIMATE_ACTIVITY ?= $(BUILD)/signoff_power/activity/activity.tcl
GRID_ESTIMATE_OUT      ?= $(GRID_DIR)/estimate

.PHONY: grid-estimate

# Power and drop of a placed or clock-tree DEF with a sign-off run's activity,
# then the grid check on that solution
grid-estimate:
	@mkdir -p $(GRID_ESTIMATE_OUT)
	@set -o pipefail; GRID_DEF=$(GRID_ESTIMATE_DEF) GRID_ACTIVITY=$(GRID_ESTIMATE_ACTIVITY) GRID_OUT=$(GRID_ESTIMATE_OUT) \
	  THREADS=$(THREADS) $(PNR) -exit checks/grid_estimate.tcl 2>&1 | tee $(GRID_ESTIMATE_OUT)/estimate.log \
	  | grep -E "^(Reading|Power|Solving|Grid|Error)|Worstcase IR drop|Total power"
	$(PYTHON) checks/grid_check.py $(GRID_ESTIMATE_OUT) --def $(GRID_ESTIMATE_DEF) --map $(GRID_ESTIMATE_OUT)/drop_
