# Equivalence rules

SYNTH_DIR  ?= $(BUILD)/synth
EQ_NETLIST ?= $(BUILD)/place/$(TOP).v
EQ_STAGES  ?= $(SYNTH_DIR)/stages
EQ_DIR     ?= $(BUILD)/eqcheck

.PHONY: eqcheck eqcheck-fails

# The placed netlist comes with the placed database, so a new synthesis places again before the check
$(BUILD)/place/$(TOP).v: $(BUILD)/place/$(TOP).odb

# Prove the synthesis netlist equal to the RTL, then the given netlist equal to the synthesis netlist,
# in a real folder with the inputs one folder below
# 1: netlist, 2: run folder
define eq_run
	@echo "equivalence of $(1) with the RTL at LANES=$(LANES), through $(SYNTH_DIR)/$(TOP).v, in $(2)"
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp $(SLOW_LIBS) $(2)/in/
	@cp -r $(EQ_STAGES) $(2)/in/stages
	@cp tools/eqcheck_job.yaml $(2)/job_rtl.yaml
	@cp tools/eqcheck_job_layout.yaml $(2)/job_layout.yaml
	@echo "writing the reference without scan_out"
	@set -o pipefail; gatesyn ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib $(2)/in/,$(notdir $(SLOW_LIBS))) \
	  --remove-port scan_out --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(RTL_FILES) 2>&1 \
	  | grep -v "SV-26[0-9]" | tee $(2)/reference.log
	@if grep -E "^(z|latch|stop) " $(2)/in/reference.findings; then \
	  echo "FAIL: the reference holds values that the job does not allow for"; exit 1; fi
	@grep -E "^(x|undriven|full_case|parallel_case) " $(2)/in/reference.findings | sed 's/^/free in the reference, any value passes: /' || true
	@echo "copying the netlists without scan_out"
	@perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/\boutput\s+\[7:0\]\s+scan_out\s*;/wire [7:0] scan_out;/' \
	  $(SYNTH_DIR)/$(TOP).v > $(2)/in/synthesis.v
	@perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/\boutput\s+\[7:0\]\s+scan_out\s*;/wire [7:0] scan_out;/' \
	  $(1) > $(2)/in/netlist.v
	@if grep -qE "output\s.*\bscan_out\b" $(2)/in/synthesis.v $(2)/in/netlist.v; then echo "FAIL: scan_out is still a port of a copy"; exit 1; fi
	@set -o pipefail; cd $$(realpath $(2)) && for job in rtl layout; do \
	  echo "running the equivalence check $$job"; start=$$(date +%s); \
	  { eqcheck --config job_$$job.yaml 2>&1 | tail -3; status=$$?; }; \
	  echo "equivalence check $$job took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  [ $$status -eq 0 ] || exit $$status; \
	done
endef

eqcheck: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v
	$(call eq_run,$(EQ_NETLIST),$(EQ_DIR))

# The check must fail on a netlist whose AXI write and read address ready outputs are swapped
eqcheck-fails: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(EQ_DIR)_fails
	@perl -pe 's/\(s_axi_awready\)/(SWAPPED)/g; s/\(s_axi_arready\)/(s_axi_awready)/g; s/\(SWAPPED\)/(s_axi_arready)/g' \
	  $(EQ_NETLIST) > $(EQ_DIR)_fails/changed.v
	@if cmp -s $(EQ_NETLIST) $(EQ_DIR)_fails/changed.v; then echo "FAIL: no connection of the ready outputs was swapped"; exit 1; fi
	@if $(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(EQ_DIR)_fails/changed.v EQ_DIR=$(EQ_DIR)_fails/run; then \
	  echo "FAIL: the equivalence check passed a netlist with two outputs swapped"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(EQ_DIR)_fails/run/layout.log || \
	  { echo "FAIL: the equivalence check stopped for another reason"; exit 1; }
	@echo "the equivalence check failed on the changed netlist, as it must"
