# Place-and-route rules: floorplan to GDS and the hand-off views in laypnr

PNR          ?= laypnr
OPENROAD     ?= openroad
NETLIST      ?= $(BUILD)/synth/$(TOP).v
PNR_HOOKS    ?= tools/pnr_hooks.tcl
PNR_ENV      := BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST) PNR_HOOKS=$(PNR_HOOKS)
PYTHON_GDS   ?= $(or $(PYTHON_EXE),python3)
VIEW_CORNERS ?= slow typ fast
VIEW_SHIFT_CORNERS ?= slow fast
VIEW_MODES   ?= func mbist shift
FLOW_CONFIG  := flow/config.tcl
SDC_FILES    := $(wildcard constraints/*.sdc)

STAMP_floorplan      := $(FLOW_CONFIG) flow/floorplan.tcl $(NETLIST)
STAMP_VARS_floorplan := NETLIST=$(NETLIST)
STAMP_scan           := $(FLOW_CONFIG) flow/scan.tcl $(BUILD)/floorplan/$(TOP).odb
STAMP_pdn            := $(FLOW_CONFIG) flow/pdn.tcl $(BUILD)/scan/$(TOP).odb
STAMP_place          := $(FLOW_CONFIG) flow/place.tcl flow/spares.tcl flow/timing.tcl $(SDC_FILES) $(BUILD)/pdn/$(TOP).odb
STAMP_cts            := $(FLOW_CONFIG) flow/scenes.tcl flow/cts.tcl $(SDC_FILES) $(BUILD)/place/$(TOP).odb
STAMP_route          := $(FLOW_CONFIG) flow/scenes.tcl flow/route.tcl $(SDC_FILES) $(BUILD)/cts/$(TOP).odb
STAMP_eco            := $(FLOW_CONFIG) $(PNR_HOOKS) flow/scenes.tcl flow/eco.tcl $(SDC_FILES) $(BUILD)/route/$(TOP).odb
STAMP_final          := $(FLOW_CONFIG) $(PNR_HOOKS) flow/finish.tcl $(SDC_FILES) $(BUILD)/eco/$(TOP).odb
STAMP_gds            := flow/merge_gds.py $(BUILD)/final/$(TOP).def
STAMP_views          := $(FLOW_CONFIG) flow/views.tcl checks/sdc_readback.tcl flow/abstract_pins.py $(SDC_FILES) \
  $(BUILD)/final/$(TOP).odb
STAMP_VARS_views     := VIEW_CORNERS=$(VIEW_CORNERS) VIEW_SHIFT_CORNERS=$(VIEW_SHIFT_CORNERS) VIEW_MODES=$(VIEW_MODES)
STAMP_picture        := flow/picture.tcl $(BUILD)/place/$(TOP).def
STAMP_picture_final  := flow/picture.tcl $(BUILD)/final/$(TOP).def
STAMP_check_floorplan := checks/floorplan_check.py $(FLOW_CONFIG) $(BUILD)/floorplan/$(TOP).def $(BUILD)/place/$(TOP).def

.PHONY: floorplan scan pdn place picture check-floorplan check-floorplan-fails cts route eco final gds views

floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
picture: $(BUILD)/place/$(TOP).png
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).png
gds: $(BUILD)/final/$(TOP).gds
views: $(BUILD)/views/done $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png

# One stage of the layout, its log beside its checkpoint
# 1: stage folder, 2: script name when it differs
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "layout stage $(1) into $(BUILD)/$(1)"
	@set -o pipefail; start=$$(date +%s); \
	  $(PNR_ENV) $(PNR) -exit flow/$(or $(2),$(1)).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log || exit 1; \
	  echo "stage $(1) took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt
endef

# Timing of a stage in every mode
# 1: stage folder, 2: modes
define stage_timing
	@for mode in $(2); do \
	  set -o pipefail; TIMING_STAGE=$(1) TIMING_MODE=$$mode $(PNR_ENV) $(PNR) -exit flow/timing.tcl 2>&1 \
	    | tee $(BUILD)/$(1)/timing_$$mode.log | grep "^Timing of" || exit 1; \
	done
endef

$(BUILD)/floorplan/$(TOP).odb: $(NETLIST) $(BUILD)/stamps/floorplan.sig
	$(call run_stage,floorplan)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb $(BUILD)/stamps/scan.sig
	$(call run_stage,scan)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/scan/$(TOP).odb $(BUILD)/stamps/pdn.sig
	$(call run_stage,pdn)

$(BUILD)/place/$(TOP).odb: $(BUILD)/pdn/$(TOP).odb $(BUILD)/stamps/place.sig
	$(call run_stage,place)
	$(call stage_timing,place,func mbist)

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb

$(BUILD)/cts/$(TOP).odb: $(BUILD)/place/$(TOP).odb $(BUILD)/stamps/cts.sig
	$(call run_stage,cts)
	$(call stage_timing,cts,func mbist shift)

$(BUILD)/route/$(TOP).odb: $(BUILD)/cts/$(TOP).odb $(BUILD)/stamps/route.sig
	$(call run_stage,route)
	$(call stage_timing,route,func mbist shift)

$(BUILD)/eco/$(TOP).odb: $(BUILD)/route/$(TOP).odb $(BUILD)/stamps/eco.sig
	$(call run_stage,eco)

$(BUILD)/final/$(TOP).odb: $(BUILD)/eco/$(TOP).odb $(BUILD)/stamps/final.sig
	$(call run_stage,final,finish)
	$(call stage_timing,final,func mbist shift)

$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v: $(BUILD)/final/$(TOP).odb

# Merge the cells' and the SRAM's layouts into the routed design
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def $(BUILD)/stamps/gds.sig
	@echo "GDS of the final layout"
	@set -o pipefail; start=$$(date +%s); \
	  $(PYTHON_GDS) flow/merge_gds.py --def $(BUILD)/final/$(TOP).def --out $(BUILD)/final/$(TOP).new.gds 2>&1 | tee $(BUILD)/final/gds.log || exit 1; \
	  mv -f $(BUILD)/final/$(TOP).new.gds $@; echo "GDS took $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/final/runtime.txt

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).def $(BUILD)/stamps/picture_final.sig
	@echo "picture of the routed layout"
	@set -o pipefail; QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) PICTURE_STAGE=final \
	  $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(BUILD)/final/picture.log | grep "^Picture"

# Hand-off views: abstract, netlist and SPEF, the SDC of every mode, and
# Liberty of the functional and shift modes, one session a mode and corner
VIEW_JOBS := abstract $(foreach mode,$(VIEW_MODES),sdc:$(mode):slow) \
  $(foreach corner,$(VIEW_CORNERS),model:func:$(corner)) $(foreach corner,$(VIEW_SHIFT_CORNERS),model:shift:$(corner))

# Each written SDC is read back in a clean session, which fails on any message
# 1: build folder whose final stage the views come from
define write_views
	@rm -rf $(1)/views && mkdir -p $(1)/views/check
	@for job in $(VIEW_JOBS); do \
	  IFS=: read step mode corner <<< "$$job"; \
	  set -o pipefail; VIEW_STEP=$$step VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PNR_ENV) BUILD=$(1) $(PNR) -exit flow/views.tcl 2>&1 \
	    | tee $(1)/views/views_$${job//:/_}.log | grep "^View" || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	  log=$(1)/views/check/readback_$$mode.log; \
	  SDC_FILE=$(1)/views/$(TOP)_$$mode.sdc SDC_SLACK=$(1)/views/check/$${mode}_slack.txt \
	    $(PNR_ENV) BUILD=$(1) $(PNR) -exit checks/sdc_readback.tcl > $$log 2>&1; status=$$?; \
	  grep "^SDC read-back" $$log || echo "SDC read-back of $$mode: no verdict, see $$log"; \
	  [ $$status -eq 0 ] && grep -q "^SDC read-back.*: PASS" $$log || exit 1; \
	done
endef

# The abstract's obstructions are cut back from its pins, so that a chip's router can reach them
$(BUILD)/views/done: $(BUILD)/final/$(TOP).odb $(BUILD)/stamps/views.sig
	$(call write_views,$(BUILD))
	$(PYTHON) flow/abstract_pins.py $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).lef $(TECH_LEF)
	@touch $@

$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).def $(BUILD)/stamps/picture.sig
	@echo "picture of the placed layout"
	@set -o pipefail; QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) PICTURE_STAGE=place \
	  $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(BUILD)/place/picture.log | grep "^Picture"

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/floorplan_check.txt check-floorplan-fails

$(BUILD)/place/floorplan_check.txt: $(BUILD)/place/$(TOP).odb $(BUILD)/stamps/check_floorplan.sig
	@echo "floorplan and scan check on $(BUILD)/place"
	@set -o pipefail; $(PYTHON) checks/floorplan_check.py --config $(FLOW_CONFIG) \
	  --floorplan $(BUILD)/floorplan/$(TOP).def --placed $(BUILD)/place/$(TOP).def | tee $@.new
	@mv -f $@.new $@

# The check must fail on a pin on the wrong edge
check-floorplan-fails:
	@echo "floorplan check on tests/cases/floorplan/wrong_pin_edge.def, which must fail"
	@set -o pipefail; if $(PYTHON) checks/floorplan_check.py --config $(FLOW_CONFIG) --only pins \
	    --placed tests/cases/floorplan/wrong_pin_edge.def 2>&1 | tee $(BUILD)/check_floorplan_fails.log; then \
	  echo "FAIL: the floorplan check passed a pin on the wrong edge"; exit 1; \
	fi; \
	grep -q "mat_tdata\[5\].*west" $(BUILD)/check_floorplan_fails.log || \
	  { echo "FAIL: the floorplan check failed for another reason"; exit 1; }; \
	echo "the floorplan check failed on the bad input, as it must"
	@echo "floorplan check on tests/cases/floorplan/dense_metal5.def, which must fail"
	@set -o pipefail; if $(PYTHON) checks/floorplan_check.py --config $(FLOW_CONFIG) --only metal5 \
	    --placed tests/cases/floorplan/dense_metal5.def 2>&1 | tee $(BUILD)/check_floorplan_metal5_fails.log; then \
	  echo "FAIL: the floorplan check passed Metal5 straps over 25% of a window"; exit 1; \
	fi; \
	grep -q "FAIL  grid takes at most 25% of Metal5" $(BUILD)/check_floorplan_metal5_fails.log || \
	  { echo "FAIL: the floorplan check failed for another reason"; exit 1; }; \
	echo "the floorplan check failed on the dense Metal5 straps, as it must"
