# Testbench rules: every run in Verilator and in poppy

SIM_DESIGN  ?= design.json
SIM_RTL     ?= $(RTL_FILES)
SIM_DIR     ?= $(BUILD)/sim
SIM_JSON     = $(shell $(PYTHON) -c "import json;d=json.load(open('$(SIM_DESIGN)'));print($(1))")
SIM_TOP     := $(call SIM_JSON,d['bench']['top'])
SIM_FILES   := $(call SIM_JSON,' '.join(d['bench']['files']))
SIM_PERIOD  := $(call SIM_JSON,d['clocks'][0]['period_ns'])
SIM_SECONDS ?= $(call SIM_JSON,d['bench']['seconds'])
SIM_MODELS  := tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_mux2_1.v \
               $(SRAM_DIR)/verilog/$(SRAM_NAME).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_BINARY  := $(abspath $(SIM_DIR)/verilator/V$(SIM_TOP))

.PHONY: test test-verilator test-poppy test-bench-fails

test: test-verilator test-poppy test-bench-fails

# One run's plusargs a line
$(SIM_DIR)/runs.txt: $(SIM_DESIGN)
	@mkdir -p $(@D)
	@$(PYTHON) -c "import json;print('\n'.join(json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))" > $@

$(SIM_DIR)/poppy.f: $(SIM_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(SIM_RTL) $(SIM_FILES) > $@

$(SIM_BINARY): $(SIM_RTL) $(SIM_FILES) $(SIM_MODELS) $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)
	@echo "building the testbench in Verilator into $(SIM_DIR)/verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  -j $(THREADS) --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator $(SIM_MODELS) $(SIM_RTL) $(SIM_FILES) \
	  > $(SIM_DIR)/verilator_build.log 2>&1 || { tail -30 $(SIM_DIR)/verilator_build.log; exit 1; }

# A run passes when the last line that it prints, before the simulator's own closing lines, is BENCH PASS.
# Messages of the simulator itself go to a file of their own.
# 1: simulator name, 2: command before the plusargs
define sim_runs
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; total=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/logs/$(1)_$$name.log; \
	  start=$$(date +%s%N); \
	  $(2) $$args +period_ns=$(SIM_PERIOD) > $$log 2> $$log.stderr < /dev/null; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + ms )); \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$(1) $$name: pass in $$ms ms"; \
	  else \
	    echo "$(1) $$name: FAIL in $$ms ms (exit $$status), log $$log"; \
	    grep -E 'error|BENCH' $$log | head -5; tail -3 $$log.stderr; \
	    failed=$$(( failed + 1 )); \
	  fi; \
	  grep '^FIGURE' $$log | sed "s/^/  /"; \
	done < $(SIM_DIR)/runs.txt; \
	echo "$(1): $$failed failed, $$total ms for every run together"; \
	if [ "$(1)" = verilator ] && [ $$total -gt $$(( $(SIM_SECONDS) * 1000 )) ]; then \
	  echo "$(1): the runs took more than $(SIM_SECONDS) s together"; failed=$$(( failed + 1 )); \
	fi; \
	[ $$failed -eq 0 ]
endef

test-verilator: $(SIM_BINARY) $(SIM_DIR)/runs.txt
	$(call sim_runs,verilator,$(SIM_BINARY))

test-poppy: $(SIM_DIR)/poppy.f $(SIM_DIR)/runs.txt
	$(call sim_runs,poppy,poppy sim -f $(SIM_DIR)/poppy.f -DFUNCTIONAL --top $(SIM_TOP) --timescale 1ns/1ps \
	  --threads $(THREADS) --build-threads $(THREADS) --cache $(SIM_DIR)/poppy_cache)

# The masks run must fail when one expected coefficient bit is wrong, and so must the solve run's check of its
# own arithmetic against the model
test-bench-fails: $(SIM_BINARY)
	@rm -rf $(SIM_DIR)/bad && mkdir -p $(SIM_DIR)/bad/tests
	@cp -r tests/cases $(SIM_DIR)/bad/tests/cases
	@perl -i -pe 's/^([0-9a-f])/sprintf("%x", hex($$1) ^ 1)/e if $$. == 2' $(SIM_DIR)/bad/tests/cases/masks_coef.hex
	@if cmp -s tests/cases/masks_coef.hex $(SIM_DIR)/bad/tests/cases/masks_coef.hex; then \
	  echo "bench check: no expected beat was changed"; exit 1; fi
	@echo "masks run against a coefficient file with one bit flipped, which must fail"
	@cd $(SIM_DIR)/bad && $(SIM_BINARY) +test=masks +period_ns=$(SIM_PERIOD) > run.log 2>&1 < /dev/null; \
	if grep -q '^BENCH PASS' run.log; then echo "bench check: the run passed a wrong coefficient"; exit 1; fi; \
	grep -m1 'coef_tdata' run.log || { echo "bench check: the run failed for another reason"; tail -5 run.log; exit 1; }; \
	echo "bench check: the run failed on the wrong coefficient, as it must"
	@perl -i -pe 's/^([0-9a-f])/sprintf("%x", hex($$1) ^ 1)/e if $$. == 2' $(SIM_DIR)/bad/tests/cases/chained_7f_coef.hex
	@echo "solve run against the model's ACTIVE_MASK 0x7f coefficients with one bit flipped, which must fail"
	@cd $(SIM_DIR)/bad && $(SIM_BINARY) +test=solve +period_ns=$(SIM_PERIOD) > solve.log 2>&1 < /dev/null; \
	if grep -q '^BENCH PASS' solve.log; then echo "bench check: the bench arithmetic agreed with a wrong coefficient"; exit 1; fi; \
	grep -m1 'bench arithmetic, group' solve.log || { echo "bench check: the solve run failed for another reason"; tail -5 solve.log; exit 1; }; \
	echo "bench check: the solve run failed on the changed coefficient, as it must"
