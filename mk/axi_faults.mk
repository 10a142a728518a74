# Bad AXI slaves, each stopped by its own assertion

FAULT_DIR  ?= $(BUILD)/faults

# The design file of a copy, and its RTL list, for the simulation rules
FAULT_RTL_OF = $$($(PYTHON) -c "import json;print(' '.join(json.load(open('$(1)/design.json'))['files']))")

# Copy design.json, rtl/ and tb/, apply a patch, and point the copy's design
# file at its own sources. A patch that needs fuzz or an offset fails.
# 1: folder, 2: patch
define fault_copy
	@echo "copy of the sources in $(1), with $(2)"
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r design.json rtl tb $(1)/
	@patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath $(2)) > $(1)/patch.log 2>&1 \
	  || { cat $(1)/patch.log; echo "FAIL: $(2) does not apply to the sources"; exit 1; }
	@if grep -qiE 'fuzz|offset|reject' $(1)/patch.log; then \
	  cat $(1)/patch.log; echo "FAIL: $(2) applies only with fuzz or an offset"; exit 1; fi
	@$(PYTHON) -c "import json,sys; \
	  prefix = sys.argv[1] + '/'; \
	  design = json.load(open(prefix + 'design.json')); \
	  design['files'] = [prefix + name for name in design['files']]; \
	  design['bench']['files'] = [prefix + name for name in design['bench']['files']]; \
	  json.dump(design, open(prefix + 'design.json', 'w'), indent=2)" $(1)
endef
AXI_FAULTS := bresp_dropped rresp_dropped ack_held request_withdrawn

# The run that reaches each fault, and the message that must stop it. The response faults are reached in a run
# with no reset after the test-mode entry.
FAULT_RUN_bresp_dropped        := +test=held_responses
FAULT_EXPECT_bresp_dropped     := axi_lite_slave: write response dropped before bready
FAULT_RUN_rresp_dropped        := +test=held_responses
FAULT_EXPECT_rresp_dropped     := axi_lite_slave: read response dropped before rready
FAULT_RUN_ack_held             := +test=axi_reset_test_mode
FAULT_EXPECT_ack_held          := axi_lite_slave: acknowledge still high when idle
FAULT_RUN_request_withdrawn    := +test=axi_reset_test_mode
FAULT_EXPECT_request_withdrawn := axi_lite_slave: request withdrawn before its acknowledge

# Past the assertion, the bench's own port check must fail the run too
FAULT_BENCH_bresp_dropped := the response was dropped at tck edge
FAULT_BENCH_rresp_dropped := the response was dropped at tck edge

.PHONY: test-axi-faults $(addprefix test-axi-fault-,$(AXI_FAULTS))

# Pass every run on the sources as they are, then fail each bad copy
test-axi-faults: test $(addprefix test-axi-fault-,$(AXI_FAULTS))
	@echo "every bad AXI slave stopped at its own assertion"

$(addprefix test-axi-fault-,$(AXI_FAULTS)): test-axi-fault-%:
	@echo "bad AXI slave $*: $$(head -1 tests/faults/$*.patch)"
	$(call fault_copy,$(FAULT_DIR)/$*,tests/faults/$*.patch)
	@$(MAKE) --no-print-directory test-assertion-fails SIM_DESIGN=$(FAULT_DIR)/$*/design.json \
	  SIM_RTL="$(call FAULT_RTL_OF,$(FAULT_DIR)/$*)" SIM_DIR=$(FAULT_DIR)/$*/sim SIM_CASE="$(FAULT_RUN_$*)" \
	  SIM_CASE_EXPECT="$(FAULT_EXPECT_$*)"
	@if [ -n "$(FAULT_BENCH_$*)" ]; then \
	  $(MAKE) --no-print-directory test-case-fails SIM_DESIGN=$(FAULT_DIR)/$*/design.json \
	    SIM_RTL="$(call FAULT_RTL_OF,$(FAULT_DIR)/$*)" SIM_DIR=$(FAULT_DIR)/$*/sim SIM_CASE="$(FAULT_RUN_$*)" \
	    SIM_CASE_EXPECT="$(FAULT_BENCH_$*)"; fi
