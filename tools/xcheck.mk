# Four-state reset check in the simulator

XCHECK_DIR   := $(BUILD)/xcheck
XCHECK_MODEL := $(SRAM_DIR)/verilog/$(SRAM_NAME).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-reset-x check-reset-x-bad

$(XCHECK_DIR)/files.f: design.json FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) tb/cells/*.v $(XCHECK_MODEL) checks/reset_x_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

check-reset-x: $(XCHECK_DIR)/files.f
	poppy sim -f $< -DFUNCTIONAL --top reset_x_tb > $(XCHECK_DIR)/run.log 2>&1 || { tail -20 $(XCHECK_DIR)/run.log; exit 1; }
	@grep '^reset_x:' $(XCHECK_DIR)/run.log
	@grep -q '^reset_x: PASS' $(XCHECK_DIR)/run.log

# The same run without a reset must fail
check-reset-x-bad: $(XCHECK_DIR)/files.f
	@if poppy sim -f $< -DFUNCTIONAL --top reset_x_tb +skip_reset > $(XCHECK_DIR)/bad.log 2>&1; then \
	  echo "reset_x: a run without reset passed"; exit 1; \
	else \
	  grep '^reset_x: .*unknown' $(XCHECK_DIR)/bad.log && echo "reset_x: the run without reset failed as it must"; \
	fi

# The same check on a netlist, with the kit's cell models and no timing
# The netlist is read as it stands, so the layout must be built first
XCHECK_NETLIST ?= $(BUILD)/final/$(TOP).v

.PHONY: check-reset-x-netlist check-reset-x-netlist-bad

$(XCHECK_DIR)/netlist.f: FORCE
	@test -f $(XCHECK_NETLIST) || { echo "reset_x: FAIL, no netlist $(XCHECK_NETLIST); build the layout first"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(NETSIM_MODELS) $(XCHECK_NETLIST) checks/reset_x_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

check-reset-x-netlist: $(XCHECK_DIR)/netlist.f netsim-models
	poppy sim -nospecify -DFUNCTIONAL -f $< --top reset_x_tb > $(XCHECK_DIR)/netlist.log 2>&1 || \
	  { tail -20 $(XCHECK_DIR)/netlist.log; exit 1; }
	@grep '^reset_x:' $(XCHECK_DIR)/netlist.log
	@grep -q '^reset_x: PASS' $(XCHECK_DIR)/netlist.log

# The netlist run without a reset must fail
check-reset-x-netlist-bad: $(XCHECK_DIR)/netlist.f netsim-models
	@if poppy sim -nospecify -DFUNCTIONAL -f $< --top reset_x_tb +skip_reset > $(XCHECK_DIR)/netlist_bad.log 2>&1; then \
	  echo "reset_x: a netlist run without reset passed"; exit 1; \
	else \
	  grep '^reset_x: .*unknown' $(XCHECK_DIR)/netlist_bad.log && echo "reset_x: the netlist run without reset failed as it must"; \
	fi
