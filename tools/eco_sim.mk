# One testbench run that must fail, in Verilator

.PHONY: test-case-fails

# SIM_CASE gives the run's plusargs and SIM_CASE_EXPECT a message that its failure must print. The binary is
# built from the recipe, since the simulation rules may be read after this file. The run goes on past failed
# assertions, so that the bench's own message is printed.
test-case-fails:
	@test -n "$(SIM_CASE)" && test -n "$(SIM_CASE_EXPECT)" || { echo "FAIL: SIM_CASE or SIM_CASE_EXPECT is empty"; exit 1; }
	@$(MAKE) --no-print-directory $(SIM_BINARY)
	@mkdir -p $(SIM_DIR)/logs
	@echo "run $(SIM_CASE) on $(SIM_DESIGN), which must fail with: $(SIM_CASE_EXPECT)"
	@log=$(SIM_DIR)/logs/case_fails.log; \
	$(SIM_BINARY) $(SIM_CASE) +period_ns=$(SIM_PERIOD) +verilator+error+limit+100000 > $$log 2>&1 < /dev/null; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then \
	  echo "FAIL: the run passed (log $$log)"; exit 1; \
	fi; \
	grep 'BENCH FAIL' $$log || { echo "FAIL: the run ended without BENCH FAIL (log $$log)"; tail -5 $$log; exit 1; }; \
	grep -F -m 4 '$(SIM_CASE_EXPECT)' $$log || \
	  { echo "FAIL: the run failed for another reason (log $$log)"; grep -m 5 'error' $$log; exit 1; }; \
	echo "the run failed with the expected message, as it must"
