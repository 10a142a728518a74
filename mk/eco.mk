# Release 1.1: the functional ECO on the released layout

ECO_CONFIG    := signoff/dawsonite_vpc_eco.toml
ECO_POINTS    := u_axi.request_q/D u_axi.write_ready_q/D u_axi.read_ready_q/D
ECO_RTL_FILES  = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")
ABSTRACT_PINS  = $(PYTHON) flow/abstract_pins.py

# Variables that point a check at the ECO's layout and RTL
# The ECO keeps release 1.0's scan chains, so their report is 1.0's.
ECO_CHECK_VARS = BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_SRC=$(ECO_SRC) RTL_FILES="$(ECO_RTL_FILES)" \
  SIGNOFF_CFG=$(ECO_CONFIG) SIGNOFF_DEFINES="-D source=$(ECO_SRC)" MODEL_RUN="$(MODEL_RUN)" NOTE_RUN_NAME="$(NOTE_RUN_NAME)" \
  NOTE_CHAINS=$(BUILD)/place/scan_chains.rpt

.PHONY: eco-layout views eco-signoff-design eco-equiv eco-check-floorplan

# Synthesize the patched copy as the released RTL is, check that its
# synthesis differs from release 1.0's at the fix's registers alone, and
# take their inputs' logic from it
$(ECO_BUILD)/edits.tcl: $(ECO_SRC)/done $(BUILD)/final/$(TOP).v scripts/eco_cone.py FORCE
	@mkdir -p $(ECO_BUILD)
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"
	@$(MAKE) --no-print-directory eco-compare ECO_RELEASED=$(BUILD)/synth/$(TOP).v ECO_NETLIST=$(ECO_BUILD)/synth/$(TOP).v \
	  ECO_COMPARE_DIR=$(ECO_BUILD)/compare_synth
	@set -o pipefail; $(PYTHON) scripts/eco_cone.py --new $(ECO_BUILD)/synth/$(TOP).v --routed $(BUILD)/final/$(TOP).v \
	  $(addprefix --liberty ,$(SLOW_LIBS)) $(addprefix --point ,$(ECO_POINTS)) --out $@.new | tee $(ECO_BUILD)/edits.log
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# Merge the cells' layouts into the changed design
$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/$(TOP).def flow/merge_gds.py
	@echo "GDS of the ECO's layout"
	@set -o pipefail; $(PYTHON_GDS) flow/merge_gds.py --def $< --out $(ECO_BUILD)/final/$(TOP).new.gds 2>&1 \
	  | tee $(ECO_BUILD)/final/gds.log
	@mv -f $(ECO_BUILD)/final/$(TOP).new.gds $@

$(ECO_BUILD)/final/$(TOP).png: $(ECO_BUILD)/final/$(TOP).def flow/picture.tcl
	@set -o pipefail; QT_QPA_PLATFORM=offscreen BUILD=$(ECO_BUILD) PICTURE_STAGE=final \
	  $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(ECO_BUILD)/final/picture.log | grep "^Picture"

eco-layout: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).png $(ECO_BUILD)/views/done

# The hand-off set is release 1.1's
views: eco-layout

# Run a check of the released layout on the ECO's layout and RTL
eco-check-%:
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# Floorplan, pins and chains of the ECO's layout against the released floorplan
eco-check-floorplan:
	@mkdir -p $(ECO_BUILD)/floorplan_check
	@set -o pipefail; $(PYTHON) checks/floorplan_check.py --config $(FLOW_CONFIG) \
	  --floorplan $(BUILD)/floorplan/$(TOP).def --placed $(ECO_BUILD)/final/$(TOP).def \
	  | tee $(ECO_BUILD)/floorplan_check/floorplan_check.txt

# The ECO's final netlist against the patched RTL, through the patched synthesis
eco-equiv:
	@$(MAKE) --no-print-directory equiv-run EQ_NETLIST=$(ECO_BUILD)/final/$(TOP).v SYNTH_DIR=$(ECO_BUILD)/synth \
	  EQ_DIR=$(ECO_BUILD)/equiv RTL_FILES="$(ECO_RTL_FILES)"

# Lock, design and bench of the ECO's configuration on the patched copy
eco-signoff-design: $(ECO_SRC)/done
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO_BUILD) -D source=$(ECO_SRC) --only lock,design,bench \
	  --out $(ECO_BUILD)/signoff_design
