# Clock arrivals at the port registers and the macros

CLOCK_DIR     ?= $(BUILD)/clocks
CLOCK_NETLIST ?= $(BUILD)/final/$(TOP).v
CLOCK_SPEF    ?= $(BUILD)/final/$(TOP).spef
CLOCK_MODES   ?= func mbist shift
CLOCK_CORNERS ?= slow fast
CLOCK_LIBS_slow := $(SLOW_LIBS)
CLOCK_LIBS_fast := $(FAST_LIBS)

.PHONY: check-clocks check-clocks-bad

# One session a mode and corner, side by side; every one must pass
check-clocks:
	@mkdir -p $(CLOCK_DIR)
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  libs="$(CLOCK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CLOCK_LIBS_fast)"; \
	  ( CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    CLOCK_LIBS="$$libs" CLOCK_REPORT=$(CLOCK_DIR)/clocks_$${mode}_$$corner.rpt \
	    $(PNR) -exit checks/clock_check.tcl > $(CLOCK_DIR)/clocks_$${mode}_$$corner.log 2>&1; \
	    echo $$? > $(CLOCK_DIR)/clocks_$${mode}_$$corner.status ) & \
	done; done; wait
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  status=$$(cat $(CLOCK_DIR)/clocks_$${mode}_$$corner.status 2>/dev/null || echo missing); \
	  grep -h "^clock check" $(CLOCK_DIR)/clocks_$${mode}_$$corner.log || echo "clock check $$mode $$corner: no verdict"; \
	  grep -q "^clock check $$mode $$corner: PASS" $(CLOCK_DIR)/clocks_$${mode}_$$corner.log && [ "$$status" = 0 ] || failed=1; \
	done; done; \
	if [ $$failed = 0 ]; then echo "clock check: PASS in every mode and corner"; else echo "clock check: FAIL"; exit 1; fi

# A macro clocked through delay cells must fail for that macro
check-clocks-bad:
	@mkdir -p $(CLOCK_DIR)/bad
	$(PYTHON) checks/clock_bad_netlist.py $(CLOCK_NETLIST) $(CLOCK_DIR)/bad/late_macro.v --macro u_store.u_sram_3.u_macro
	@CLOCK_NETLIST=$(CLOCK_DIR)/bad/late_macro.v CLOCK_SPEF= CLOCK_MODE=func CLOCK_CORNER=slow \
	  CLOCK_LIBS="$(CLOCK_LIBS_slow)" CLOCK_REPORT=$(CLOCK_DIR)/bad/clocks.rpt \
	  $(PNR) -exit checks/clock_check.tcl > $(CLOCK_DIR)/bad/clocks.log 2>&1; status=$$?; \
	if [ $$status = 0 ]; then echo "clock check: FAIL, it passed a macro clocked after its staging registers"; exit 1; fi; \
	grep -q "FAIL: u_store.u_sram_3.u_macro clock arrives" $(CLOCK_DIR)/bad/clocks.log || \
	  { echo "clock check: FAIL, the bad netlist failed for another reason (see $(CLOCK_DIR)/bad/clocks.log)"; exit 1; }; \
	echo "clock check failed on the late macro clock, as it must"
