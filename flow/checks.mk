# PROJECT CHECKS ON THE ROUTED LEVELS
# Every run is one single-threaded process, so make -j 4 runs four at once. The runs
# always repeat, and each writes its result only when it finishes.
CHECK_PART_ROUTE ?= $(BUILD)/rglru_part/route
CHECK_PART_FINAL ?= $(BUILD)/rglru_part/final
CHECK_PART_ABSTRACT ?= $(BUILD)/rglru_part/abstract
CHECK_TOP_ROUTE ?= $(TOP_ROUTE)
CHECK_TOP_FINAL ?= $(TOP_FINAL)
CHECK_MODES ?= func bist shift capture
CONSTRAINTS_rglru_part ?= constraints/rglru_part
CONSTRAINTS_rglru_top ?= constraints/rglru_top
FIGURES_DIR ?= $(BUILD)/figures
STA := sta -no_splash -exit

.PHONY: flat-timing design-figures

# $(1) table, $(2) result files in order
define result_table
for part in $(2); do \
  if [ -s $$part ]; then cat $$part; else echo "$$(basename $$part .txt): no result, see $${part%.txt}.log"; fi; \
done >> $(1); \
cat $(1)
endef

# FLAT TIMING
# The top and its four partitions as netlists, one run for each mode and corner.
# FLAT_SDC_DIR can name another folder of mode files.
FLAT_SDC_DIR ?= constraints/rglru_top
FLAT_DIR := $(FIGURES_DIR)/flat
FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(FLAT_DIR)/$(mode)_slow.txt $(FLAT_DIR)/$(mode)_fast.txt)
FLAT_INPUTS := $(CHECK_PART_FINAL)/rglru_part.v $(CHECK_PART_FINAL)/rglru_part.spef \
  $(CHECK_TOP_FINAL)/rglru_top.v $(CHECK_TOP_FINAL)/rglru_top.spef
FLAT_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=1 \
  PART_NETLIST=$(CHECK_PART_FINAL)/rglru_part.v PART_SPEF=$(CHECK_PART_FINAL)/rglru_part.spef \
  TOP_NETLIST=$(CHECK_TOP_FINAL)/rglru_top.v TOP_SPEF=$(CHECK_TOP_FINAL)/rglru_top.spef

# A run that fails leaves no line, and the table then reports it.
$(FLAT_DIR)/%.txt: FORCE | $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat timing: $*"
	-@env $(FLAT_ENV) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=$(abspath $(FLAT_SDC_DIR))/$(firstword $(subst _, ,$*)).sdc OUT_DIR=$(@D) \
	  $(STA) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1

flat-timing: $(FLAT_RUNS)
	@printf '%-15s%-38s%-24s%-18s%s\n' '' 'all paths (ps)' 'endpoints' 'across (ps)' 'ending at top (ps)' \
	  > $(FIGURES_DIR)/flat_timing.txt
	@printf '%-8s %-5s %8s %9s %8s %9s %9s %13s %8s %8s %8s %8s  %s\n' mode corner setup tns hold tns \
	  violating unconstrained setup hold setup hold result >> $(FIGURES_DIR)/flat_timing.txt
	@$(call result_table,$(FIGURES_DIR)/flat_timing.txt,$(FLAT_RUNS))
	@! grep -q -e FAIL -e 'no result' $(FIGURES_DIR)/flat_timing.txt

# DESIGN FIGURES
# Utilization and instance counts with and without the spare cells, SLVT share and hold
# buffers of each level from its routed database, and the clock at the partitions' port
# registers from the flat top in func mode.
# The limits can be given lower to see the check fail.
FIGURES_SLVT_LIMIT ?= 32
FIGURES_HOLD_LIMIT ?= 10
# Skew across the partitions' pins that their port budgets allow (constraints/README.rst).
FIGURES_PORT_SKEW_LIMIT ?= 45
FIGURE_PARTS := $(FIGURES_DIR)/parts
FIGURE_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=1 PART_ABSTRACT=$(abspath $(CHECK_PART_ABSTRACT)) \
  SLVT_LIMIT=$(FIGURES_SLVT_LIMIT) HOLD_LIMIT=$(FIGURES_HOLD_LIMIT)

# $(1) level, $(2) route folder, $(3) final folder, $(4) list of the spare cells in use
define level_figures
$(FIGURE_PARTS)/$(1)_area.txt: FORCE | $(2)/10_final.odb
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "design figures: $(1) area"
	-@env $$(FIGURE_ENV) LEVEL=$(1) FIGURE=area ROUTE_DIR=$(2) SPARES_USED=$(4) OUT=$$@ \
	  $$(call run_pnr,scripts/design_figures.tcl,$$(@:.txt=.log))

$(FIGURE_PARTS)/$(1)_hold_%.txt: FORCE | $(2)/10_final.odb $(3)/$(1).spef
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "design figures: $(1) hold buffers in $$*"
	-@env $$(FIGURE_ENV) LEVEL=$(1) FIGURE=hold MODE=$$* SDC=$(CURDIR)/$(CONSTRAINTS_$(1))/$$*.sdc \
	  ROUTE_DIR=$(2) SPEF=$(3)/$(1).spef OUT=$$@ \
	  $$(call run_pnr,scripts/design_figures.tcl,$$(@:.txt=.log))
endef

$(eval $(call level_figures,rglru_part,$(CHECK_PART_ROUTE),$(CHECK_PART_FINAL)))
$(eval $(call level_figures,rglru_top,$(CHECK_TOP_ROUTE),$(CHECK_TOP_FINAL),$(SPARES_USED_FILE)))

$(FIGURE_PARTS)/rglru_top_ports_%.txt: FORCE | $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "design figures: port registers at the $* corner"
	-@env $(FLAT_ENV) LEVEL=rglru_top FIGURE=ports CORNER=$* PORT_SKEW_LIMIT=$(FIGURES_PORT_SKEW_LIMIT) \
	  SDC=$(CURDIR)/$(CONSTRAINTS_rglru_top)/func.sdc OUT=$@ \
	  $(STA) scripts/design_figures.tcl > $(@:.txt=.log) 2>&1

# Clock-only cells that drive data and no clock pin, from the final netlists. The count
# runs only when FIGURES_CLOCK_CELL_LIMIT gives it a limit.
FIGURES_CLOCK_CELL_LIMIT ?=
CLOCK_CELL_FIGURE := $(if $(FIGURES_CLOCK_CELL_LIMIT),clock_cells.txt)

$(FIGURE_PARTS)/%_clock_cells.txt: FORCE | $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "design figures: $* clock cells on data paths"
	-@env $(FLAT_ENV) LEVEL=$* FIGURE=clock_cells CLOCK_CELL_LIMIT=$(FIGURES_CLOCK_CELL_LIMIT) OUT=$@ \
	  $(STA) scripts/design_figures.tcl > $(@:.txt=.log) 2>&1

PART_FIGURES := $(addprefix $(FIGURE_PARTS)/rglru_part_,area.txt $(CHECK_MODES:%=hold_%.txt) $(CLOCK_CELL_FIGURE))
TOP_FIGURES := $(addprefix $(FIGURE_PARTS)/rglru_top_,area.txt $(CHECK_MODES:%=hold_%.txt) ports_slow.txt ports_fast.txt \
  $(CLOCK_CELL_FIGURE))

design-figures: $(PART_FIGURES) $(TOP_FIGURES)
	@for level in rglru_part rglru_top; do \
	  printf '%-50s %-32s %-8s %s\n' figure value limit result > $(FIGURES_DIR)/$$level.txt; \
	done
	@$(call result_table,$(FIGURES_DIR)/rglru_part.txt,$(PART_FIGURES))
	@$(call result_table,$(FIGURES_DIR)/rglru_top.txt,$(TOP_FIGURES))
	@! grep -q -e FAIL -e 'no result' $(FIGURES_DIR)/rglru_part.txt $(FIGURES_DIR)/rglru_top.txt

# HOLD BUFFERS BY CLASS
# Each chain of hold buffers in the routed top goes to the class of the pin it serves
# (scan shift, ring macro, partition pins, input ports, crossings, register to register),
# with the buffers that lie on hold-timed paths of each mode at each corner.
HOLD_CLASS_DIR := $(FIGURES_DIR)/hold_classes
HOLD_CLASS_RUNS := $(foreach mode,$(CHECK_MODES),$(HOLD_CLASS_DIR)/$(mode)_fast.txt $(HOLD_CLASS_DIR)/$(mode)_slow.txt)

$(HOLD_CLASS_DIR)/%.txt: FORCE | $(CHECK_TOP_ROUTE)/10_final.odb $(CHECK_TOP_FINAL)/rglru_top.spef
	@mkdir -p $(@D)
	@rm -f $@
	@echo "hold buffers by class: $*"
	-@env FLOW_DIR=$(FLOW_DIR) THREADS=1 PART_ABSTRACT=$(abspath $(CHECK_PART_ABSTRACT)) LEVEL=rglru_top \
	  MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  SDC=$(CURDIR)/$(CONSTRAINTS_rglru_top)/$(firstword $(subst _, ,$*)).sdc \
	  DB=$(CHECK_TOP_ROUTE)/10_final.odb SPEF=$(CHECK_TOP_FINAL)/rglru_top.spef OUT=$@ \
	  $(call run_pnr,scripts/hold_classes.tcl,$(@:.txt=.log))

.PHONY: hold-classes
hold-classes: $(HOLD_CLASS_RUNS)
	@rm -f $(FIGURES_DIR)/hold_classes.txt
	@$(call result_table,$(FIGURES_DIR)/hold_classes.txt,$(HOLD_CLASS_RUNS))
	@! grep -q 'no result' $(FIGURES_DIR)/hold_classes.txt
