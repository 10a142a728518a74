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

# Release 2.1's synthesis netlist: release 2.0's with the ECO's gate-level change, made by the same
# queries as the ECO on the layout. The proofs and the sign-off command compare the ECO's netlist with it,
# and it with the patched RTL. A fresh synthesis of the patched RTL maps unchanged logic anew (past-end
# array reads, registers constant from reset), so the ECO's netlist can't be compared with that one.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth_eco

$(ECO_SYNTH_DIR)/$(TOP).v: $(BUILD)/synth/$(TOP).v flow/eco_netlist.py
	@mkdir -p $(ECO_SYNTH_DIR)
	@set -o pipefail; $(PYTHON) flow/eco_netlist.py $< $@.new 2>&1 | tee $(ECO_SYNTH_DIR)/eco_netlist.log
	@mv -f $@.new $@

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_SRC)/done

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

# The ECO's final netlist against the patched RTL, through release 2.1's synthesis netlist, with the
# stages of release 2.0's synthesis as hints, where the spare flop stands for the RTL's new register
eco-equiv: eco-synth
	@$(MAKE) --no-print-directory equiv-run EQ_NETLIST=$(ECO_BUILD)/final/$(TOP).v SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQ_STAGES=$(BUILD)/synth/stages EQ_KEPT_REGISTERS=u_axi.core_alive_q=spare_3_flop_0 \
	  EQ_DIR=$(ECO_BUILD)/equiv RTL_FILES="$(ECO_RTL_FILES)"

# Lock, design and bench of the ECO's configuration on the patched copy
eco-signoff-design: $(ECO_SRC)/done
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(ECO_BUILD) -D source=$(ECO_SRC) --only lock,design,bench \
	  --out $(ECO_BUILD)/signoff_design
