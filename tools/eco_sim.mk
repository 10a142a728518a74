# Testbench runs that must fail

.PHONY: test-case-fails test-assertion-fails

# SIM_CASE gives the run's plusargs and SIM_CASE_EXPECT a message that its failure must print, in both
# simulators. The binary is built from the recipe, since the simulation rules may be read after this file. Both
# go on past failed assertions, so that the bench's own message is printed.
test-case-fails:
	@test -n "$(SIM_CASE)" && test -n "$(SIM_CASE_EXPECT)" || { echo "FAIL: SIM_CASE or SIM_CASE_EXPECT is empty"; exit 1; }
	@$(MAKE) --no-print-directory $(SIM_BINARY) $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/logs
	@echo "run $(SIM_CASE) on $(SIM_DESIGN), which must fail with: $(SIM_CASE_EXPECT)"
	$(call case_fails,verilator,$(SIM_BINARY) +verilator+error+limit+100000)
	$(call case_fails,poppy,poppy sim -f $(SIM_DIR)/poppy.f -DFUNCTIONAL --top $(SIM_TOP) --timescale 1ns/1ps \
	  --stop-after-errors 100000 --threads $(THREADS) --build-threads $(THREADS) --cache $(SIM_DIR)/poppy_cache)

# 1: simulator name, 2: command before the plusargs
define case_fails
	@log=$(SIM_DIR)/logs/$(1)_case_fails.log; \
	$(2) $(SIM_CASE) +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then \
	  echo "FAIL: $(1) passed the run (log $$log)"; exit 1; \
	fi; \
	grep 'BENCH FAIL' $$log || { echo "FAIL: $(1) ended the run without BENCH FAIL (log $$log)"; tail -5 $$log; exit 1; }; \
	grep -F -m 4 '$(SIM_CASE_EXPECT)' $$log || \
	  { echo "FAIL: $(1) failed the run for another reason (log $$log)"; grep -m 5 'error' $$log; exit 1; }; \
	echo "$(1): the run failed with the expected message, as it must"
endef

# SIM_CASE gives the run's plusargs and SIM_CASE_EXPECT the message of the assertion that must stop it. Both
# simulators stop at the first failed assertion, which must be that one, and a run that cannot build fails.
test-assertion-fails:
	@test -n "$(SIM_CASE)" && test -n "$(SIM_CASE_EXPECT)" || { echo "FAIL: SIM_CASE or SIM_CASE_EXPECT is empty"; exit 1; }
	@$(MAKE) --no-print-directory $(SIM_BINARY) $(SIM_DIR)/poppy.f
	@mkdir -p $(SIM_DIR)/logs
	@echo "run $(SIM_CASE) on $(SIM_DESIGN), which must stop at: $(SIM_CASE_EXPECT)"
	$(call assertion_stop,verilator,$(SIM_BINARY))
	$(call assertion_stop,poppy,poppy sim -f $(SIM_DIR)/poppy.f -DFUNCTIONAL --top $(SIM_TOP) --timescale 1ns/1ps \
	  --messages verilator --stop-after-errors 1 --threads $(THREADS) --build-threads $(THREADS) \
	  --cache $(SIM_DIR)/poppy_cache)

# 1: simulator name, 2: command before the plusargs
define assertion_stop
	@log=$(SIM_DIR)/logs/$(1)_assertion.log; \
	$(2) $(SIM_CASE) +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	status=$$?; \
	first=$$(grep -m 1 '%Error' $$log); \
	if [ $$status -eq 0 ]; then echo "FAIL: $(1) ended the run with exit 0 (log $$log)"; exit 1; fi; \
	case "$$first" in \
	  *'Assertion failed'*'$(SIM_CASE_EXPECT)'*) echo "$(1): $$first";; \
	  *) echo "FAIL: $(1) stopped the run for another reason (log $$log)"; echo "$$first"; tail -3 $$log; exit 1;; \
	esac
endef
