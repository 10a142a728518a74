# Place-and-route rules: floorplan, scan swap, power grid and placement in laypnr

PNR          ?= laypnr
OPENROAD     ?= openroad
NETLIST      ?= $(BUILD)/synth/$(TOP).v
PNR_ENV      := BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST)
FLOW_CONFIG  := flow/config.tcl
SDC_FILES    := $(wildcard constraints/*.sdc)

STAMP_floorplan      := $(FLOW_CONFIG) flow/floorplan.tcl $(NETLIST)
STAMP_VARS_floorplan := NETLIST=$(NETLIST)
STAMP_scan           := $(FLOW_CONFIG) flow/scan.tcl $(BUILD)/floorplan/$(TOP).odb
STAMP_pdn            := $(FLOW_CONFIG) flow/pdn.tcl $(BUILD)/scan/$(TOP).odb
STAMP_place          := $(FLOW_CONFIG) flow/place.tcl flow/timing.tcl $(SDC_FILES) $(BUILD)/pdn/$(TOP).odb
STAMP_picture        := flow/picture.tcl $(BUILD)/place/$(TOP).def
STAMP_check_floorplan := checks/floorplan_check.py $(FLOW_CONFIG) $(BUILD)/floorplan/$(TOP).def $(BUILD)/place/$(TOP).def

.PHONY: floorplan scan pdn place picture check-floorplan check-floorplan-fails

floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
picture: $(BUILD)/place/$(TOP).png

# One stage of the layout, its log beside its checkpoint
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "layout stage $(1) into $(BUILD)/$(1)"
	@set -o pipefail; start=$$(date +%s); \
	  $(PNR_ENV) $(PNR) -exit flow/$(1).tcl 2>&1 | tee $(BUILD)/$(1)/$(1).log || exit 1; \
	  echo "stage $(1) took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt
endef

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/stamps/floorplan.sig $(NETLIST)
	$(call run_stage,floorplan)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/stamps/scan.sig $(BUILD)/floorplan/$(TOP).odb
	$(call run_stage,scan)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/stamps/pdn.sig $(BUILD)/scan/$(TOP).odb
	$(call run_stage,pdn)

$(BUILD)/place/$(TOP).odb: $(BUILD)/stamps/place.sig $(BUILD)/pdn/$(TOP).odb
	$(call run_stage,place)
	@for mode in func mbist; do \
	  set -o pipefail; TIMING_STAGE=place TIMING_MODE=$$mode $(PNR_ENV) $(PNR) -exit flow/timing.tcl 2>&1 \
	    | tee $(BUILD)/place/timing_$$mode.log | grep "^Timing of" || exit 1; \
	done

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/$(TOP).png: $(BUILD)/stamps/picture.sig $(BUILD)/place/$(TOP).def
	@echo "picture of the placed layout"
	@set -o pipefail; QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) PICTURE_STAGE=place \
	  $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(BUILD)/place/picture.log | grep "^Picture"

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/floorplan_check.txt check-floorplan-fails

$(BUILD)/place/floorplan_check.txt: $(BUILD)/stamps/check_floorplan.sig $(BUILD)/place/$(TOP).odb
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
