# Block shapes in the outline's notch

OUTLINE_DIR   ?= $(BUILD)/outline
OUTLINE_DEF   ?= $(BUILD)/final/$(TOP).def
OUTLINE_CASES := tests/cases/outline

.PHONY: check-outline check-outline-fails

# Cells, pins, wires and vias of the final DEF against the notch
check-outline:
	@mkdir -p $(OUTLINE_DIR)
	@set -o pipefail; $(PYTHON) checks/outline_check.py $(OUTLINE_DEF) --csv $(OUTLINE_DIR)/notch_shapes.csv \
	  | tee $(OUTLINE_DIR)/outline.log

# Each bad input must fail for its own reason, and the good case must pass
# 1: case, 2: message expected in the output, 3: start of the verdict line, 4: arguments
# Messages are matched as grep patterns, with '.' standing for the commas that call would split on
define outline_expect_fail
	@$(PYTHON) checks/outline_check.py $(4) > $(OUTLINE_DIR)/fails_$(1).log 2>&1; status=$$?; \
	verdict="$$(tail -1 $(OUTLINE_DIR)/fails_$(1).log)"; \
	if [ $$status -eq 1 ] && grep -q -- "$(2)" $(OUTLINE_DIR)/fails_$(1).log && [[ "$$verdict" == "$(3)"* ]]; then \
	  echo "outline check $(1): fails as it must ($$verdict)"; \
	else \
	  echo "outline check $(1): exit $$status without '$(2)' and '$(3)', see $(OUTLINE_DIR)/fails_$(1).log"; exit 1; \
	fi
endef

check-outline-fails:
	@mkdir -p $(OUTLINE_DIR)
	@$(PYTHON) checks/outline_check.py $(OUTLINE_CASES)/good.def > $(OUTLINE_DIR)/fails_good.log 2>&1 \
	  && echo "outline check good: passes ($$(tail -1 $(OUTLINE_DIR)/fails_good.log))" \
	  || { echo "outline check good: fails, see $(OUTLINE_DIR)/fails_good.log"; exit 1; }
	$(call outline_expect_fail,wire_reach,notch: signal wire. net reach_wire. Metal3,OUTLINE FAIL: 1 shape in,$(OUTLINE_CASES)/wire_reach.def)
	$(call outline_expect_fail,via_metal,notch: signal via. net pad_via via Via2_XX_s. Metal3,OUTLINE FAIL: 1 shape in,$(OUTLINE_CASES)/via_metal.def)
	$(call outline_expect_fail,pin_inside,notch: pin. pin coef_tvalid of net coef_tvalid. Metal3,OUTLINE FAIL: 1 shape in,$(OUTLINE_CASES)/pin_inside.def)
	$(call outline_expect_fail,cell_inside,notch: cell. instance notch_buffer (sg13g2_buf_1),OUTLINE FAIL: 1 shape in,$(OUTLINE_CASES)/cell_inside.def)
	$(call outline_expect_fail,supply_inside,notch: supply wire. net VDD stripe. Metal5. (0.000. 88.500),OUTLINE FAIL: 1 shape in,$(OUTLINE_CASES)/supply_inside.def)
	$(call outline_expect_fail,unparsed,unparsed.def:61: unparsed line in NETS,OUTLINE FAIL:,$(OUTLINE_CASES)/unparsed.def)
	$(call outline_expect_fail,cut_short,ends inside NETS,OUTLINE FAIL:,$(OUTLINE_CASES)/cut_short.def)
	$(call outline_expect_fail,no_def,missing.def is missing,OUTLINE FAIL:,$(OUTLINE_CASES)/missing.def)
	$(call outline_expect_fail,no_cell_lef,missing.lef is missing,OUTLINE FAIL:,$(OUTLINE_CASES)/good.def --cell-lef $(OUTLINE_CASES)/missing.lef)
