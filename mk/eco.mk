# Release 2.1: the metal-only ECO on release 2.0's layout

ECO_CONFIG    := signoff/dawsonite_vpc_eco.toml
ECO_RTL_FILES  = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")
ECO_SPARE_USED := spare_3_flop_0 spare_3_nand_0 spare_3_mux_0 spare_3_nand_1

# Variables that point a check of release 2.0's layout at the ECO's layout and RTL
# The ECO keeps 2.0's scan chains, so their report is 2.0's.
ECO_CHECK_VARS = BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_SRC=$(ECO_SRC) RTL_FILES="$(ECO_RTL_FILES)" \
  SIGNOFF_CFG=$(ECO_CONFIG) SIGNOFF_DEFINES="-D source=$(ECO_SRC) -D start=$(BUILD)/final/$(TOP).def" \
  MODEL_RUN="$(MODEL_RUN)" NOTE_RUN_NAME="$(NOTE_RUN_NAME)" NOTE_CHAINS=$(BUILD)/place/scan_chains.rpt \
  SPARE_USED="$(ECO_SPARE_USED)"

.PHONY: eco-synth eco-layout views eco-check-floorplan eco-equiv eco-signoff-design

# Synthesis of the patched copy, which the proofs and the sign-off command compare the ECO's netlist with
eco-synth: $(ECO_SRC)/done
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

eco-layout: $(ECO_BUILD)/final/$(TOP).gds $(ECO_BUILD)/final/$(TOP).png $(ECO_BUILD)/views/done eco-synth

# The hand-off set is release 2.1's; views-20 gives release 2.0's own
views: eco-layout

# Run a check of release 2.0's layout on the ECO's layout and RTL
eco-check-%:
	@$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# Floorplan, pins and chains of the ECO's layout against 2.0's floorplan
eco-check-floorplan:
	@mkdir -p $(ECO_BUILD)/floorplan_check
	@set -o pipefail; $(PYTHON) checks/floorplan_check.py --config $(FLOW_CONFIG) \
	  --floorplan $(BUILD)/floorplan/$(TOP).def --placed $(ECO_BUILD)/final/$(TOP).def \
	  | tee $(ECO_BUILD)/floorplan_check/floorplan_check.txt

# The ECO's final netlist against the patched RTL, through the patched synthesis
eco-equiv: eco-synth
	@$(MAKE) --no-print-directory equiv-run EQ_NETLIST=$(ECO_BUILD)/final/$(TOP).v SYNTH_DIR=$(ECO_BUILD)/synth \
	  EQ_DIR=$(ECO_BUILD)/equiv RTL_FILES="$(ECO_RTL_FILES)"

# Lock, design and bench of the ECO's configuration on the patched copy
eco-signoff-design: $(ECO_SRC)/done
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO_BUILD) -D source=$(ECO_SRC) --only lock,design,bench \
	  --out $(ECO_BUILD)/signoff_design
