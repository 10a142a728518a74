# Release 2.1's metal-only ECO in laypnr: the stage, its timing tables and its views

ECO_TIMING_MODES   ?= func mbist shift
ECO_TIMING_CORNERS ?= slow fast
ECO_SPARES         ?= spare_3_flop_0 spare_3_nand_0 spare_3_mux_0 spare_3_nand_1

STAMP_spare_eco := $(FLOW_CONFIG) $(PNR_HOOKS) flow/scenes.tcl flow/spare_eco.tcl $(SDC_FILES) $(BUILD)/final/$(TOP).odb
STAMP_VARS_spare_eco := ECO_BUILD=$(ECO_BUILD)
STAMP_eco_views := $(FLOW_CONFIG) flow/views.tcl checks/sdc_readback.tcl flow/abstract_pins.py $(SDC_FILES) \
  $(ECO_BUILD)/final/$(TOP).odb
STAMP_VARS_eco_views := VIEW_CORNERS=$(VIEW_CORNERS) VIEW_SHIFT_CORNERS=$(VIEW_SHIFT_CORNERS) VIEW_MODES=$(VIEW_MODES)

.PHONY: eco-timing

# Spare cells rewired on 2.0's routed layout, the changed nets routed again, checked, extracted and written
$(ECO_BUILD)/final/$(TOP).odb: $(BUILD)/final/$(TOP).odb $(BUILD)/stamps/spare_eco.sig
	@mkdir -p $(ECO_BUILD)/final
	@echo "metal-only ECO on $(BUILD)/final into $(ECO_BUILD)/final"
	@set -o pipefail; start=$$(date +%s); \
	  SPARE_ECO_START=$(BUILD)/final/$(TOP).odb SPARE_ECO_DIR=$(ECO_BUILD)/final \
	  $(PNR_ENV) $(PNR) -exit flow/spare_eco.tcl 2>&1 | tee $(ECO_BUILD)/final/eco.log || exit 1; \
	  echo "metal-only ECO took $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/final/runtime.txt

$(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).v $(ECO_BUILD)/final/$(TOP).spef: $(ECO_BUILD)/final/$(TOP).odb

# Views of the ECO's layout, the abstract's obstructions cut back from the pins
$(ECO_BUILD)/views/done: $(ECO_BUILD)/final/$(TOP).odb $(BUILD)/stamps/eco_views.sig
	$(call write_views,$(ECO_BUILD))
	$(PYTHON) flow/abstract_pins.py $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP).lef $(TECH_LEF)
	@touch $@

# The new arcs in each mode and corner, one corner a session
# 1: database, 2: label, 3: spare cells
define eco_timing_runs
	@for mode in $(ECO_TIMING_MODES); do for corner in $(ECO_TIMING_CORNERS); do \
	  out=$(ECO_BUILD)/timing/$(2)_$${mode}_$$corner; \
	  ECO_TIMING_DB=$(1) ECO_TIMING_SPARES="$(3)" ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner \
	    ECO_TIMING_OUT=$$out.txt $(PNR_ENV) $(PNR) -exit flow/eco_timing.tcl > $$out.log 2>&1 \
	    || { tail -5 $$out.log; echo "FAIL: timing of $(2) in $$mode at $$corner"; exit 1; }; \
	  [ $$(grep -c " max \| min " $$out.txt) -eq 10 ] || { echo "FAIL: $$out.txt lacks some of its ten figures"; exit 1; }; \
	done; done
endef

eco-timing: $(ECO_BUILD)/final/$(TOP).odb
	@rm -rf $(ECO_BUILD)/timing && mkdir -p $(ECO_BUILD)/timing
	$(call eco_timing_runs,$(ECO_BUILD)/final/$(TOP).odb,r21,$(ECO_SPARES))
	@cat $(ECO_BUILD)/timing/r21_*.txt

# Merge the cells' and the SRAM's layouts into the ECO's layout
$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).def flow/merge_gds.py
	@echo "GDS of the ECO's layout"
	@set -o pipefail; $(PYTHON_GDS) flow/merge_gds.py --def $< --out $(ECO_BUILD)/final/$(TOP).new.gds 2>&1 \
	  | tee $(ECO_BUILD)/final/gds.log
	@mv -f $(ECO_BUILD)/final/$(TOP).new.gds $@

$(ECO_BUILD)/final/$(TOP).png: $(ECO_BUILD)/final/$(TOP).def flow/picture.tcl
	@set -o pipefail; QT_QPA_PLATFORM=offscreen BUILD=$(ECO_BUILD) PICTURE_STAGE=final \
	  $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(ECO_BUILD)/final/picture.log | grep "^Picture"
