# Proof of the surviving mutants by an open prover, where the equivalence checker left such mutants undecided

MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proof
MUTANT_RTL       := $(filter %/clock_mux.sv %/sync_2ff.sv %/reset_sync.sv %/axi_lite_slave.sv,$(RTL_FILES))

.PHONY: mutant-proof mutant-proof-alive mutant-proof-offer mutant-proof-hold mutant-proof-hold-bypass mutant-proof-granted mutant-proof-fails mutant-proof-granted-fails mutant-proof-granted-gap

# The copies carry no assertions, which the prover's reader refuses, and the mutated copy's modules end in _mutated
# 1: mutant, 2: perl edit of the mutated axi_lite_slave.sv, 3: perl edit of the mutated sync_2ff.sv, 4: the miter's defines
# (FREE_CLOCKS, TEST_MODE_INPUT, FREE_TEST_MODE) or nothing, 5: perl edit of the mutated reset_sync.sv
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
	@perl -0pi -e '$(5)' $(MUTANT_PROOF_DIR)/$(1)/src/mutated_reset_sync.sv
	@cd $(MUTANT_PROOF_DIR)/$(1)/src && diff axi_lite_slave.sv mutated_axi_lite_slave.sv | grep -v _mutated; \
	  diff sync_2ff.sv mutated_sync_2ff.sv | grep -v _mutated; diff reset_sync.sv mutated_reset_sync.sv | grep -v _mutated; true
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

# The first stage of the synchronizer that brings aresetn into clk loses its reset. The slave's other two-flop
# synchronizer, which takes the core reset onto aclk, keeps the frozen module.
mutant-proof-alive:
	$(call mutant_proof,alive,s/\bsync_2ff_mutated u_core_seen_reset_sync\b/sync_2ff u_core_seen_reset_sync/,s/\n\s*stage1 <= RESET_VALUE;//; s/\n\s*stage1 <= data_in;//; \
	s/(\n  always_ff)/\n  always_ff \@(posedge clk) begin\n    stage1 <= data_in;\n  end\n$$1/,$(MUTANT_CLOCKS))

# The core-ready reset synchronizer of the slave is not held in reset in test mode (test_mode taken as 0 in its
# hold_n). Its output follows rst_n through the bypass in test mode either way, and test mode changes only while
# rst_n is asserted, which clears both synchronizers, so the proof gives test_mode as a free input with that rule
# and a test clock at clk's rate. The mutated synchronizer is a module of its own, so that the miter's own
# synchronizers keep the frozen logic.
# 1: name, 2: perl edit of the mutated synchronizer's copy
define hold_proof
	$(call mutant_proof,$(1),s/\breset_sync_mutated u_core_ready_reset_sync\b/reset_sync_hold_mutated u_core_ready_reset_sync/,,-DTEST_MODE_INPUT,\
	$$_ .= "\n" . ((s/\breset_sync_mutated\b/reset_sync_hold_mutated/r) =~ s/$(2)/r))
endef

mutant-proof-hold:
	$(call hold_proof,hold,rst_async_n & ~test_mode;/rst_async_n \& ~1'\''b0;)

# The same synchronizer without its test-mode bypass differs at the ready outputs in test mode, so the proof must fail
mutant-proof-hold-bypass:
	$(call hold_proof,bypass,\.S  \(test_mode\)/.S  (1'\''b0))

# ack_q is taken as 0 in the offer condition
mutant-proof-offer:
	$(call mutant_proof,offer,s/^(\s*assign can_offer\s*=.*)~ack_q &/$$1~1'\''b0 &/,,$(MUTANT_CLOCKS))

mutant-proof: mutant-proof-alive mutant-proof-offer mutant-proof-hold mutant-proof-granted

# With clk and aclk unrelated the first mutant differs at the ports, so the proof must fail
mutant-proof-fails: mutant-proof-granted-fails
	@if $(MAKE) --no-print-directory mutant-proof-alive MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)_fails MUTANT_CLOCKS=-DFREE_CLOCKS; then \
	  echo "FAIL: the proof passed the mutant with clk and aclk unrelated"; exit 1; fi
	@grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOF_DIR)_fails/alive/proof.log || \
	  { echo "FAIL: the proof stopped for another reason"; exit 1; }
	@echo "the proof failed on the mutant with clk and aclk unrelated, as it must"
	@if $(MAKE) --no-print-directory mutant-proof-hold-bypass MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)_fails; then \
	  echo "FAIL: the test-mode proof passed the synchronizer without its bypass"; exit 1; fi
	@grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOF_DIR)_fails/bypass/proof.log || \
	  { echo "FAIL: the proof stopped for another reason"; exit 1; }
	@echo "the test-mode proof failed on the synchronizer without its bypass, as it must"

# Proof of the BIST grant's survivor, a sequencer with its own BIST controller on each side.
# The grant logic reads the rest of the sequencer only through busy and start_accept, and the rest reads it only
# through bist_blocking and bist_start. Both sides take those two from the same free inputs, so equal grant
# outputs in every cycle make the whole block equal, and the proof keeps only the grant and the controllers.
# 1: name, 2: perl edit of the mutated sequencer.sv, 3: folder
GRANT_RTL := $(filter %/clock_gate.sv %/reciprocal.sv %/pivot_unit.sv %/cmac_lane.sv %/mac_lanes.sv %/working_buffer.sv \
  %/mbist_ctrl.sv %/sequencer.sv,$(RTL_FILES))
GRANT_SEQ := $(filter %/sequencer.sv,$(RTL_FILES))

define grant_proof
	@echo "mutant $(1): proof of the BIST grant against the frozen RTL in $(3)/$(1)"
	@rm -rf $(3)/$(1) && mkdir -p $(3)/$(1)/src
	@perl -pe 's/^module sequencer\b/module sequencer_mutated/' $(GRANT_SEQ) > $(3)/$(1)/src/mutated_sequencer.sv
	@perl -pi -e '$(2)' $(3)/$(1)/src/mutated_sequencer.sv
	@diff $(GRANT_SEQ) <(sed 's/^module sequencer_mutated/module sequencer/' $(3)/$(1)/src/mutated_sequencer.sv); true
	@if cmp -s <(sed 's/^module sequencer_mutated/module sequencer/' $(3)/$(1)/src/mutated_sequencer.sv) $(GRANT_SEQ); then \
	  echo "FAIL: the mutation changed nothing"; exit 1; fi
	@{ printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n'; \
	   printf 'read_slang --ignore-assertions sg13g2_slgcp_1.v %s mutated_sequencer.sv --top sequencer --top sequencer_mutated --top mbist_ctrl\n' \
	     "$(notdir $(GRANT_RTL))"; \
	   printf 'read_verilog -formal -sv bist_grant_miter.sv\nprep -top bist_grant_miter\nflatten\nhierarchy -top bist_grant_miter\n'; \
	   printf 'cd bist_grant_miter\n'; \
	   for side in frozen mutated; do \
	     printf 'connect -set u_%s.busy busy\nconnect -set u_%s.start_accept start_accept\n' $$side $$side; \
	     printf 'connect -set %s_blocking u_%s.bist_blocking\n' $$side $$side; \
	   done; \
	   printf 'cd ..\nopt_clean\nsetundef -zero -init\n\n[files]\n'; \
	   for file in $(abspath $(GRANT_RTL) $(3)/$(1)/src/mutated_sequencer.sv) $(CURDIR)/tb/cells/sg13g2_slgcp_1.v \
	     $(CURDIR)/checks/bist_grant_miter.sv; do echo $$file; done; \
	 } > $(3)/$(1)/proof.sby
	@set -o pipefail; cd $(3)/$(1) && timeout 900 sby -f proof.sby 2>&1 | grep -E "summary|DONE|ERROR|Assert failed" | tee proof.log
	@grep -q "DONE (PASS, rc=0)" $(3)/$(1)/proof.log || { echo "FAIL: mutant $(1) is not proved equivalent"; exit 1; }
	@echo "mutant $(1) is proved equivalent to the frozen RTL at the BIST grant"
endef

# The condition that ends the grant, bist_running or bist_done, is taken as 1
mutant-proof-granted:
	$(call grant_proof,granted,s/(?<=if \x28bist_granted && )\x28bist_running \|\| bist_done\x29/1'\''b1/,$(MUTANT_PROOF_DIR))

# A grant that never sets bist_granted leaves bist_blocking low in the cycle before the controller runs, so the proof must fail
mutant-proof-granted-fails:
	@if $(MAKE) --no-print-directory mutant-proof-granted-gap MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)_fails; then \
	  echo "FAIL: the proof passed a grant that leaves bist_blocking low for a cycle"; exit 1; fi
	@grep -q "DONE (FAIL, rc=2)" $(MUTANT_PROOF_DIR)_fails/gap/proof.log || \
	  { echo "FAIL: the proof stopped for another reason"; exit 1; }
	@echo "the proof failed on a grant that leaves bist_blocking low for a cycle, as it must"

mutant-proof-granted-gap:
	$(call grant_proof,gap,s/^(\s*bist_granted <= )1'\''b1;/$${1}1'\''b0;/,$(MUTANT_PROOF_DIR))
