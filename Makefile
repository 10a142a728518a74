# Dawsonite-VPC build

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 4
LANES        ?= 3
PYTHON       ?= python3
TOP          := dawsonite_vpc
SIGNOFF_CFG  := signoff/$(TOP).toml

PLATFORM_DIR := $(PDK_ROOT)/ihp-sg13g2
STDCELL_DIR  := $(PLATFORM_DIR)/libs.ref/sg13g2_stdcell
SRAM_DIR     := $(PLATFORM_DIR)/libs.ref/sg13g2_sram
SRAM_NAME    := RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF     := $(STDCELL_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF     := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
SLOW_LIBS    := $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FAST_LIBS    := $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
TYP_LIBS     := $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

RTL_FILES    := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

export BUILD THREADS LANES TOP PDK_ROOT

.PHONY: all help vectors check-vectors model-test test synth floorplan place check-floorplan equiv early \
        signoff release signoff-run signoff-solve signoff-bist power-table power-table-bad signoff-design signoff-ci ci picture FORCE
all: place

help:
	@echo "make vectors        regenerate tests/cases from the reference model"
	@echo "make model-test     reference model tests"
	@echo "make test           every testbench run on the RTL"
	@echo "make test-axi-faults  every run on the RTL, then each bad AXI slave in tests/faults stopped by its own assertion"
	@echo "make test-bench-mutant  the solve run failing on a copy with sign-off mutant 19"
	@echo "make test-design-faults  every run on the RTL, then each design fault in tests/faults failing its run"
	@echo "make test-units     unit tests of the engine and the infrastructure blocks"
	@echo "make synth          synthesis netlist in $(BUILD)/synth"
	@echo "make place          floorplan, grid, scan and placement in $(BUILD)/place"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make equiv          placed netlist against the RTL"
	@echo "make equiv-mutants  surviving AXI mutants against the frozen RTL, by the equivalence checker"
	@echo "make mutant-proof   the surviving AXI and BIST grant mutants by the open prover"
	@echo "make early          sign-off constraint check on the placed design"
	@echo "make cts, route, eco  the clock tree, the routed layout and its repair in $(BUILD)/<stage>"
	@echo "make final          final database, netlist, SPEF, DEF and layout picture in $(BUILD)/final"
	@echo "make gds            merged GDS in $(BUILD)/final"
	@echo "make views          hand-off set in $(BUILD): GDS, picture, netlist, SPEF, LEF abstract, Liberty models and SDC for each mode"
	@echo "make check-views    the abstract against the final DEF and the pin rules"
	@echo "make check-abstract-r11  the abstract's size, outline, pins and taps against release 1.1's (ABSTRACT_NEW)"
	@echo "make check-abstract-r11-fails  the same comparison on a moved pin, a moved tap, an unparsed and a missing abstract"
	@echo "make abstract-r11-reference  rewrite the reference table from release 1.1's abstract (ABSTRACT_R11_LEF)"
	@echo "make model-table    each Liberty model against the final netlist at its ports"
	@echo "make check-scan     scan shift and capture on the final netlist"
	@echo "make check-bist-netlist  memory BIST on the final netlist"
	@echo "make check-clocks   macro clock pins and the aclk to clk match on the final layout"
	@echo "make check-outline  no shape of the block in the notch"
	@echo "make check-spares   spare clusters of the final DEF: contents, ties, reach over the rows and share of the logic"
	@echo "make check-spares-fails  the spare check on copies without the spares and without one cluster, which must fail"
	@echo "make power-table    power of the update pass, the solve and the BIST from a sign-off run"
	@echo "make power-breakdown  power of a sign-off run by group, unit and cell purpose (POWER_RUN)"
	@echo "make cell-counts    cells that each layout stage adds and removes, by purpose"
	@echo "make grid-check     tap currents, drop and current density at 1.25 times the power"
	@echo "make note-figures   the grid note's and integration notes' tables and IR pictures from a run"
	@echo "make ci             what continuous integration runs"
	@echo "make note-docs      copy a run's tables, drop maps and model table into doc/"
	@echo "make chip-trial     the abstract in $(BUILD)/views (or CHIP_TRIAL_LEF) routed to in a larger die"
	@echo "make signoff        every stage from a clean build, the sign-off command and the project's own checks"
	@echo "make release        make signoff with the release bars, comparing with runs/signoff.csv"

# Content stamps: a stage is redone when the content of its inputs changes, not their dates
$(BUILD)/stamps/%.sig: FORCE
	@mkdir -p $(@D)
	@cat $(STAMP_$*) /dev/null 2>/dev/null | sha256sum > $@.new
	@echo "$(STAMP_VARS_$*)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# Reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

check-vectors:
	@rm -rf $(BUILD)/vectors_check
	$(PYTHON) model/gen_vectors.py $(BUILD)/vectors_check
	$(PYTHON) scripts/compare_vectors.py $(BUILD)/vectors_check tests/cases

model-test:
	$(PYTHON) -m pytest -q model

# Release 2.1's metal-only ECO on release 2.0's layout is not part of the build; its rules run at
# commit 95c9ad9
-include $(filter-out tools/eco.mk,$(wildcard tools/*.mk))
-include $(filter-out mk/eco.mk mk/eco_src.mk,$(wildcard mk/*.mk))

# Sign-off command, in pieces
SIGNOFF_JOBS ?= 8

signoff-design:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff_design

signoff-ci:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

signoff-size: $(BUILD)/synth/$(TOP).v
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only size --out $(BUILD)/signoff_size

early: $(BUILD)/place/$(TOP).def
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff_early

# Whole sign-off run, at every corner and mode
# The whole run compares its figures with runs/signoff.csv in the check
# 'record'; SIGNOFF_RECORD=--record writes them there instead, to be committed
# after a run whose figures the file should hold
SIGNOFF_RECORD ?=
SIGNOFF_DEFINES ?=
signoff-run:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_DEFINES) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(TOP)

# Power and drop over the solve phase, the update pass's busiest, and power over the BIST run
signoff-solve:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_DEFINES) --only power,ir -D power_from=solve_start_ns -D power_to=solve_end_ns \
	  --out $(BUILD)/signoff_solve

signoff-bist:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_DEFINES) --only power -D power_run=test=bist -D power_from=bist_start_ns \
	  -D power_to=bist_end_ns --out $(BUILD)/signoff_bist

# Power of the three windows side by side
power-table:
	@$(PYTHON) checks/power_table.py update=$(BUILD)/signoff/$(TOP) solve=$(BUILD)/signoff_solve bist=$(BUILD)/signoff_bist

# A run folder without a report must fail the table
power-table-bad:
	@mkdir -p $(BUILD)/power_table_bad
	@if $(PYTHON) checks/power_table.py update=$(BUILD)/power_table_bad > $(BUILD)/power_table_bad/table.log 2>&1; then \
	  echo "power table: a folder without report.json passed"; exit 1; fi
	@grep -q "report.json is missing" $(BUILD)/power_table_bad/table.log && \
	  echo "power table: failed on a folder without report.json, as it must"

# Every stage from a clean build, the sign-off command and the project's own checks
signoff:
	rm -rf $(BUILD)/stamps
	scripts/signoff_steps.sh

# The same with the release bars, where the record check compares the run's
# figures with the committed runs/signoff.csv instead of rewriting it
release:
	rm -rf $(BUILD)/stamps
	SIGNOFF_RECORD=--release scripts/signoff_steps.sh

# Continuous integration
ci:
	scripts/ci_steps.sh
