# Sign-off mutants that only the bench's own checks show at the ports

BENCH_MUTANTS := pivot_counted_twice result_reset_stuck

# The run that reaches each, and the message that its failure must print
BENCH_MUTANT_RUN_pivot_counted_twice   := +test=solve
BENCH_MUTANT_SAYS_pivot_counted_twice  := where the first factor pass of the run read
BENCH_MUTANT_RUN_result_reset_stuck    := +test=bist
BENCH_MUTANT_SAYS_result_reset_stuck   := after rst_n and trst_n together, expected 000

.PHONY: test-bench-mutant $(addprefix test-bench-mutant-,$(BENCH_MUTANTS))

test-bench-mutant: $(addprefix test-bench-mutant-,$(BENCH_MUTANTS))
	@echo "the bench failed on every listed mutant, as it must"

# The run goes on past the design's own assertions, so that the bench's check is seen to fail
$(addprefix test-bench-mutant-,$(BENCH_MUTANTS)): test-bench-mutant-%:
	@echo "bench against mutant $*: $$(head -1 tests/faults/$*.patch)"
	$(call fault_copy,$(FAULT_DIR)/$*,tests/faults/$*.patch)
	@$(MAKE) --no-print-directory test-case-fails SIM_DESIGN=$(FAULT_DIR)/$*/design.json \
	  SIM_RTL="$(call FAULT_RTL_OF,$(FAULT_DIR)/$*)" SIM_DIR=$(FAULT_DIR)/$*/sim \
	  SIM_CASE="$(BENCH_MUTANT_RUN_$*)" SIM_CASE_EXPECT="$(BENCH_MUTANT_SAYS_$*)"
