# Equivalence rules

SYNTH_DIR  ?= $(BUILD)/synth
EQ_NETLIST ?= $(BUILD)/place/$(TOP).v
EQ_STAGES  ?= $(SYNTH_DIR)/stages
EQ_DIR     ?= $(BUILD)/equiv
# Registers that a netlist edit added after synthesis, as RTL_NAME=INSTANCE pairs: each joins the
# synthesis's register ladder among the hints as kept in that instance. The hints guide the search
# alone; eqcheck believes nothing in them.
EQ_KEPT_REGISTERS ?=

.PHONY: equiv equiv-run equiv-fails equiv-judge equiv-undecided-fails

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
	@if [ -n "$(EQ_KEPT_REGISTERS)" ]; then ladder=$(2)/in/stages/ladder.txt; \
	  { grep -E '^(#|stage\s)' $$ladder; \
	    { grep -vE '^(#|stage\s)' $$ladder; \
	      for pair in $(EQ_KEPT_REGISTERS); do printf '%s\tkept\t%s\tQ\tsame\t-\n' "$${pair%%=*}" "$${pair#*=}"; done; } \
	    | LC_ALL=C sort -t "$$(printf '\t')" -k1,1; } > $$ladder.new && mv $$ladder.new $$ladder && \
	  echo "added to the ladder among the hints: $(EQ_KEPT_REGISTERS)"; fi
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
	@$(if $(EQ_BUDGET),sed -i 's/^budget_wall_s: .*/budget_wall_s: $(EQ_BUDGET)/' $(2)/job_rtl.yaml $(2)/job_layout.yaml)
	@set -o pipefail; cd $$(realpath $(2)) && for job in rtl layout; do \
	  echo "running the equivalence check $$job"; start=$$(date +%s); \
	  { eqcheck --config job_$$job.yaml 2>&1 | tail -3; status=$$?; }; \
	  echo "equivalence check $$job took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  [ $$status -eq 0 ] || exit $$status; \
	done
	$(call eq_judge,$(2)/rtl)
	$(call eq_judge,$(2)/layout)
endef

# Pass a job only on a proved verdict in its log and no open, broken or uncompared point in its report
# 1: job's log and report, without suffix
define eq_judge
	@grep -q "Verdict: EQUIVALENT (exit 0)" $(1).log || { echo "FAIL: $(1).log has no proved verdict"; exit 1; }
	@$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); c = r["comparison"]; \
	  open_points = sum(d["compare_points"][k] for d in r["designs"] for k in ("open", "agreed_open", "broken")); \
	  left = c["compare_points_comparable"] - c["compare_points_compared"]; \
	  print("%s: %s, exit %d, %d points compared, %d open, %d left" % (sys.argv[1], r["verdict"], r["exit_code"], c["compare_points_compared"], open_points, left)); \
	  sys.exit(0 if r["verdict"] == "EQUIVALENT" and r["exit_code"] == 0 and c["sat_result"] == "UNSAT" and open_points == 0 and left == 0 else 1)' \
	  $(1)_report.json || { echo "FAIL: $(1)_report.json leaves points undecided"; exit 1; }
endef

equiv: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v
	$(call eq_run,$(EQ_NETLIST),$(EQ_DIR))

# The same proof on netlists that stand already, so that the bad cases never rebuild the layout
equiv-run:
	$(call eq_run,$(EQ_NETLIST),$(EQ_DIR))

# The check must fail on a netlist whose AXI write and read address ready outputs are swapped
equiv-fails: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(EQ_DIR)_fails
	@perl -pe 's/\(s_axi_awready\)/(SWAPPED)/g; s/\(s_axi_arready\)/(s_axi_awready)/g; s/\(SWAPPED\)/(s_axi_arready)/g' \
	  $(EQ_NETLIST) > $(EQ_DIR)_fails/changed.v
	@if cmp -s $(EQ_NETLIST) $(EQ_DIR)_fails/changed.v; then echo "FAIL: no connection of the ready outputs was swapped"; exit 1; fi
	@if $(MAKE) --no-print-directory equiv-run EQ_NETLIST=$(EQ_DIR)_fails/changed.v EQ_DIR=$(EQ_DIR)_fails/run; then \
	  echo "FAIL: the equivalence check passed a netlist with two outputs swapped"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(EQ_DIR)_fails/run/layout.log || \
	  { echo "FAIL: the equivalence check stopped for another reason"; exit 1; }
	@echo "the equivalence check failed on the changed netlist, as it must"

# Judge one job's log and report, named by EQ_JUDGE without suffix
equiv-judge:
	$(call eq_judge,$(EQ_JUDGE))

# The verdict gate must fail on a report with one open point and on a run whose budget ends before the proof
equiv-undecided-fails:
	@test -f $(EQ_DIR)/rtl_report.json || { echo "FAIL: no report in $(EQ_DIR); run make equiv first"; exit 1; }
	@rm -rf $(EQ_DIR)_undecided && mkdir -p $(EQ_DIR)_undecided
	@cp $(EQ_DIR)/rtl.log $(EQ_DIR)_undecided/open.log
	@$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["designs"][0]["compare_points"]["open"] = 1; \
	  json.dump(r, open(sys.argv[2], "w"), indent=1)' $(EQ_DIR)/rtl_report.json $(EQ_DIR)_undecided/open_report.json
	@if $(MAKE) --no-print-directory equiv-judge EQ_JUDGE=$(EQ_DIR)_undecided/open; then \
	  echo "FAIL: the gate passed a report with an open point"; exit 1; fi
	@echo "the gate failed on a report with an open point, as it must"
	@if $(MAKE) --no-print-directory equiv-run EQ_BUDGET=2 EQ_DIR=$(EQ_DIR)_undecided/run; then \
	  echo "FAIL: the equivalence check passed within a budget of 2 s"; exit 1; fi
	@if grep -q "Verdict: EQUIVALENT" $(EQ_DIR)_undecided/run/rtl.log; then \
	  echo "FAIL: the short run stopped for another reason"; exit 1; fi
	@echo "the equivalence check failed on a budget too short for the proof, as it must"

# Surviving mutants of the AXI slave, each proved against the frozen RTL on the AXI side (reset synchronizers,
# root muxes and the slave) with every reset free: in functional mode with aclk at half of clk, and in test mode
EQ_MUTANT_DIR ?= $(BUILD)/equiv_mutants
EQ_UNIT_RTL   := rtl/clock_mux.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/axi_lite_slave.sv
EQ_UNIT_LIB   := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# 1: mutant, 2: perl edit of axi_lite_slave.sv, 3: perl program that writes an added module from sync_2ff.sv, or nothing
define eq_mutant
	@echo "mutant $(1): the AXI side against the frozen RTL, in $(EQ_MUTANT_DIR)/$(1)"
	@rm -rf $(EQ_MUTANT_DIR)/$(1) && mkdir -p $(EQ_MUTANT_DIR)/$(1)/in $(EQ_MUTANT_DIR)/$(1)/mutated
	@cp $(EQ_UNIT_LIB) $(EQ_MUTANT_DIR)/$(1)/in/
	@cp $(EQ_UNIT_RTL) tools/eqcheck_axi_side.sv $(EQ_MUTANT_DIR)/$(1)/mutated/
	@perl -pe '$(2)' rtl/axi_lite_slave.sv > $(EQ_MUTANT_DIR)/$(1)/mutated/axi_lite_slave.sv
	@if cmp -s rtl/axi_lite_slave.sv $(EQ_MUTANT_DIR)/$(1)/mutated/axi_lite_slave.sv; then echo "FAIL: the mutation left axi_lite_slave.sv as it was"; exit 1; fi
	$(if $(3),@perl -0pe '$(3)' rtl/sync_2ff.sv > $(EQ_MUTANT_DIR)/$(1)/mutated/sync_2ff_added.sv)
	@diff rtl/axi_lite_slave.sv $(EQ_MUTANT_DIR)/$(1)/mutated/axi_lite_slave.sv || true
	@echo "writing the references of the frozen and the mutated RTL"
	@gatesyn ref --top axi_side --lib $(EQ_MUTANT_DIR)/$(1)/in/$(notdir $(EQ_UNIT_LIB)) -o $(EQ_MUTANT_DIR)/$(1)/in/frozen.v \
	  $(EQ_UNIT_RTL) tools/eqcheck_axi_side.sv > $(EQ_MUTANT_DIR)/$(1)/frozen_ref.log 2>&1
	@cd $(EQ_MUTANT_DIR)/$(1)/mutated && gatesyn ref --top axi_side --lib ../in/$(notdir $(EQ_UNIT_LIB)) -o ../in/mutated.v \
	  $(notdir $(EQ_UNIT_RTL)) $(if $(3),sync_2ff_added.sv) eqcheck_axi_side.sv > ../mutated_ref.log 2>&1
	@echo "synthesizing the mutated RTL"
	@cd $(EQ_MUTANT_DIR)/$(1)/mutated && gatesyn --top axi_side --lib ../in/$(notdir $(EQ_UNIT_LIB)) --lef $(TECH_LEF) --threads $(THREADS) \
	  --same-polarity --stages ../in/stages -o ../in/netlist.v \
	  $(notdir $(EQ_UNIT_RTL)) $(if $(3),sync_2ff_added.sv) eqcheck_axi_side.sv > ../synthesis.log 2>&1
	@cp tools/eqcheck_job_mutant_netlist.yaml $(EQ_MUTANT_DIR)/$(1)/job_mutated.yaml
	@cp tools/eqcheck_job_mutant.yaml $(EQ_MUTANT_DIR)/$(1)/job_frozen.yaml
	@cp tools/eqcheck_job_mutant_test.yaml $(EQ_MUTANT_DIR)/$(1)/job_test.yaml
	@set -o pipefail; cd $$(realpath $(EQ_MUTANT_DIR)/$(1)) && failed=0 && for job in mutated frozen test; do \
	  echo "running the equivalence check $$job"; start=$$(date +%s); \
	  { eqcheck --config job_$$job.yaml 2>&1 | grep -v "search is at work" | tail -3; status=$$?; }; \
	  echo "equivalence check $$job took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed
	$(call eq_judge,$(EQ_MUTANT_DIR)/$(1)/mutated)
	$(call eq_judge,$(EQ_MUTANT_DIR)/$(1)/frozen)
	$(call eq_judge,$(EQ_MUTANT_DIR)/$(1)/test)
endef

.PHONY: equiv-mutants equiv-mutant-alive equiv-mutant-offer

# The first stage of the synchronizer that brings aresetn into clk loses its reset
equiv-mutant-alive:
	$(call eq_mutant,alive,s/\bsync_2ff u_axi_alive_reset_sync\b/sync_2ff_added u_axi_alive_reset_sync/,\
	s/\bmodule sync_2ff\b/module sync_2ff_added/; s/\n\s*stage1 <= RESET_VALUE;//; s/\n\s*stage1 <= data_in;//; \
	s/(\n  always_ff)/\n  always_ff \@(posedge clk) begin\n    stage1 <= data_in;\n  end\n$$1/)

# ack_q is taken as 0 in the offer condition
equiv-mutant-offer:
	$(call eq_mutant,offer,s/^(\s*assign can_offer\s*=.*)~ack_q &/$$1~1'\''b0 &/,)

# Run both and fail if either is not proved
equiv-mutants:
	@status=0; for mutant in alive offer; do \
	  $(MAKE) --no-print-directory equiv-mutant-$$mutant || status=1; done; \
	[ $$status -eq 0 ] && echo "both mutants proved equivalent" || { echo "FAIL: a mutant is not proved equivalent"; exit 1; }
