# 900 MHZ GRADE CHECKS AND HAND-OFF
# The project's checks and the hand-off run on the grade's layouts by the grade's second
# make, with the grade's top, constraints, sources and sign-off runs in place of the 800 MHz
# grade's. The grade's top has no metal-only change, so its hand-off is the routed top
# itself with no spare cell in use.
GRADE_TOP_FINAL := $(GRADE_BUILD)/rglru_top/final
GRADE_CLOCK_PERIOD_NS := 1.111

GRADE_CHECK_MAKE = $(GRADE_MAKE) \
  CONSTRAINTS_rglru_part=constraints/rglru_part_900 CONSTRAINTS_rglru_top=constraints/rglru_top_900 \
  FLAT_SDC_DIR=constraints/rglru_top_900 \
  HANDOFF_TOP_DIR=$(GRADE_BUILD)/rglru_top HANDOFF_TOP_MAKE=gds-top-900 \
  HANDOFF_PART_SIGNOFF=$(GRADE_BUILD)/signoff/rglru_part_900 HANDOFF_TOP_SIGNOFF=$(GRADE_BUILD)/signoff/rglru_top_900 \
  POWER_CLOCK_MHZ=900 \
  CHECK_TOP_ROUTE=$(GRADE_BUILD)/rglru_top/route CHECK_TOP_FINAL=$(GRADE_TOP_FINAL) TOP_FINAL_DIR=$(GRADE_TOP_FINAL) \
  SCAN_TOP_NETLIST=$(GRADE_TOP_FINAL)/rglru_top.v BIST_TOP_NETLIST=$(GRADE_TOP_FINAL)/rglru_top.v \
  TESTSIM_SOURCES= TESTSIM_RTL=$(GRADE_SRC)/rtl BIST_PROCEDURE=$(abspath $(GRADE_SRC))/tests/cases/bist/procedure.txt \
  FIGURES_CLOCK_CELL_LIMIT=0

GRADE_HANDOFF_TARGETS := handoff-layout handoff part-power-views top-power-views power-round-trip
GRADE_LAYOUT_CHECKS := chain-balance scan-sim capture-sim check-floorplan check-floorplan-top flat-timing \
  design-figures hold-classes bist-power ir-sum
GRADE_CLOCKED_CHECKS := reset-sim bist-sim bist-sim-fault

.PHONY: $(addsuffix -900,$(GRADE_HANDOFF_TARGETS) $(GRADE_LAYOUT_CHECKS) $(GRADE_CLOCKED_CHECKS))

$(addsuffix -900,$(GRADE_HANDOFF_TARGETS) $(GRADE_LAYOUT_CHECKS)): grade-flow
	@$(GRADE_CHECK_MAKE) $(@:-900=)

# The simulations that run the core clock take the grade's period, so that the BIST power
# is priced from activity at 900 MHz. The simulation scripts read it from CLK_PERIOD_NS,
# which a command-line variable of the second make puts into their environment.
$(addsuffix -900,$(GRADE_CLOCKED_CHECKS)): grade-flow grade-sources
	@$(GRADE_CHECK_MAKE) CLK_PERIOD_NS=$(GRADE_CLOCK_PERIOD_NS) $(@:-900=)

# CLOCK CELL FAULT
# A copy of the grade's final top netlist with one inverter of a data path swapped for a
# clock inverter. The target passes only when the count fails on the copy and names it.
CLOCK_CELL_FAULT := $(GRADE_BUILD)/figures/clock_cell_fault

.PHONY: clock-cells-fault-900
clock-cells-fault-900:
	@mkdir -p $(CLOCK_CELL_FAULT)
	python3 tests/faults/clock_cell_swap.py $(GRADE_TOP_FINAL)/rglru_top.v $(CLOCK_CELL_FAULT)/rglru_top.v \
	  > $(CLOCK_CELL_FAULT)/swap.txt
	@cat $(CLOCK_CELL_FAULT)/swap.txt
	@rm -f $(CLOCK_CELL_FAULT)/rglru_top_clock_cells.txt
	-@env FLOW_DIR=$(FLOW_DIR) THREADS=1 LEVEL=rglru_top FIGURE=clock_cells CLOCK_CELL_LIMIT=0 \
	  PART_NETLIST=$(GRADE_BUILD)/rglru_part/final/rglru_part.v TOP_NETLIST=$(CLOCK_CELL_FAULT)/rglru_top.v \
	  OUT=$(CLOCK_CELL_FAULT)/rglru_top_clock_cells.txt \
	  $(STA) scripts/design_figures.tcl > $(CLOCK_CELL_FAULT)/rglru_top_clock_cells.log 2>&1
	@swapped=$$(awk '{print $$2}' $(CLOCK_CELL_FAULT)/swap.txt); \
	cat $(CLOCK_CELL_FAULT)/rglru_top_clock_cells.txt 2> /dev/null || echo "no result, see $(CLOCK_CELL_FAULT)/rglru_top_clock_cells.log"; \
	if grep -q 'FAIL$$' $(CLOCK_CELL_FAULT)/rglru_top_clock_cells.txt 2> /dev/null \
	  && grep -q -F "clock cell on a data path: $$swapped " $(CLOCK_CELL_FAULT)/rglru_top_clock_cells.log; then \
	  echo "CLOCK CELL FAULT DETECTED, $$swapped"; \
	else \
	  echo "CLOCK CELL FAULT MISSED, $$swapped"; exit 1; \
	fi
