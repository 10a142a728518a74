# Functional ECO in laypnr: the fix stage and the views of its layout

STAMP_fix := $(FLOW_CONFIG) $(PNR_HOOKS) flow/scenes.tcl flow/fix.tcl $(SDC_FILES) \
  $(ECO_BUILD)/edits.tcl $(BUILD)/final/$(TOP).odb
STAMP_VARS_fix := ECO_BUILD=$(ECO_BUILD)
STAMP_eco_views := $(FLOW_CONFIG) flow/views.tcl checks/sdc_readback.tcl flow/abstract_pins.py $(SDC_FILES) \
  $(ECO_BUILD)/final/$(TOP).odb
STAMP_VARS_eco_views := VIEW_CORNERS=$(VIEW_CORNERS) VIEW_SHIFT_CORNERS=$(VIEW_SHIFT_CORNERS) VIEW_MODES=$(VIEW_MODES)

# The changed cells on the released layout, placed, routed, filled and extracted
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/edits.tcl $(BUILD)/final/$(TOP).odb $(BUILD)/stamps/fix.sig
	@mkdir -p $(ECO_BUILD)/final
	@echo "layout ECO on $(BUILD)/final into $(ECO_BUILD)/final"
	@set -o pipefail; start=$$(date +%s); \
	  FIX_START=$(BUILD)/final/$(TOP).odb FIX_EDITS=$(ECO_BUILD)/edits.tcl FIX_DIR=$(ECO_BUILD)/final \
	  $(PNR_ENV) $(PNR) -exit flow/fix.tcl 2>&1 | tee $(ECO_BUILD)/final/fix.log || exit 1; \
	  echo "layout ECO took $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/final/runtime.txt

$(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).v $(ECO_BUILD)/final/$(TOP).spef: $(ECO_BUILD)/final/$(TOP).odb

# Views of the ECO's layout, the abstract's obstructions cut back from the pins
$(ECO_BUILD)/views/done: $(ECO_BUILD)/final/$(TOP).odb $(BUILD)/stamps/eco_views.sig
	$(call write_views,$(ECO_BUILD))
	$(ABSTRACT_PINS) $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP).lef $(TECH_LEF)
	@touch $@
