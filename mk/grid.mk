# Power grid checks and the notes' figures

GRID_DIR    ?= $(BUILD)/grid
GRID_OUT    ?= $(BUILD)/signoff/$(TOP)
GRID_DEF    ?= $(GRID_OUT)/layout/final.def
GRID_WINDOW ?=
GRID_FACTOR ?= 1.25
GRID_CASES  := tests/cases/grid

.PHONY: grid-check grid-check-fails note-figures note-docs

# Current density and drop at GRID_FACTOR times the power of GRID_WINDOW
# (default: the power that GRID_OUT's solution was made at)
grid-check:
	@mkdir -p $(GRID_DIR)
	$(PYTHON) checks/grid_check.py $(GRID_OUT) --def $(GRID_DEF) --factor $(GRID_FACTOR) \
	  $(if $(GRID_WINDOW),--window $(GRID_WINDOW)) --map $(GRID_DIR)/drop_

# Each bad input must fail for its own reason, and the good case must pass
# 1: name, 2: message expected in the output, 3: arguments
define grid_expect_fail
	@$(PYTHON) checks/grid_check.py $(3) > $(GRID_DIR)/fails_$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(2)" $(GRID_DIR)/fails_$(1).log; then \
	  echo "grid check $(1): fails as it must ($$(tail -1 $(GRID_DIR)/fails_$(1).log))"; \
	else \
	  echo "grid check $(1): exit $$status without '$(2)', see $(GRID_DIR)/fails_$(1).log"; exit 1; \
	fi
endef

grid-check-fails:
	@mkdir -p $(GRID_DIR)
	@$(PYTHON) checks/grid_check.py $(GRID_CASES)/good --def $(GRID_CASES)/layout.def > $(GRID_DIR)/fails_good.log 2>&1 \
	  && echo "grid check good: passes" || { echo "grid check good: fails, see $(GRID_DIR)/fails_good.log"; exit 1; }
	$(call grid_expect_fail,overlimit,over: VDD Metal5,$(GRID_CASES)/overlimit --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,twenty_times,over: VDD TopVia1,$(GRID_CASES)/good --def $(GRID_CASES)/layout.def --factor 20)
	$(call grid_expect_fail,unparsed,unparsed line,$(GRID_CASES)/unparsed --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,offgrid,lies on no supply wire,$(GRID_CASES)/offgrid --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,offvia,matches no supply via,$(GRID_CASES)/offvia --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,missing,neither report.json nor power.json,$(GRID_CASES)/missing --def $(GRID_CASES)/layout.def)
	$(call grid_expect_fail,no_def,is missing,$(GRID_CASES)/good --def $(GRID_CASES)/missing.def)
	$(call grid_expect_fail,tapshort,taps together carry,$(GRID_CASES)/tapshort --def $(GRID_CASES)/layout.def)

# Tables and drop maps of the grid note and the integration notes, all from one run's build folder
NOTE_RUN      ?= $(BUILD)
NOTE_RUN_NAME ?= release run 4
NOTE_DIR      ?= $(NOTE_RUN)/note
NOTE_DOC      := $(NOTE_DIR)/doc
NOTE_CHAINS   ?= $(NOTE_RUN)/place/scan_chains.rpt

note-figures:
	@mkdir -p $(NOTE_DOC)

	@# Judge the update pass and the solve on their own solutions, side by side
	@echo "note figures: grid check of the update pass and the solve in $(NOTE_RUN)"
	@$(PYTHON) checks/grid_check.py $(NOTE_RUN)/signoff/$(TOP) --def $(NOTE_RUN)/signoff/$(TOP)/layout/final.def \
	  --map $(NOTE_DIR)/update_drop_ --summary $(NOTE_DIR)/grid_update.json > $(NOTE_DIR)/grid_update.log 2>&1 & update=$$!; \
	$(PYTHON) checks/grid_check.py $(NOTE_RUN)/signoff_solve --def $(NOTE_RUN)/signoff_solve/layout/final.def \
	  --map $(NOTE_DIR)/solve_drop_ --summary $(NOTE_DIR)/grid_solve.json > $(NOTE_DIR)/grid_solve.log 2>&1; solve=$$?; \
	wait $$update; update=$$?; tail -n 1 $(NOTE_DIR)/grid_update.log $(NOTE_DIR)/grid_solve.log; \
	[ $$update -eq 0 ] && [ $$solve -eq 0 ]

	$(PYTHON) checks/grid_tables.py --update $(NOTE_DIR)/grid_update.json --solve $(NOTE_DIR)/grid_solve.json \
	  --bist $(NOTE_RUN)/signoff_bist --lef $(TECH_LEF) --run "$(NOTE_RUN_NAME)" \
	  --grid-out $(NOTE_DOC)/grid_tables.inc --power-out $(NOTE_DOC)/integration_power.inc
	cp $(NOTE_DIR)/update_drop_VDD.png $(NOTE_DOC)/grid_drop_vdd.png
	cp $(NOTE_DIR)/update_drop_VSS.png $(NOTE_DOC)/grid_drop_vss.png
	$(PYTHON) checks/crossing_slack.py $(NOTE_RUN)/signoff/$(TOP)/timing --netlist $(NOTE_RUN)/signoff/$(TOP)/layout/final.v \
	  --cell-lef $(CELL_LEF) --run "$(NOTE_RUN_NAME)" --out $(NOTE_DOC)/integration_skew.inc
	$(PYTHON) checks/test_times.py --chains $(NOTE_CHAINS) --report $(NOTE_RUN)/signoff/$(TOP)/report.json \
	  --run "$(NOTE_RUN_NAME)" --out $(NOTE_DOC)/integration_test.inc

# Renew the committed tables, maps and model table from a run's build folder
note-docs:
	@for file in grid_tables.inc integration_power.inc integration_skew.inc integration_test.inc grid_drop_vdd.png grid_drop_vss.png; do \
	  test -f $(NOTE_DOC)/$$file || { echo "note docs: $(NOTE_DOC)/$$file is missing; run make note-figures first"; exit 1; }; \
	done
	@test -f $(MODEL_DOC) || { echo "note docs: $(MODEL_DOC) is missing; run make model-table first"; exit 1; }
	cp $(NOTE_DOC)/grid_tables.inc $(NOTE_DOC)/integration_power.inc $(NOTE_DOC)/integration_skew.inc \
	  $(NOTE_DOC)/integration_test.inc $(NOTE_DOC)/grid_drop_vdd.png $(NOTE_DOC)/grid_drop_vss.png doc/
	cp $(MODEL_DOC) doc/model_timing.rst
