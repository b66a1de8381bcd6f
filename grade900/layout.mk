# 900 MHZ GRADE LAYOUT
# The grade is laid out by the same flow as the 800 MHz grade, run by a second make with
# the grade's build folder, netlists, constraints and flow folder. The flow folder is the
# 800 MHz grade's scripts with the grade's own files from flow/rglru_part_900 and
# flow/rglru_top_900 laid over them. An overriding settings.tcl starts from the released
# settings, which stay beside it as settings_800.tcl.
GRADE_FLOW := $(abspath $(GRADE_BUILD))/flow

GRADE_OVERLAYS := $(wildcard flow/rglru_part_900/* flow/rglru_top_900/*)

.PHONY: grade-flow
grade-flow:
	@rm -rf $(GRADE_FLOW).new
	@mkdir -p $(GRADE_FLOW).new
	@cp -r $(FLOW_DIR)/common $(FLOW_DIR)/handoff $(FLOW_DIR)/rglru_part $(FLOW_DIR)/rglru_top $(GRADE_FLOW).new/
	@for level in rglru_part rglru_top; do \
	  cp $(FLOW_DIR)/$$level/settings.tcl $(GRADE_FLOW).new/$$level/settings_800.tcl; \
	done
	@for file in $(GRADE_OVERLAYS); do \
	  level=$$(basename $$(dirname $$file) _900); cp $$file $(GRADE_FLOW).new/$$level/; \
	done
	@if [ -d $(GRADE_FLOW) ] && diff -r -q $(GRADE_FLOW) $(GRADE_FLOW).new > /dev/null; then rm -rf $(GRADE_FLOW).new; \
	  else rm -rf $(GRADE_FLOW) && mv $(GRADE_FLOW).new $(GRADE_FLOW); fi

# LAYOUT BY THE SECOND MAKE
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FLOW_DIR=$(GRADE_FLOW) SPARES_USED= \
  PART_NETLIST=$(GRADE_SYNTH)/rglru_part/synth.v PART_SDC=constraints/rglru_part_900/func.sdc \
  PART_ROUTE_SDC=constraints/rglru_part_900/flow.sdc \
  PART_CONSTRAINTS="$(wildcard constraints/rglru_part/*.sdc constraints/rglru_part_900/*.sdc)" \
  TOP_NETLIST=$(GRADE_SYNTH)/rglru_top/synth.v TOP_SDC=constraints/rglru_top_900/func.sdc \
  TOP_ROUTE_SDC=constraints/rglru_top_900/flow.sdc \
  TOP_CONSTRAINTS="$(wildcard constraints/rglru_top/*.sdc constraints/rglru_top_900/*.sdc)"

.PHONY: place-part-900 place-top-900 route-part-900 gds-part-900 abstract-part-900 route-top-900 gds-top-900
place-part-900: grade-flow $(GRADE_SYNTH)/rglru_part/synth.v
	@$(GRADE_MAKE) place-part

route-part-900: place-part-900
	@$(GRADE_MAKE) route-part

gds-part-900: route-part-900
	@$(GRADE_MAKE) gds-part

abstract-part-900: route-part-900
	@$(GRADE_MAKE) abstract-part

place-top-900: grade-flow $(GRADE_SYNTH)/rglru_top/synth.v abstract-part-900
	@$(GRADE_MAKE) place-top

route-top-900: place-top-900
	@$(GRADE_MAKE) route-top

gds-top-900: route-top-900 gds-part-900
	@$(GRADE_MAKE) gds-top

# SETUP SLACK BY CLASS OF PATH
# Worst slack of each class (state loop stage by stage, front end, macros, ports) on
# the placed and on the routed levels, at the slow corner in func mode.
GRADE_CLASSES := $(GRADE_BUILD)/path_classes

# $(1) level, $(2) stage (placed or routed), $(3) database, $(4) parasitics
define path_classes
$(GRADE_CLASSES)/$(1)_$(2).txt: FORCE
	@mkdir -p $$(@D)
	@cd $$(@D) && env FLOW_DIR=$(GRADE_FLOW) THREADS=4 LEVEL=$(1) STAGE=$(2) DB=$(abspath $(3)) SPEF=$(4) \
	  SDC=$(CURDIR)/constraints/$(1)_900/func.sdc PART_ABSTRACT=$(abspath $(GRADE_BUILD))/rglru_part/abstract \
	  OUT=$$(abspath $$@) $$(call run_pnr,$(CURDIR)/scripts/path_classes.tcl,$(1)_$(2).log)
	@cat $$@
endef

$(eval $(call path_classes,rglru_part,placed,$(GRADE_BUILD)/rglru_part/place/6_placed.odb,))
$(eval $(call path_classes,rglru_part,routed,$(GRADE_BUILD)/rglru_part/route/10_final.odb,$(abspath $(GRADE_BUILD))/rglru_part/final/rglru_part.spef))
$(eval $(call path_classes,rglru_top,placed,$(GRADE_BUILD)/rglru_top/place/6_placed.odb,))
$(eval $(call path_classes,rglru_top,routed,$(GRADE_BUILD)/rglru_top/route/10_final.odb,$(abspath $(GRADE_BUILD))/rglru_top/final/rglru_top.spef))

.PHONY: path-classes-900
path-classes-900: $(foreach level,rglru_part rglru_top,$(foreach stage,placed routed,$(GRADE_CLASSES)/$(level)_$(stage).txt))

# PICTURE
# doc/layout_900.png is generated from the grade's routed top by this rule and committed.
doc/layout_900.png: $(GRADE_BUILD)/rglru_top/final/rglru_top.def
	env FLOW_DIR=$(GRADE_FLOW) THREADS=4 LEVEL=rglru_top DEF=$< IMAGE=$@ SUPPLY=0 RESOLUTION=0.45 \
	  PART_ABSTRACT=$(abspath $(GRADE_BUILD))/rglru_part/abstract QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(GRADE_FLOW)/common/picture.tcl > $(GRADE_BUILD)/picture.log 2>&1
