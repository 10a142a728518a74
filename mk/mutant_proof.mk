# Proof of the two surviving AXI mutants by an open prover, where the equivalence checker left them undecided

MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proof
MUTANT_RTL       := $(filter %/clock_mux.sv %/sync_2ff.sv %/reset_sync.sv %/axi_lite_slave.sv,$(RTL_FILES))

.PHONY: mutant-proof mutant-proof-alive mutant-proof-offer mutant-proof-fails

# The copies carry no assertions, which the prover's reader refuses, and the mutated copy's modules end in _mutated
# 1: mutant, 2: perl edit of the mutated axi_lite_slave.sv, 3: perl edit of the mutated sync_2ff.sv, 4: -DFREE_CLOCKS or nothing
define mutant_proof
	@echo "mutant $(1): proof of the AXI side against the frozen RTL in $(MUTANT_PROOF_DIR)/$(1)"
	@rm -rf $(MUTANT_PROOF_DIR)/$(1) && mkdir -p $(MUTANT_PROOF_DIR)/$(1)/src
	@for file in $(MUTANT_RTL); do \
	  perl -0pe 's/\n  \/\/ Channel rules.*?(\nendmodule)/$$1/s' $$file > $(MUTANT_PROOF_DIR)/$(1)/src/$$(basename $$file); \
	  perl -0pe 's/\n  \/\/ Channel rules.*?(\nendmodule)/$$1/s; s/\b(clock_mux|sync_2ff|reset_sync|axi_lite_slave)\b/$$1_mutated/g' \
	    $$file > $(MUTANT_PROOF_DIR)/$(1)/src/mutated_$$(basename $$file); \
	done
	@perl -pi -e '$(2)' $(MUTANT_PROOF_DIR)/$(1)/src/mutated_axi_lite_slave.sv
	@perl -0pi -e '$(3)' $(MUTANT_PROOF_DIR)/$(1)/src/mutated_sync_2ff.sv
	@cd $(MUTANT_PROOF_DIR)/$(1)/src && diff axi_lite_slave.sv mutated_axi_lite_slave.sv | grep -v _mutated; \
	  diff sync_2ff.sv mutated_sync_2ff.sv | grep -v _mutated; true
	@if grep -q "Channel rules" $(MUTANT_PROOF_DIR)/$(1)/src/*.sv; then echo "FAIL: a copy still holds its assertions"; exit 1; fi
	@if cmp -s <(sed 's/_mutated//g' $(MUTANT_PROOF_DIR)/$(1)/src/mutated_axi_lite_slave.sv) $(MUTANT_PROOF_DIR)/$(1)/src/axi_lite_slave.sv && \
	    cmp -s <(sed 's/_mutated//g' $(MUTANT_PROOF_DIR)/$(1)/src/mutated_sync_2ff.sv) $(MUTANT_PROOF_DIR)/$(1)/src/sync_2ff.sv; then \
	  echo "FAIL: the mutation changed nothing"; exit 1; fi
	@{ printf '[options]\nmode prove\nmulticlock on\n\n[engines]\nabc pdr\n\n[script]\n'; \
	   printf 'read_slang sg13g2_mux2_1.v %s %s %s\n' "$(notdir $(MUTANT_RTL))" "$(addprefix mutated_,$(notdir $(MUTANT_RTL)))" \
	     "$(foreach module,clock_mux reset_sync axi_lite_slave,--top $(module) --top $(module)_mutated)"; \
	   printf 'read_verilog -formal -sv $(4) mutant_miter.sv\nprep -top mutant_miter\nsetundef -zero -init\n\n[files]\n'; \
	   for file in $(abspath $(MUTANT_PROOF_DIR)/$(1))/src/*.sv $(CURDIR)/tb/cells/sg13g2_mux2_1.v $(CURDIR)/checks/mutant_miter.sv; do echo $$file; done; \
	 } > $(MUTANT_PROOF_DIR)/$(1)/proof.sby
	@set -o pipefail; cd $(MUTANT_PROOF_DIR)/$(1) && timeout 900 sby -f proof.sby 2>&1 | grep -E "summary|DONE|ERROR" | tee proof.log
	@grep -q "DONE (PASS, rc=0)" $(MUTANT_PROOF_DIR)/$(1)/proof.log || { echo "FAIL: mutant $(1) is not proved equivalent"; exit 1; }
	@echo "mutant $(1) is proved equivalent to the frozen RTL on the AXI side"
endef

# The first stage of the synchronizer that brings aresetn into clk loses its reset
mutant-proof-alive:
	$(call mutant_proof,alive,,s/\n\s*stage1 <= RESET_VALUE;//; s/\n\s*stage1 <= data_in;//; \
	s/(\n  always_ff)/\n  always_ff \@(posedge clk) begin\n    stage1 <= data_in;\n  end\n$$1/,$(MUTANT_CLOCKS))

# ack_q is taken as 0 in the offer condition
mutant-proof-offer:
	$(call mutant_proof,offer,s/^(\s*assign can_offer\s*=.*)~ack_q &/$$1~1'\''b0 &/,,$(MUTANT_CLOCKS))

mutant-proof: mutant-proof-alive mutant-proof-offer

# With clk and aclk unrelated the first mutant differs at the ports, so the proof must fail
mutant-proof-fails:
	@if $(MAKE) --no-print-directory mutant-proof-alive MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)_fails MUTANT_CLOCKS=-DFREE_CLOCKS; then \
	  echo "FAIL: the proof passed the mutant with clk and aclk unrelated"; exit 1; fi
	@grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOF_DIR)_fails/alive/proof.log || \
	  { echo "FAIL: the proof stopped for another reason"; exit 1; }
	@echo "the proof failed on the mutant with clk and aclk unrelated, as it must"
