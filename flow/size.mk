# SIZE BY UNIT
# Synthesized cells of each level by unit, and the instances that layout adds, read from
# the netlists and DEFs that the last sign-off runs judged. The top is the hand-off's,
# release 1.6's routed top, whose sign-off gives both the synthesized figures and the
# layout's. The tables in SIZE_DOC must equal the generated ones. SIZE_DOC= leaves that
# comparison out.
SIZE_DIR ?= $(BUILD)/size_breakdown
SIZE_DOC ?= doc/spec.rst
SIZE_MACRO_LIBS = $(foreach macro,$(SYNTH_MACROS_rglru_part) $(SYNTH_MACROS_rglru_top),$(SYNTH_LIB_DIR)/$(macro).lib)

.PHONY: size-breakdown
size-breakdown:
	@mkdir -p $(SIZE_DIR)
	@python3 scripts/size_breakdown.py --out $(SIZE_DIR) $(if $(SIZE_DOC),--doc $(SIZE_DOC)) \
	  --liberty $(SYNTH_CELL_LIBS) --macro-liberty $(SIZE_MACRO_LIBS) \
	  --block-liberty $(PART_ABSTRACT)/rglru_part_slow.lib \
	  --part-netlist $(BUILD)/rglru_part/synth/synth.v --top-netlist $(BUILD)/rglru_top/synth/synth.v \
	  --part-def $(PART_FINAL)/rglru_part.def --top-def $(TOP_FINAL)/rglru_top.def \
	  --part-final $(PART_FINAL)/rglru_part.v --top-final $(TOP_FINAL)/rglru_top.v \
	  --part-report $(BUILD)/signoff/rglru_part/report.json --top-report $(BUILD)/signoff/rglru_top/report.json \
	  --top-layout-report $(BUILD)/signoff/rglru_top/report.json \
	  $(if $(SPARES_USED_FILE),--top-spares-used $(SPARES_USED_FILE)) \
	  > $(SIZE_DIR)/size_breakdown.log 2>&1; status=$$?; cat $(SIZE_DIR)/size_breakdown.log; exit $$status
