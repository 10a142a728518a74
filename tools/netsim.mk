# Netlist simulations in poppy: scan shift and capture, memory BIST

NETSIM_NETLIST ?= $(BUILD)/final/$(TOP).v
NETSIM_DIR     := $(BUILD)/netsim
NETSIM_SECONDS ?= 1200
NETSIM_CELLS   := $(STDCELL_DIR)/verilog
NETSIM_LIBERTY := $(firstword $(SLOW_LIBS))
NETSIM_MODELS  := $(NETSIM_DIR)/models/sg13g2_stdcell.v $(NETSIM_CELLS)/sg13g2_udp.v \
                  $(SRAM_DIR)/verilog/$(SRAM_NAME).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETSIM_POPPY   := timeout $(NETSIM_SECONDS) poppy sim -nospecify -DFUNCTIONAL +incdir+checks \
                  --threads $(THREADS) --build-threads $(THREADS)
NETSIM_BAD_CHAIN := 5
NETSIM_BAD_MACRO := 3

# Port values during capture as the bench drives them, with every other input at 0.
# The TAP's test-mode register is not scanned, so its value is given by name.
NETSIM_CAPTURE := --input rst_n=1 --input aresetn=1 --input trst_n=1 --input clk=x --input aclk=x --input tck=x \
                  --known '^u_tap\.test_mode_q=1'

.PHONY: check-scan check-scan-bad check-bist-netlist check-bist-netlist-bad netsim-netlist netsim-models

netsim-netlist:
	@test -f $(NETSIM_NETLIST) || { echo "netsim: FAIL, no netlist $(NETSIM_NETLIST)"; exit 1; }

netsim-models:
	@$(PYTHON) checks/netsim_models.py $(NETSIM_CELLS)/sg13g2_stdcell.v $(NETSIM_DIR)/models/sg13g2_stdcell.v

# 1: log, 2: netlist, 3: bench top, 4: plusargs
define netsim_run
	@printf '%s\n' $(NETSIM_MODELS) $(2) checks/$(3).sv > $(1).f
	@echo "netsim: $(3) on $(2), log $(1)"
	@start=$$(date +%s); \
	  $(NETSIM_POPPY) --cache $(1).cache -f $(1).f --top $(3) $(4) > $(1) 2>&1; \
	  status=$$?; \
	  grep -E '^(scan|bist): ' $(1) | grep -v 'shift cycles at\|BIST_STATUS .* at clk cycle'; \
	  echo "netsim: $(3) ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	  echo $$status > $(1).status
endef

# Scan shift through every chain, then one capture
check-scan: netsim-netlist netsim-models
	@mkdir -p $(NETSIM_DIR)/chains
	$(PYTHON) checks/netsim_netlist.py capture $(NETSIM_NETLIST) $(NETSIM_DIR)/chains \
	  --liberty $(NETSIM_LIBERTY) $(NETSIM_CAPTURE)
	$(call netsim_run,$(NETSIM_DIR)/scan.log,$(NETSIM_NETLIST),scan_shift_tb,\
	  +chains=$(NETSIM_DIR)/chains/chains.txt +capture=$(NETSIM_DIR)/chains)
	@[ "$$(cat $(NETSIM_DIR)/scan.log.status)" = 0 ] && grep -qx 'scan: PASS' $(NETSIM_DIR)/scan.log

# One flop bypassed must fail the shift, and one flop that keeps its value the capture
check-scan-bad: netsim-netlist netsim-models
	@mkdir -p $(NETSIM_DIR)/bad/chains
	$(PYTHON) checks/netsim_netlist.py capture $(NETSIM_NETLIST) $(NETSIM_DIR)/bad/chains \
	  --liberty $(NETSIM_LIBERTY) $(NETSIM_CAPTURE)
	$(PYTHON) checks/netsim_netlist.py bypass $(NETSIM_NETLIST) $(NETSIM_DIR)/bad/bypass.v --chain $(NETSIM_BAD_CHAIN)
	$(call netsim_run,$(NETSIM_DIR)/scan_bypass.log,$(NETSIM_DIR)/bad/bypass.v,scan_shift_tb,\
	  +chains=$(NETSIM_DIR)/bad/chains/chains.txt)
	@if grep -qx 'scan: PASS' $(NETSIM_DIR)/scan_bypass.log; then \
	  echo "netsim: FAIL, the shift passed a netlist with a bypassed flop"; exit 1; fi
	@grep -q '^scan: ERROR: chain $(NETSIM_BAD_CHAIN): the sequence appears' $(NETSIM_DIR)/scan_bypass.log || \
	  { echo "netsim: FAIL, the shift failed for another reason"; exit 1; }
	@echo "netsim: the shift failed on chain $(NETSIM_BAD_CHAIN) with its bypassed flop, as it must"
	set -o pipefail; $(PYTHON) checks/netsim_netlist.py hold $(NETSIM_NETLIST) $(NETSIM_DIR)/bad/hold.v --chain $(NETSIM_BAD_CHAIN) \
	  --liberty $(NETSIM_LIBERTY) $(NETSIM_CAPTURE) | tee $(NETSIM_DIR)/bad/hold.txt
	$(call netsim_run,$(NETSIM_DIR)/scan_hold.log,$(NETSIM_DIR)/bad/hold.v,scan_shift_tb,\
	  +chains=$(NETSIM_DIR)/bad/chains/chains.txt +capture=$(NETSIM_DIR)/bad/chains)
	@if grep -qx 'scan: PASS' $(NETSIM_DIR)/scan_hold.log; then \
	  echo "netsim: FAIL, the capture passed a flop that kept its value"; exit 1; fi
	@unload=$$(sed -n 's/^netsim: hold: chain [0-9]* unload bit \([0-9]*\) .*/\1/p' $(NETSIM_DIR)/bad/hold.txt); \
	  grep -q "^scan: ERROR: chain $(NETSIM_BAD_CHAIN): unload bit $$unload is" $(NETSIM_DIR)/scan_hold.log || \
	  { echo "netsim: FAIL, the capture failed for another reason"; exit 1; }; \
	  echo "netsim: the capture failed on chain $(NETSIM_BAD_CHAIN) unload bit $$unload, as it must"

# Memory BIST requested and read through the TAP
check-bist-netlist: netsim-netlist netsim-models
	@mkdir -p $(NETSIM_DIR)
	$(call netsim_run,$(NETSIM_DIR)/bist.log,$(NETSIM_NETLIST),bist_netlist_tb,)
	@[ "$$(cat $(NETSIM_DIR)/bist.log.status)" = 0 ] && grep -qx 'bist: PASS' $(NETSIM_DIR)/bist.log

# One read data bit of one macro held at 0: its fail flag alone must be set
check-bist-netlist-bad: netsim-netlist netsim-models
	@mkdir -p $(NETSIM_DIR)/bad
	$(PYTHON) checks/netsim_netlist.py stick $(NETSIM_NETLIST) $(NETSIM_DIR)/bad/stuck.v --macro $(NETSIM_BAD_MACRO)
	$(call netsim_run,$(NETSIM_DIR)/bist_bad.log,$(NETSIM_DIR)/bad/stuck.v,bist_netlist_tb,)
	@if grep -qx 'bist: PASS' $(NETSIM_DIR)/bist_bad.log; then \
	  echo "netsim: FAIL, BIST passed a macro with a stuck read bit"; exit 1; fi
	@[ "$$(grep -c '^bist: ERROR: fail flag of macro' $(NETSIM_DIR)/bist_bad.log)" = 1 ] && \
	  grep -q '^bist: ERROR: fail flag of macro $(NETSIM_BAD_MACRO) is 1' $(NETSIM_DIR)/bist_bad.log || \
	  { echo "netsim: FAIL, BIST failed for another reason"; exit 1; }
	@echo "netsim: BIST set the fail flag of macro $(NETSIM_BAD_MACRO) alone, as it must"
