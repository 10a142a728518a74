# Sign-off mutant 19, which only MAX_PIVOT_CYCLES shows at the ports

BENCH_MUTANT       := pivot_counted_twice
BENCH_MUTANT_RUN   := +test=solve
BENCH_MUTANT_SAYS  := where the first factor pass of the run read

.PHONY: test-bench-mutant

# The run goes on past the sequencer's own assertion, so that the bench's check is seen to fail
test-bench-mutant:
	@echo "bench against mutant 19: $$(head -1 tests/faults/$(BENCH_MUTANT).patch)"
	$(call fault_copy,$(FAULT_DIR)/$(BENCH_MUTANT),tests/faults/$(BENCH_MUTANT).patch)
	@$(MAKE) --no-print-directory test-case-fails SIM_DESIGN=$(FAULT_DIR)/$(BENCH_MUTANT)/design.json \
	  SIM_RTL="$(call FAULT_RTL_OF,$(FAULT_DIR)/$(BENCH_MUTANT))" SIM_DIR=$(FAULT_DIR)/$(BENCH_MUTANT)/sim \
	  SIM_CASE="$(BENCH_MUTANT_RUN)" SIM_CASE_EXPECT="$(BENCH_MUTANT_SAYS)"
	@echo "the bench failed on mutant 19, as it must"
