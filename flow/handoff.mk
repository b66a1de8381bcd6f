# HAND-OFF VIEWS
# Views of both levels for chip integration and the test floor, written from the final
# layouts. Nothing here starts the layout flow: a missing final file stops the build, and
# a change in the content of the final files writes the views again.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SCRIPTS := $(FLOW_DIR)/handoff
HANDOFF_MODES := func bist shift capture
HANDOFF_LEVELS := rglru_part rglru_top
# Setup is signed off at slow and hold at fast, and the flattened SDC takes each bound there.
HANDOFF_SDC_CORNERS := slow fast
# Every mode's SDC sources the sign-off command's helper for its port delays.
SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: handoff handoff-layout handoff-check

handoff_dir_rglru_part := $(BUILD)/rglru_part
# The top's hand-off is release 1.6's routed top. HANDOFF_TOP_DIR can name another layout
# folder, and HANDOFF_TOP_MAKE the targets that make it.
HANDOFF_TOP_DIR ?= $(BUILD)/rglru_top
HANDOFF_TOP_MAKE ?= gds-top
handoff_dir_rglru_top := $(HANDOFF_TOP_DIR)
handoff_spares_used_rglru_top = $(SPARES_USED_FILE)

# $(1) level
handoff_finals = $(handoff_dir_$(1))/route/10_final.odb $(addprefix $(handoff_dir_$(1))/final/$(1).,def v spef gds)

# $(1) level. A grade's mode files source the shared files of the level's own folder, so
# both folders count.
level_constraints = $(sort $(wildcard constraints/$(1)/*.sdc $(CONSTRAINTS_$(1))/*.sdc))

# $(1) checksum file, $(2) inputs. As content_sum, with a temporary file of each run's own,
# since the scan checks may read the same sums from another make at the same time.
handoff_sum = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).$$$$ && { cmp -s $(1).$$$$ $(1) || mv $(1).$$$$ $(1); } && rm -f $(1).$$$$

# $(1) level, $(2) its GDS target. The flow's gds.sum records the content of the DEF and
# the other inputs that the GDS was merged from, and they must all be current.
define require_gds
sha256sum --quiet --check $(handoff_dir_$(1))/final/gds.sum > /dev/null 2>&1 \
  || { echo "handoff: $(handoff_dir_$(1))/final/$(1).gds was not merged from the current final DEF, make $(2) first"; exit 1; }
endef

# $(1) files, $(2) what makes them
define require_files
for file in $(1); do \
  test -f $$file || { echo "handoff: $$file is missing, $(2)"; exit 1; }; \
done
endef

# FINAL FILES
# The partition's views must come from its final database, and the top's final layout
# from those views. The recorded checksums say whether they did.
$(HANDOFF_WORK)/rglru_part/final.sum: FORCE
	@$(call require_files,$(call handoff_finals,rglru_part) $(PART_ABSTRACT_FILES),make route-part gds-part abstract-part first)
	@$(call require_gds,rglru_part,gds-part)
	@grep ' $(PART_ROUTE)/10_final.odb$$' $(PART_ABSTRACT)/abstract.sum | sha256sum --quiet --check - 2> /dev/null \
	  || { echo "handoff: $(PART_ABSTRACT) was not written from the current $(PART_ROUTE)/10_final.odb"; exit 1; }
	@$(call handoff_sum,$@,$(call handoff_finals,rglru_part) $(PART_ABSTRACT_FILES))

$(HANDOFF_WORK)/rglru_top/final.sum: FORCE
	@$(call require_files,$(call handoff_finals,rglru_top) $(PART_ABSTRACT_FILES),make $(HANDOFF_TOP_MAKE) first)
	@$(call require_gds,rglru_top,$(lastword $(HANDOFF_TOP_MAKE)))
	@grep -E ' $(PART_ABSTRACT)/rglru_part(\.lef|_[a-z]+\.lib)$$' $(handoff_dir_rglru_top)/route/10_final.sum | sha256sum --quiet --check - 2> /dev/null \
	  || { echo "handoff: the top's final layout was not made with the current $(PART_ABSTRACT)"; exit 1; }
	@$(call handoff_sum,$@,$(call handoff_finals,rglru_top) $(PART_ABSTRACT_FILES))

# $(1) level, $(2) environment for the chain trace, $(3) inputs of the chain trace
define handoff_level
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).spef &: $(HANDOFF_WORK)/$(1)/final.sum
	@mkdir -p $(HANDOFF)/$(1)
	cp $(handoff_dir_$(1))/final/$(1).gds $(handoff_dir_$(1))/final/$(1).spef $(HANDOFF)/$(1)/

$(HANDOFF)/$(1)/$(1)_pins.txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF_SCRIPTS)/lef_pins.py
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/lef_pins.py $$< --out $$@

# SCAN CHAINS
$(HANDOFF)/$(1)/$(1)_chains.txt: $(HANDOFF_WORK)/$(1)/final.sum $(HANDOFF_SCRIPTS)/chains.tcl $(3) $(handoff_spares_used_$(1))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	env FLOW_DIR=$(FLOW_DIR) THREADS=1 LEVEL=$(1) DB=$(abspath $(handoff_dir_$(1)))/route/10_final.odb \
	  OUT=$(abspath $$@) SPARES_USED=$(handoff_spares_used_$(1)) $(2) \
	  $$(call run_pnr,$(HANDOFF_SCRIPTS)/chains.tcl,$(HANDOFF_WORK)/$(1)/chains.log)
	@tail -n 1 $(HANDOFF_WORK)/$(1)/chains.log

# SPARE CELLS
$(HANDOFF)/$(1)/$(1)_spares.txt: $(HANDOFF_WORK)/$(1)/final.sum $(HANDOFF_SCRIPTS)/spares.py $(FLOW_DIR)/$(1)/settings.tcl \
  $(handoff_spares_used_$(1))
	@mkdir -p $(HANDOFF)/$(1)
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/spares.py --level $(1) --def $(handoff_dir_$(1))/final/$(1).def \
	  --settings $(FLOW_DIR)/$(1)/settings.tcl $(if $(handoff_spares_used_$(1)),--spares-used $(handoff_spares_used_$(1))) --out $$@

# FLATTENED CONSTRAINTS
# Each mode is read at each corner in a session of its own, as sign-off reads it, and the
# two sessions are merged into one file.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),
$(HANDOFF_WORK)/$(1)/sdc_$(mode)_$(corner).json: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef \
  $(HANDOFF_WORK)/$(1)/final.sum $(HANDOFF_SCRIPTS)/sdc_resolve.tcl $(call level_constraints,$(1)) $(SDC_HELPER)
	env FLOW_DIR=$(FLOW_DIR) THREADS=1 LEVEL=$(1) CORNER=$(corner) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef SDC=$(CONSTRAINTS_$(1))/$(mode).sdc OUT=$$@ \
	  openroad -no_splash -exit $(HANDOFF_SCRIPTS)/sdc_resolve.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
))

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(1)_$(mode).sdc: $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_WORK)/$(1)/sdc_$(mode)_$(corner).json) \
  $(HANDOFF_SCRIPTS)/sdc_flatten.py
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/sdc_flatten.py --level $(1) --mode $(mode) --root $(CURDIR) \
	  --late $(HANDOFF_WORK)/$(1)/sdc_$(mode)_slow.json --early $(HANDOFF_WORK)/$(1)/sdc_$(mode)_fast.json --out $$@
)

# FLATTENED CONSTRAINTS IN OPENSTA
# Each file is read in a plain OpenSTA session with the hand-off netlist and SPEF, and its
# worst slacks must equal those of the original constraints at the same corner.
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),
$(HANDOFF_WORK)/$(1)/check_$(mode)_$(corner).json: $(HANDOFF)/$(1)/$(1)_$(mode).sdc $(HANDOFF_SCRIPTS)/sdc_check.tcl
	env FLOW_DIR=$(FLOW_DIR) THREADS=1 LEVEL=$(1) CORNER=$(corner) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	  NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1).spef SDC=$$< OUT=$$@ \
	  sta -no_splash -exit $(HANDOFF_SCRIPTS)/sdc_check.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
))

# VIEWS READ BACK
# The cells' Liberty is left out of this session, so the warning that a cell has none is
# expected on every cell of the LVS netlist. Any other warning fails.
$(HANDOFF_WORK)/$(1)/views_check.txt: $(addprefix $(HANDOFF)/$(1)/$(1),.lef _lvs.v $(foreach corner,$(CORNERS),_$(corner).lib)) \
  $(HANDOFF_SCRIPTS)/views_check.tcl
	env FLOW_DIR=$(FLOW_DIR) THREADS=1 LEVEL=$(1) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) HANDOFF=$(HANDOFF) OUT=$$@.new \
	  openroad -no_splash -exit $(HANDOFF_SCRIPTS)/views_check.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; exit 1; }
	@! sed -n '/HANDOFF READ BEGIN/,/HANDOFF READ END/p' $$(basename $$@).log | grep -iE 'warning|error' | grep -v ORD-2011 \
	  || { echo "handoff: the $(1) views read with the messages above"; exit 1; }
	mv $$@.new $$@

HANDOFF_VIEW_CHECKS += $(HANDOFF_WORK)/$(1)/views_check.txt
HANDOFF_CHECKS += $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_WORK)/$(1)/check_$(mode)_$(corner).json))
HANDOFF_LAYOUT_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _lvs.v .spef _pins.txt _chains.txt _spares.txt \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _lvs.v .spef _pins.txt _chains.txt _spares.txt \
  $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
endef

# PARTITION VIEWS
# The partition's LEF is its abstract, which the top was laid out with. Its Liberty is the
# abstract with power added (POWER IN THE TIMING VIEWS below), which the top was signed
# off with. Both are copied, and only the netlists are written here.
PART_HANDOFF := $(HANDOFF)/rglru_part
PART_HANDOFF_VIEWS := $(PART_HANDOFF)/rglru_part.lef

$(PART_HANDOFF_VIEWS) $(PART_HANDOFF)/rglru_part.v $(PART_HANDOFF)/rglru_part_lvs.v &: \
  $(HANDOFF_WORK)/rglru_part/final.sum $(HANDOFF_SCRIPTS)/views.tcl
	@mkdir -p $(PART_HANDOFF) $(HANDOFF_WORK)/rglru_part
	cp $(PART_ABSTRACT)/rglru_part.lef $(PART_HANDOFF)/
	cd $(HANDOFF_WORK)/rglru_part && env FLOW_DIR=$(FLOW_DIR) THREADS=1 LEVEL=rglru_part CORNER=slow \
	  SDC_FOR_VIEWS=1 SDC=$(abspath $(PART_SDC)) DB=$(abspath $(PART_ROUTE))/10_final.odb \
	  SPEF=$(abspath $(PART_FINAL))/rglru_part.spef OUT_DIR=$(abspath $(PART_HANDOFF)) \
	  WRITE_MODEL=0 WRITE_LEF=0 WRITE_NETLISTS=1 \
	  $(call run_pnr,$(HANDOFF_SCRIPTS)/views.tcl,views_slow.log)
	mv $(PART_HANDOFF)/rglru_part_slow.sram_ports $(HANDOFF_WORK)/rglru_part/

# TOP VIEWS
# Each corner's timing model is written in a session of its own. The models stay in the
# work folder until the top's sign-off has priced its power.
TOP_HANDOFF := $(HANDOFF)/rglru_top
TOP_TIMING_VIEWS := $(foreach corner,$(CORNERS),$(HANDOFF_WORK)/rglru_top/rglru_top_$(corner).lib)

$(TOP_HANDOFF)/rglru_top.lef $(TOP_TIMING_VIEWS) $(TOP_HANDOFF)/rglru_top.v $(TOP_HANDOFF)/rglru_top_lvs.v &: \
  $(HANDOFF_WORK)/rglru_top/final.sum $(HANDOFF_SCRIPTS)/views.tcl
	@mkdir -p $(TOP_HANDOFF) $(HANDOFF_WORK)/rglru_top
	for corner in $(CORNERS); do \
	  first=$$([ $$corner = slow ] && echo 1 || echo 0); \
	  ( cd $(HANDOFF_WORK)/rglru_top && env FLOW_DIR=$(FLOW_DIR) THREADS=1 LEVEL=rglru_top CORNER=$$corner \
	    SDC_FOR_VIEWS=1 SDC=$(abspath $(TOP_SDC)) DB=$(abspath $(handoff_dir_rglru_top))/route/10_final.odb \
	    SPEF=$(abspath $(handoff_dir_rglru_top))/final/rglru_top.spef OUT_DIR=$(abspath $(TOP_HANDOFF)) \
	    PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) WRITE_MODEL=1 WRITE_LEF=$$first WRITE_NETLISTS=$$first \
	    $(call run_pnr,$(HANDOFF_SCRIPTS)/views.tcl,views_$$corner.log) ) || exit 1; \
	  mv $(TOP_HANDOFF)/rglru_top_$$corner.lib $(TOP_HANDOFF)/rglru_top_$$corner.sram_ports $(HANDOFF_WORK)/rglru_top/; \
	done

$(eval $(call handoff_level,rglru_part,,))
$(eval $(call handoff_level,rglru_top,PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) PART_CHAINS=$(abspath $(PART_HANDOFF))/rglru_part_chains.txt,$(PART_HANDOFF)/rglru_part_chains.txt))

$(HANDOFF_WORK)/rglru_top/views_check.txt: $(PART_HANDOFF)/rglru_part.lef

# POWER IN THE TIMING VIEWS
# Each level's Liberty carries its leakage at every corner and, on the clk pin, the
# workload's dynamic power as an energy per clock transition. Sign-off prices the workload
# at TT only, so a run of our own at each corner gives the leakage at SS and FF and the step
# of the dynamic power from TT. The partition's views must be written before the top's
# sign-off, which reads them, and the top's after it.
POWER_CLOCK_MHZ := 800
PART_VIEWS := $(BUILD)/rglru_part/views
PART_POWER_VIEWS := $(foreach corner,$(CORNERS),$(PART_VIEWS)/rglru_part_$(corner).lib)
TOP_POWER := $(HANDOFF_WORK)/rglru_top/power
TOP_POWER_VIEWS := $(foreach corner,$(CORNERS),$(TOP_HANDOFF)/rglru_top_$(corner).lib)

.PHONY: part-power-views top-power-views power-round-trip

# The top's power comes from the hand-off's layout and its sign-off.
HANDOFF_PART_SIGNOFF ?= $(BUILD)/signoff/rglru_part
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/rglru_top
power_final_rglru_part := $(BUILD)/rglru_part/final
power_final_rglru_top := $(handoff_dir_rglru_top)/final
power_signoff_rglru_part := $(HANDOFF_PART_SIGNOFF)
power_signoff_rglru_top := $(HANDOFF_TOP_SIGNOFF)

$(BUILD)/signoff/%/report.json $(BUILD)/signoff/%/activity/activity.tcl:
	@echo "power views: $@ is missing, sign $* off first"; exit 1

# $(1) level, $(2) folder of the runs, $(3) further inputs, $(4) further environment
define corner_power
$(2)/power_%.txt: $(power_final_$(1))/$(1).v $(power_final_$(1))/$(1).spef $(power_signoff_$(1))/activity/activity.tcl \
  $(HANDOFF_SCRIPTS)/corner_power.tcl $(call level_constraints,$(1)) $(3)
	@mkdir -p $(2)
	env FLOW_DIR=$(FLOW_DIR) THREADS=1 LEVEL=$(1) CORNER=$$* NETLIST=$(power_final_$(1))/$(1).v \
	  SPEF=$(power_final_$(1))/$(1).spef SDC=$(CONSTRAINTS_$(1))/func.sdc \
	  ACTIVITY=$(power_signoff_$(1))/activity/activity.tcl OUT=$$@ $(4) \
	  sta -no_splash -exit $(HANDOFF_SCRIPTS)/corner_power.tcl > $(2)/power_$$*.log 2>&1 \
	  || { tail -n 20 $(2)/power_$$*.log; exit 1; }
endef

# $(1) level, $(2) folder of the runs, $(3) timing views, $(4) output folder, $(5) summary, $(6) energy scale
power_views = python3 $(HANDOFF_SCRIPTS)/power_views.py --level $(1) --report $(power_signoff_$(1))/report.json \
  --def $(power_final_$(1))/$(1).def --runs $(2) --views-in $(3) --views-out $(4) \
  --clock-mhz $(POWER_CLOCK_MHZ) --summary $(5) --energy-scale $(6)

# PARTITION
$(eval $(call corner_power,rglru_part,$(PART_VIEWS)))

$(PART_POWER_VIEWS) $(PART_VIEWS)/power.txt &: $(foreach corner,$(CORNERS),$(PART_ABSTRACT)/rglru_part_$(corner).lib \
  $(PART_VIEWS)/power_$(corner).txt) $(power_signoff_rglru_part)/report.json $(BUILD)/rglru_part/final/rglru_part.def \
  $(HANDOFF_SCRIPTS)/power_views.py
	$(call power_views,rglru_part,$(PART_VIEWS),$(PART_ABSTRACT),$(PART_VIEWS),$(PART_VIEWS)/power.txt,1)

$(PART_HANDOFF)/rglru_part_%.lib: $(PART_VIEWS)/rglru_part_%.lib
	@mkdir -p $(PART_HANDOFF)
	cp $< $@

part-power-views: $(PART_POWER_VIEWS)

# TOP
# The top's runs read the partition's power views, so its leakage at each corner holds
# the partitions' at that corner.
$(eval $(call corner_power,rglru_top,$(TOP_POWER),$(PART_VIEWS)/rglru_part_%.lib,\
  PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) BLOCK_VIEWS=$(abspath $(PART_VIEWS))/rglru_part_%s.lib))

$(TOP_POWER_VIEWS) $(TOP_POWER)/power.txt &: $(TOP_TIMING_VIEWS) $(foreach corner,$(CORNERS),$(TOP_POWER)/power_$(corner).txt) \
  $(power_signoff_rglru_top)/report.json $(power_final_rglru_top)/rglru_top.def $(HANDOFF_SCRIPTS)/power_views.py
	$(call power_views,rglru_top,$(TOP_POWER),$(HANDOFF_WORK)/rglru_top,$(TOP_HANDOFF),$(TOP_POWER)/power.txt,1)

top-power-views: $(TOP_POWER_VIEWS)

# ROUND TRIP
# Each partition instance in the routed top, with the top's func constraints, and the top
# in a wrapper of its own with the core clock alone must draw their level's sign-off power
# within 1%. POWER_CHECK_SCALE=2 checks scratch copies of both views with doubled energies,
# on which the check must fail.
POWER_CHECK := $(BUILD)/power_check
POWER_CHECK_SCALE ?= 1
POWER_CHECK_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=1 REPORT=$(power_signoff_$(1))/report.json

ifeq ($(POWER_CHECK_SCALE),1)
POWER_CHECK_PART_VIEW := $(PART_VIEWS)/rglru_part_typical.lib
POWER_CHECK_TOP_VIEW := $(TOP_HANDOFF)/rglru_top_typical.lib
else
POWER_CHECK_PART_VIEW := $(POWER_CHECK)/scaled/rglru_part/rglru_part_typical.lib
POWER_CHECK_TOP_VIEW := $(POWER_CHECK)/scaled/rglru_top/rglru_top_typical.lib

$(POWER_CHECK_PART_VIEW): $(PART_POWER_VIEWS) FORCE
	$(call power_views,rglru_part,$(PART_VIEWS),$(PART_ABSTRACT),$(@D),$(@D)/power.txt,$(POWER_CHECK_SCALE))

$(POWER_CHECK_TOP_VIEW): $(TOP_POWER_VIEWS) FORCE
	$(call power_views,rglru_top,$(TOP_POWER),$(HANDOFF_WORK)/rglru_top,$(@D),$(@D)/power.txt,$(POWER_CHECK_SCALE))
endif

# A run that fails leaves no result, and the table then reports it.
$(POWER_CHECK)/rglru_part.txt: $(POWER_CHECK_PART_VIEW) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-env $(call POWER_CHECK_ENV,rglru_part) MACROS=fakeram7_256x256 VIEW=$< NETLIST=$(power_final_rglru_top)/rglru_top.v \
	  TOP=rglru_top INSTANCES='u_part*' SDC=$(TOP_SDC) OUT=$@ \
	  sta -no_splash -exit $(HANDOFF_SCRIPTS)/power_round_trip.tcl > $(@:.txt=.log) 2>&1

$(POWER_CHECK)/rglru_top.txt: $(POWER_CHECK_TOP_VIEW) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	printf 'module rglru_top_wrapper (input clk);\n  rglru_top u_top (.clk(clk));\nendmodule\n' > $(@D)/rglru_top_wrapper.v
	-env $(call POWER_CHECK_ENV,rglru_top) MACROS= VIEW=$< NETLIST=$(@D)/rglru_top_wrapper.v \
	  TOP=rglru_top_wrapper INSTANCES=u_top CLOCK_MHZ=$(POWER_CLOCK_MHZ) OUT=$@ \
	  sta -no_splash -exit $(HANDOFF_SCRIPTS)/power_round_trip.tcl > $(@:.txt=.log) 2>&1

power-round-trip: $(POWER_CHECK)/rglru_part.txt $(POWER_CHECK)/rglru_top.txt
	@for result in $^; do \
	  if [ -s $$result ]; then cat $$result; else echo "$$(basename $$result .txt): no result, see $${result%.txt}.log"; fi; \
	done > $(POWER_CHECK)/round_trip.txt
	@cat $(POWER_CHECK)/round_trip.txt
	@! grep -q -e FAIL -e 'no result' $(POWER_CHECK)/round_trip.txt

# CHECKS AND MANIFEST
$(HANDOFF)/views_check.txt: $(HANDOFF_VIEW_CHECKS)
	cat $^ > $@

$(HANDOFF)/sdc_check.txt: $(HANDOFF_CHECKS) $(HANDOFF_SCRIPTS)/sdc_compare.py
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/sdc_compare.py --work $(HANDOFF_WORK) --levels $(HANDOFF_LEVELS) \
	  --modes $(HANDOFF_MODES) --out $@

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) $(HANDOFF)/sdc_check.txt $(HANDOFF)/views_check.txt $(HANDOFF_SCRIPTS)/manifest.py
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --out $@

# Everything but the Liberty views comes from the layouts alone, and make signoff writes it
# before either level's sign-off. The views wait for the power that sign-off prices.
handoff-layout: $(HANDOFF_LAYOUT_FILES) $(TOP_TIMING_VIEWS) $(HANDOFF)/sdc_check.txt
handoff: $(HANDOFF)/manifest.txt
handoff-check: $(HANDOFF)/sdc_check.txt $(HANDOFF)/views_check.txt

# The scan checks read the traced chain files.
chain-balance scan-sim capture-sim: $(SCAN_PART_CHAINS) $(SCAN_TOP_CHAINS)
