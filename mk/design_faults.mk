# Design faults of release 2.0, each put back into a copy, where its bench run must fail

DESIGN_FAULTS :=

# BIST request and result across resets

# AXI slave and coefficient stream across resets

# End of an update pass and the stored mask
DESIGN_FAULTS += pass_done_before_last_beat
FAULT_RUN_pass_done_before_last_beat   := +test=workload
FAULT_BENCH_pass_done_before_last_beat := 500 cycles into a coefficient stall before

DESIGN_FAULTS += factor_valid_any_range
FAULT_RUN_factor_valid_any_range   := +test=workload
FAULT_BENCH_factor_valid_any_range := an update was accepted on stored factors that are not all of FACTOR_MASK

# Overflow flag

.PHONY: test-design-faults $(addprefix test-design-fault-,$(DESIGN_FAULTS))

# Pass every run on the sources as they are, then fail each copy with an old fault
test-design-faults: test $(addprefix test-design-fault-,$(DESIGN_FAULTS))
	@echo "every old design fault failed its bench run"

# A fault that the ports cannot show fails its unit test (FAULT_UNIT_x) with the message FAULT_BENCH_x instead
$(addprefix test-design-fault-,$(DESIGN_FAULTS)): test-design-fault-%:
	@echo "old design fault $*: $$(head -1 tests/faults/$*.patch)"
	$(call fault_copy,$(FAULT_DIR)/$*,tests/faults/$*.patch)
	@if [ -z "$(FAULT_UNIT_$*)" ]; then \
	  $(MAKE) --no-print-directory test-case-fails SIM_DESIGN=$(FAULT_DIR)/$*/design.json \
	    SIM_RTL="$(call FAULT_RTL_OF,$(FAULT_DIR)/$*)" SIM_DIR=$(FAULT_DIR)/$*/sim SIM_CASE="$(FAULT_RUN_$*)" \
	    SIM_CASE_EXPECT="$(FAULT_BENCH_$*)"; \
	else \
	  log=$(FAULT_DIR)/$*/unit.log; \
	  if RTL=$(abspath $(FAULT_DIR)/$*/rtl) BUILD=$(abspath $(FAULT_DIR)/$*) ORDER=$(FAULT_UNIT_$*) \
	      tests/unit/infra/run.sh > $$log 2>&1; then \
	    echo "FAIL: unit test $(FAULT_UNIT_$*) passed the old design (log $$log)"; exit 1; fi; \
	  grep -F -m 4 '$(FAULT_BENCH_$*)' $$log || \
	    { echo "FAIL: unit test $(FAULT_UNIT_$*) failed for another reason (log $$log)"; tail -5 $$log; exit 1; }; \
	  echo "unit test $(FAULT_UNIT_$*) failed on the old design with the expected message, as it must"; \
	fi
