# Synthesis rules

SYNTH_DIR        ?= $(BUILD)/synth
STAMP_synth      := tools/synth.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc)
STAMP_VARS_synth := LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR)

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(BUILD)/stamps/synth.sig
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(TOP) at LANES=$(LANES) into $(SYNTH_DIR)"
	set -o pipefail; gatesyn tools/synth.tcl $(SYNTH_DIR) $(LANES) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells.txt
