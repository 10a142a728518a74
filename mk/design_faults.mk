# Design faults, each put back into a copy, where its bench run or unit test must fail

DESIGN_FAULTS :=

# BIST request and result across resets
DESIGN_FAULTS += bist_request_on_reset
FAULT_RUN_bist_request_on_reset   := +test=bist
FAULT_BENCH_bist_request_on_reset := 40 cycles after a core reset with BIST_CTRL at 1: STATUS reads

DESIGN_FAULTS += bist_result_on_reset
FAULT_RUN_bist_result_on_reset    := +test=bist
FAULT_BENCH_bist_result_on_reset  := after a core reset with BIST_CTRL at 1, expected 001

DESIGN_FAULTS += bist_fail_lags_done
FAULT_UNIT_bist_fail_lags_done    := tap_ctrl_tb
FAULT_BENCH_bist_fail_lags_done   := not the result of one run

DESIGN_FAULTS += bist_result_split
FAULT_UNIT_bist_result_split      := bist_reset_edge_tb
FAULT_BENCH_bist_result_split     := is not the result of one run

# AXI slave and coefficient stream across resets
DESIGN_FAULTS += core_reset_split
FAULT_UNIT_core_reset_split  := axi_core_reset_tb
FAULT_BENCH_core_reset_split := axi_lite_slave: responding with no response valid
DESIGN_FAULTS += coef_beat_torn
FAULT_RUN_coef_beat_torn     := +test=resets
FAULT_BENCH_coef_beat_torn   := coefficient beat changed in the core reset before a clk edge
DESIGN_FAULTS += axi_reset_torn
FAULT_UNIT_axi_reset_torn    := axi_reset_edge_tb
FAULT_BENCH_axi_reset_torn   := register strobe for an access torn by the AXI reset

# Not an old fault: a slave whose acknowledge the core reset leaves set, where the split shows
DESIGN_FAULTS += ack_kept_at_core_reset
FAULT_UNIT_ack_kept_at_core_reset  := axi_response_split_tb
FAULT_BENCH_ack_kept_at_core_reset := OKAY with rdata 00000050

# End of an update pass and the stored mask
DESIGN_FAULTS += pass_done_before_last_beat
FAULT_RUN_pass_done_before_last_beat   := +test=workload
FAULT_BENCH_pass_done_before_last_beat := 500 cycles into a coefficient stall before

DESIGN_FAULTS += factor_valid_any_range
FAULT_RUN_factor_valid_any_range   := +test=workload
FAULT_BENCH_factor_valid_any_range := an update was accepted on stored factors that are not all of FACTOR_MASK

# Overflow flag
DESIGN_FAULTS += overflow_h2_untagged
FAULT_RUN_overflow_h2_untagged   := +test=errors
FAULT_BENCH_overflow_h2_untagged := overflow case 0, update pass: ERROR reads 00000000, expected 00000004

DESIGN_FAULTS += overflow_past_pivot
FAULT_RUN_overflow_past_pivot   := +test=errors
FAULT_BENCH_overflow_past_pivot := overflow case 2, factor pass: ERROR reads 0000000e, expected 0000000a

DESIGN_FAULTS += overflow_next_deletion
FAULT_RUN_overflow_next_deletion   := +test=errors
FAULT_BENCH_overflow_next_deletion := overflow case 9, update pass: ERROR reads 0000000e, expected 0000000a

.PHONY: test-design-faults $(addprefix test-design-fault-,$(DESIGN_FAULTS))

# Pass every run on the sources as they are, then fail each copy with its fault
test-design-faults: test $(addprefix test-design-fault-,$(DESIGN_FAULTS))
	@echo "every design fault failed its bench run or unit test"

# A fault that the ports cannot show fails its unit test (FAULT_UNIT_x) with the message FAULT_BENCH_x instead
$(addprefix test-design-fault-,$(DESIGN_FAULTS)): test-design-fault-%:
	@echo "design fault $*: $$(head -1 tests/faults/$*.patch)"
	$(call fault_copy,$(FAULT_DIR)/$*,tests/faults/$*.patch)
	@if [ -z "$(FAULT_UNIT_$*)" ]; then \
	  $(MAKE) --no-print-directory test-case-fails SIM_DESIGN=$(FAULT_DIR)/$*/design.json \
	    SIM_RTL="$(call FAULT_RTL_OF,$(FAULT_DIR)/$*)" SIM_DIR=$(FAULT_DIR)/$*/sim SIM_CASE="$(FAULT_RUN_$*)" \
	    SIM_CASE_EXPECT="$(FAULT_BENCH_$*)"; \
	else \
	  log=$(FAULT_DIR)/$*/unit.log; \
	  if RTL=$(abspath $(FAULT_DIR)/$*/rtl) BUILD=$(abspath $(FAULT_DIR)/$*) ORDER=$(FAULT_UNIT_$*) \
	      tests/unit/infra/run.sh > $$log 2>&1; then \
	    echo "FAIL: unit test $(FAULT_UNIT_$*) passed the faulty design (log $$log)"; exit 1; fi; \
	  grep -F -m 4 '$(FAULT_BENCH_$*)' $$log || \
	    { echo "FAIL: unit test $(FAULT_UNIT_$*) failed for another reason (log $$log)"; tail -5 $$log; exit 1; }; \
	  echo "unit test $(FAULT_UNIT_$*) failed on the faulty design with the expected message, as it must"; \
	fi
