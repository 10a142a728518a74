# Scan chain balance, seen to fail

.PHONY: check-chains-fails

# Sixteen scan flops on no chain leave the chains short of N/8 flops, so the check must fail
check-chains-fails: $(BUILD)/place/$(TOP).def
	@mkdir -p $(BUILD)/chains_bad
	@$(PYTHON) checks/extra_scan_flops.py $(BUILD)/place/$(TOP).def $(BUILD)/chains_bad/extra_flops.def --count 16
	@echo "floorplan check on $(BUILD)/chains_bad/extra_flops.def, which must fail"
	@set -o pipefail; if $(PYTHON) checks/floorplan_check.py --config $(FLOW_CONFIG) --only scan \
	    --placed $(BUILD)/chains_bad/extra_flops.def > $(BUILD)/chains_bad/check.log 2>&1; then \
	  echo "FAIL: the floorplan check passed chains that do not split the scan flops evenly"; exit 1; \
	fi; \
	grep "FAIL  chain 0 length" $(BUILD)/chains_bad/check.log || \
	  { echo "FAIL: the floorplan check failed for another reason (see $(BUILD)/chains_bad/check.log)"; exit 1; }; \
	echo "the floorplan check failed on the unbalanced chains, as it must"
