# Checks of the hand-off views

VIEWS_DIR   ?= $(BUILD)/views
VIEWS_CHECK := $(VIEWS_DIR)/check
VIEWS_CASES := tests/cases/views
MODEL_JOBS  ?= func:slow func:typ func:fast shift:slow shift:fast
MODEL_RUN   ?= the final layout built from commit $(shell git rev-parse --short HEAD)
MODEL_DOC   ?= $(VIEWS_CHECK)/doc/model_timing.rst

.PHONY: check-views check-views-fails model-table

# Abstract against the final DEF and the pin rules
check-views:
	@mkdir -p $(VIEWS_CHECK)
	@set -o pipefail; $(PYTHON) checks/abstract_check.py $(VIEWS_DIR)/$(TOP).lef $(BUILD)/final/$(TOP).def \
	  | tee $(VIEWS_CHECK)/abstract.log

# Each bad input must fail for its own reason, and the good case must pass
# 1: case, 2: message expected in the output, 3: command
define views_expect_fail
	@$(3) > $(VIEWS_CHECK)/fails_$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -- "$(2)" $(VIEWS_CHECK)/fails_$(1).log; then \
	  echo "views check $(1): fails as it must ($$(grep -m1 -- "$(2)" $(VIEWS_CHECK)/fails_$(1).log | sed 's/^ *//'))"; \
	else \
	  echo "views check $(1): exit $$status without '$(2)', see $(VIEWS_CHECK)/fails_$(1).log"; exit 1; \
	fi
endef

ABSTRACT_CHECK = $(PYTHON) checks/abstract_check.py
READBACK = $(PNR) -exit checks/sdc_readback.tcl

check-views-fails:
	@mkdir -p $(VIEWS_CHECK)
	@$(ABSTRACT_CHECK) $(VIEWS_CASES)/good.lef $(VIEWS_CASES)/good.def > $(VIEWS_CHECK)/fails_good.log 2>&1 \
	  && echo "views check good: passes" \
	  || { echo "views check good: fails, see $(VIEWS_CHECK)/fails_good.log"; exit 1; }
	$(call views_expect_fail,pin_moved,mat_tdata\[0\]: Metal3 0.000 939.870 0.720 940.070 is not where the DEF has it,\
	  $(ABSTRACT_CHECK) $(VIEWS_CASES)/pin_moved.lef $(VIEWS_CASES)/good.def)
	$(call views_expect_fail,wrong_side,clk at 0.000 899.930 is not on the south edge,\
	  $(ABSTRACT_CHECK) $(VIEWS_CASES)/wrong_side.lef $(VIEWS_CASES)/wrong_side.def)
	$(call views_expect_fail,topmetal2,LAYER TopMetal2,\
	  $(ABSTRACT_CHECK) $(VIEWS_CASES)/topmetal2.lef $(VIEWS_CASES)/good.def)
	$(call views_expect_fail,overlap_box,notch or outside covered at 1604.160 1069.740,\
	  $(ABSTRACT_CHECK) $(VIEWS_CASES)/overlap_box.lef $(VIEWS_CASES)/good.def)
	$(call views_expect_fail,tap_missing,FAIL  VSS has 5 ports of one shape each,\
	  $(ABSTRACT_CHECK) $(VIEWS_CASES)/tap_missing.lef $(VIEWS_CASES)/good.def)
	$(call views_expect_fail,unparsed,unparsed.lef:35: RECT with 3 numbers,\
	  $(ABSTRACT_CHECK) $(VIEWS_CASES)/unparsed.lef $(VIEWS_CASES)/good.def)
	$(call views_expect_fail,no_lef,missing.lef is missing,\
	  $(ABSTRACT_CHECK) $(VIEWS_CASES)/missing.lef $(VIEWS_CASES)/good.def)
	$(call views_expect_fail,helper_sdc,a line calls on the sign-off helper,\
	  SDC_FILE=$(VIEWS_CASES)/helper.sdc SDC_SLACK=$(VIEWS_CASES)/readback_slack.txt $(PNR_ENV) $(READBACK))
	$(call views_expect_fail,unknown_pin_sdc,pin 'u_tap.test_mode_register/Q' not found,\
	  SDC_FILE=$(VIEWS_CASES)/unknown_pin.sdc SDC_SLACK=$(VIEWS_CASES)/readback_slack.txt $(PNR_ENV) $(READBACK))
	@sed 's/^create_clock -name clk -period 8.696000 /create_clock -name clk -period 8.000000 /' \
	  $(VIEWS_DIR)/$(TOP)_func.sdc > $(VIEWS_CHECK)/short_period.sdc
	@grep -q "^create_clock -name clk -period 8.000000 " $(VIEWS_CHECK)/short_period.sdc || \
	  { echo "views check short_period: no clk period to change in $(VIEWS_DIR)/$(TOP)_func.sdc"; exit 1; }
	$(call views_expect_fail,short_period_sdc,slack differs from the writing session's,\
	  SDC_FILE=$(VIEWS_CHECK)/short_period.sdc SDC_SLACK=$(VIEWS_CHECK)/func_slack.txt $(PNR_ENV) $(READBACK))

# Port timing of each model beside the block's, one session a side, mode and corner
model-table:
	@mkdir -p $(VIEWS_CHECK)
	@for job in $(MODEL_JOBS); do for side in model block; do \
	  IFS=: read mode corner <<< "$$job"; name=$${side}_$${mode}_$$corner; \
	  MODEL_SIDE=$$side MODEL_MODE=$$mode MODEL_CORNER=$$corner MODEL_OUT=$(VIEWS_CHECK)/timing_$$name.txt \
	    $(PNR_ENV) $(PNR) -exit checks/model_timing.tcl > $(VIEWS_CHECK)/timing_$$name.log 2>&1; status=$$?; \
	  grep "^Model timing" $(VIEWS_CHECK)/timing_$$name.log || echo "model timing $$name: no verdict"; \
	  [ $$status -eq 0 ] && grep -q "^Model timing .* written to" $(VIEWS_CHECK)/timing_$$name.log || exit 1; \
	done; done
	@mkdir -p $(dir $(MODEL_DOC)) && cp doc/model_timing.rst $(MODEL_DOC)
	$(PYTHON) checks/model_table.py --dir $(VIEWS_CHECK) --run "$(MODEL_RUN)" --doc $(MODEL_DOC)

# Release 1.1's pins, taps and outline, which every later layout keeps
# The reference table is written from release 1.1's abstract, built by make
# views on its release commit ce57aeb, so that the check needs no build of 1.1.
ABSTRACT_REFERENCE   := flow/pins_r11.tsv
ABSTRACT_NEW         ?= $(VIEWS_DIR)/$(TOP).lef
ABSTRACT_COMPARE_DIR := $(VIEWS_CHECK)/abstract_r11
ABSTRACT_COMPARE      = $(PYTHON) checks/abstract_compare.py
ABSTRACT_MOVE         = $(PYTHON) checks/abstract_move_pin.py

.PHONY: check-abstract-r11 check-abstract-r11-fails abstract-r11-reference

check-abstract-r11:
	@mkdir -p $(ABSTRACT_COMPARE_DIR)
	@set -o pipefail; $(ABSTRACT_COMPARE) $(ABSTRACT_REFERENCE) $(ABSTRACT_NEW) | tee $(ABSTRACT_COMPARE_DIR)/compare.log

# Move aclk by one Metal2 track and the VDD tap at W/2 by one TopMetal1
# track; the comparison must fail on each move, on an unparsed line and on a
# missing abstract
check-abstract-r11-fails:
	@mkdir -p $(ABSTRACT_COMPARE_DIR)
	@$(ABSTRACT_MOVE) $(ABSTRACT_NEW) $(ABSTRACT_COMPARE_DIR)/signal_moved.lef --pin aclk --dx 0.48
	$(call views_expect_fail,abstract_signal_moved,pin aclk: a port moved by 0.480 0.000 um,\
	  $(ABSTRACT_COMPARE) $(ABSTRACT_REFERENCE) $(ABSTRACT_COMPARE_DIR)/signal_moved.lef)
	@$(ABSTRACT_MOVE) $(ABSTRACT_NEW) $(ABSTRACT_COMPARE_DIR)/tap_moved.lef --pin VDD --port 2 --dx 3.28
	$(call views_expect_fail,abstract_tap_moved,pin VDD: a port moved by 3.280 0.000 um,\
	  $(ABSTRACT_COMPARE) $(ABSTRACT_REFERENCE) $(ABSTRACT_COMPARE_DIR)/tap_moved.lef)
	$(call views_expect_fail,abstract_unparsed,unparsed.lef:35: RECT with 3 numbers,\
	  $(ABSTRACT_COMPARE) $(ABSTRACT_REFERENCE) $(VIEWS_CASES)/unparsed.lef)
	$(call views_expect_fail,abstract_missing,missing.lef is missing,\
	  $(ABSTRACT_COMPARE) $(ABSTRACT_REFERENCE) $(VIEWS_CASES)/missing.lef)

# Rewrite the reference table from release 1.1's abstract
abstract-r11-reference:
	@test -n "$(ABSTRACT_R11_LEF)" || \
	  { echo "abstract reference: give ABSTRACT_R11_LEF, the abstract that make views writes on commit ce57aeb"; exit 1; }
	$(ABSTRACT_COMPARE) --write-reference $(ABSTRACT_REFERENCE) \
	  --source "release 1.1's abstract (commit ce57aeb, make views)" $(ABSTRACT_R11_LEF)
