# Bad AXI slaves, each stopped by its own assertion

FAULT_DIR  ?= $(BUILD)/faults
AXI_FAULTS := bresp_dropped rresp_dropped ack_held request_withdrawn

# The run that reaches each fault, and the message that must stop it
FAULT_RUN_bresp_dropped        := +test=reset_phases
FAULT_EXPECT_bresp_dropped     := axi_lite_slave: write response dropped before bready
FAULT_RUN_rresp_dropped        := +test=reset_phases
FAULT_EXPECT_rresp_dropped     := axi_lite_slave: read response dropped before rready
FAULT_RUN_ack_held             := +test=axi_reset_test_mode
FAULT_EXPECT_ack_held          := axi_lite_slave: acknowledge still high when idle
FAULT_RUN_request_withdrawn    := +test=axi_reset_test_mode
FAULT_EXPECT_request_withdrawn := axi_lite_slave: request withdrawn before its acknowledge

.PHONY: test-axi-faults $(addprefix test-axi-fault-,$(AXI_FAULTS))

# Pass every run on the sources as they are, then fail each bad copy
test-axi-faults: test $(addprefix test-axi-fault-,$(AXI_FAULTS))
	@echo "every bad AXI slave stopped at its own assertion"

$(addprefix test-axi-fault-,$(AXI_FAULTS)): test-axi-fault-%:
	@echo "bad AXI slave $*: $$(head -1 tests/faults/$*.patch)"
	$(call eco_copy,$(FAULT_DIR)/$*,tests/faults/$*.patch)
	@$(MAKE) --no-print-directory test-assertion-fails SIM_DESIGN=$(FAULT_DIR)/$*/design.json \
	  SIM_RTL="$(call ECO_RTL_OF,$(FAULT_DIR)/$*)" SIM_DIR=$(FAULT_DIR)/$*/sim SIM_CASE="$(FAULT_RUN_$*)" \
	  SIM_CASE_EXPECT="$(FAULT_EXPECT_$*)"
