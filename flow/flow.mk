# LAYOUT STAGES
# Each stage starts from the database of the one before. A stage runs again when the
# content of its inputs changes, which a checksum file beside its output records.
FLOW_DIR := $(CURDIR)/flow
# Placement results depend on the thread count, so it is fixed.
PLACE_THREADS := 6
# A file of the top's spare cells that a metal-only change wired in, one name a line. The
# project's checks count them as design cells. Empty means none: release 1.6's tops are new
# layouts, so no spare is in use. Release 1.4's change set it to its own list.
SPARES_USED ?=
SPARES_USED_FILE = $(if $(SPARES_USED),$(abspath $(SPARES_USED)))

PART_NETLIST ?= $(BUILD)/rglru_part/synth/synth.v
PART_SDC ?= constraints/rglru_part/func.sdc
TOP_NETLIST ?= $(BUILD)/rglru_top/synth/synth.v
TOP_SDC ?= constraints/rglru_top/func.sdc

PART_PLACE := $(BUILD)/rglru_part/place
PART_ROUTE := $(BUILD)/rglru_part/route
PART_ABSTRACT := $(BUILD)/rglru_part/abstract
TOP_PLACE := $(BUILD)/rglru_top/place
COMMON_TCL := $(wildcard $(FLOW_DIR)/common/*.tcl) $(PNR_HOOK)
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_gpl 5_scan_stitch 6_placed
CORNERS := slow fast typical

.PHONY: FORCE place-part place-top abstract-part check-floorplan check-floorplan-top ir-early
FORCE:

# $(1) checksum file, $(2) inputs. Paths are kept relative to the checkout, so that
# another checkout of the same files finds its stages done.
content_sum = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && sed -i 's|  $(CURDIR)/|  |' $(1).new && { cmp -s $(1).new $(1) || mv $(1).new $(1); } && rm -f $(1).new

# $(1) level, $(2) stage, $(3) scripts, $(4) inputs, $(5) environment
define place_stage
$(BUILD)/$(1)/place/$(2).sum: FORCE | $(4)
	@$$(call content_sum,$$@,$(addprefix $(FLOW_DIR)/$(1)/,settings.tcl $(3)) $(COMMON_TCL) $(4))

$(BUILD)/$(1)/place/$(2).odb: $(BUILD)/$(1)/place/$(2).sum
	@mkdir -p $(BUILD)/$(1)/floorplan
	cd $(BUILD)/$(1) && env $(5) FLOW_DIR=$(FLOW_DIR) THREADS=$(PLACE_THREADS) \
	  PLACE_DIR=place FLOORPLAN_DIR=floorplan \
	  $$(call run_pnr,$(FLOW_DIR)/$(1)/$(firstword $(3)),place/$(2).log)
endef

# PARTITION
PART_ENV = NETLIST=$(abspath $(PART_NETLIST)) SDC=$(abspath $(PART_SDC))
$(eval $(call place_stage,rglru_part,1_floorplan,floorplan.tcl macros.tcl pins.tcl,$(PART_NETLIST) $(PART_SDC),$(PART_ENV)))
$(eval $(call place_stage,rglru_part,2_pdn,pdn.tcl,$(PART_PLACE)/1_floorplan.odb $(PART_SDC),$(PART_ENV)))
$(eval $(call place_stage,rglru_part,3_scan_swap,scan_swap.tcl,$(PART_PLACE)/2_pdn.odb $(PART_SDC),$(PART_ENV)))
$(eval $(call place_stage,rglru_part,4_gpl,global_place.tcl,$(PART_PLACE)/3_scan_swap.odb $(PART_SDC),$(PART_ENV)))
$(eval $(call place_stage,rglru_part,5_scan_stitch,scan_stitch.tcl,$(PART_PLACE)/4_gpl.odb $(PART_SDC),$(PART_ENV)))
$(eval $(call place_stage,rglru_part,6_placed,detail_place.tcl,$(PART_PLACE)/5_scan_stitch.odb $(PART_SDC),$(PART_ENV)))

place-part: $(PART_PLACE)/6_placed.odb $(PART_PLACE)/6_placed.png

# PARTITION ABSTRACT
# The views come from the routed partition, so that they carry its clock latency.
# PART_ABSTRACT_DB can name the placed database to let the top start early.
# Each corner's timing view is written in a session of its own.
PART_ABSTRACT_DB ?= $(PART_ROUTE)/10_final.odb
PART_ABSTRACT_FILES := $(PART_ABSTRACT)/rglru_part.lef $(foreach corner,$(CORNERS),$(PART_ABSTRACT)/rglru_part_$(corner).lib)

$(PART_ABSTRACT)/abstract.sum: FORCE | $(PART_ABSTRACT_DB) $(PART_SDC)
	@$(call content_sum,$@,$(FLOW_DIR)/rglru_part/abstract.tcl $(COMMON_TCL) $(PART_ABSTRACT_DB) $(PART_SDC))

$(PART_ABSTRACT_FILES) &: $(PART_ABSTRACT)/abstract.sum
	@mkdir -p $(PART_ABSTRACT)
	for corner in $(CORNERS); do \
	  ( cd $(PART_ABSTRACT) && env FLOW_DIR=$(FLOW_DIR) THREADS=$(PLACE_THREADS) CORNER=$$corner \
	    DB=$(abspath $(PART_ABSTRACT_DB)) SDC=$(abspath $(PART_SDC)) \
	    $(call run_pnr,$(FLOW_DIR)/rglru_part/abstract.tcl,abstract_$$corner.log) ) || exit 1; \
	done

abstract-part: $(PART_ABSTRACT_FILES)

# TOP
TOP_ENV = NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) PART_ABSTRACT=$(abspath $(PART_ABSTRACT))
$(eval $(call place_stage,rglru_top,1_floorplan,floorplan.tcl macros.tcl pins.tcl,$(TOP_NETLIST) $(TOP_SDC) $(PART_ABSTRACT_FILES),$(TOP_ENV)))
$(eval $(call place_stage,rglru_top,2_pdn,pdn.tcl,$(TOP_PLACE)/1_floorplan.odb $(TOP_SDC) $(PART_ABSTRACT_FILES),$(TOP_ENV)))
$(eval $(call place_stage,rglru_top,3_scan_swap,scan_swap.tcl,$(TOP_PLACE)/2_pdn.odb $(TOP_SDC) $(PART_ABSTRACT_FILES),$(TOP_ENV)))
$(eval $(call place_stage,rglru_top,4_gpl,global_place.tcl,$(TOP_PLACE)/3_scan_swap.odb $(TOP_SDC) $(PART_ABSTRACT_FILES),$(TOP_ENV)))
$(eval $(call place_stage,rglru_top,5_scan_stitch,scan_stitch.tcl,$(TOP_PLACE)/4_gpl.odb $(TOP_SDC) $(PART_ABSTRACT_FILES),$(TOP_ENV)))
$(eval $(call place_stage,rglru_top,6_placed,detail_place.tcl,$(TOP_PLACE)/5_scan_stitch.odb $(TOP_SDC) $(PART_ABSTRACT_FILES),$(TOP_ENV)))

place-top: $(TOP_PLACE)/6_placed.odb $(TOP_PLACE)/6_placed.png

# PICTURES
%/6_placed.png: %/6_placed.odb
	env FLOW_DIR=$(FLOW_DIR) THREADS=$(PLACE_THREADS) LEVEL=$(notdir $(patsubst %/,%,$(dir $*))) \
	  DEF=$*/6_placed.def IMAGE=$@ SUPPLY=0 PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $*/picture.log 2>&1

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(PART_PLACE)/6_placed.odb
	env FLOW_DIR=$(FLOW_DIR) THREADS=$(PLACE_THREADS) LEVEL=rglru_part PLACE_DIR=$(PART_PLACE) SPARES_USED= \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(PART_PLACE)/check_floorplan.log 2>&1 \
	  || { grep FAIL $(PART_PLACE)/check_floorplan.log; exit 1; }
	tail -n 1 $(PART_PLACE)/check_floorplan.log

check-floorplan-top: $(TOP_PLACE)/6_placed.odb
	env FLOW_DIR=$(FLOW_DIR) THREADS=$(PLACE_THREADS) LEVEL=rglru_top PLACE_DIR=$(TOP_PLACE) \
	  PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) SPARES_USED= \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(TOP_PLACE)/check_floorplan.log 2>&1 \
	  || { grep FAIL $(TOP_PLACE)/check_floorplan.log; exit 1; }
	tail -n 1 $(TOP_PLACE)/check_floorplan.log

# Release 1.4's final top holds fill, and the change altered its chains, so the check
# reads the chains that the hand-off traced from the same layout. The list of spares in
# use is release 1.4's unless SPARES_USED says otherwise.
.PHONY: check-floorplan-eco
check-floorplan-eco: $(BUILD)/handoff/rglru_top/rglru_top_chains.txt
	env FLOW_DIR=$(FLOW_DIR) THREADS=$(PLACE_THREADS) LEVEL=rglru_top DEF=$(ECO_FINAL)/rglru_top.def CHAINS=$< \
	  PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) SPARES_USED=$(SPARES_USED_FILE) \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(ECO_TOP)/check_floorplan.log 2>&1 \
	  || { grep FAIL $(ECO_TOP)/check_floorplan.log; exit 1; }
	tail -n 1 $(ECO_TOP)/check_floorplan.log

# EARLY DROP
# The top's grid at 1.25 times peak power, fed at the bumps. MESH_RC gives M8 and M9 the
# resistance that the kit's LEF lacks.
MESH_RC ?= M8 8.4e-3 M9 8.9e-3
IR_EARLY := $(BUILD)/ir_early

ir-early: $(TOP_PLACE)/6_placed.odb
	mkdir -p $(IR_EARLY)
	env FLOW_DIR=$(FLOW_DIR) THREADS=$(PLACE_THREADS) PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	  DEF=$(abspath $(TOP_PLACE))/6_placed.def SDC=$(abspath $(TOP_SDC)) MESH_RC="$(MESH_RC)" \
	  OUT_DIR=$(abspath $(IR_EARLY)) BUMPS_DIR=$(abspath $(BUILD))/rglru_top/floorplan \
	  PART_PLACED=$(abspath $(PART_PLACE))/placed.txt \
	  openroad -no_splash -exit $(FLOW_DIR)/rglru_top/ir_early.tcl > $(IR_EARLY)/ir.log 2>&1
	cat $(IR_EARLY)/drop.txt

# PARTITION CLOCK TREE, ROUTE AND FINISH
# These stages time with flow.sdc, which leaves scan_en and test_mode free, so that the
# chains get hold repair as well.
PART_ROUTE_SDC ?= constraints/rglru_part/flow.sdc
PART_FINAL := $(BUILD)/rglru_part/final
PART_CONSTRAINTS := $(wildcard constraints/rglru_part/*.sdc)
ROUTE_THREADS := 6

# $(1) stage, $(2) script, $(3) inputs
define route_stage
$(PART_ROUTE)/$(1).sum: FORCE | $(3)
	@$$(call content_sum,$$@,$(addprefix $(FLOW_DIR)/rglru_part/,settings.tcl $(2)) $(COMMON_TCL) $(PART_CONSTRAINTS) $(3))

$(PART_ROUTE)/$(1).odb: $(PART_ROUTE)/$(1).sum
	@mkdir -p $(PART_ROUTE) $(PART_FINAL)
	cd $(BUILD)/rglru_part && env FLOW_DIR=$(FLOW_DIR) THREADS=$(ROUTE_THREADS) \
	  PLACE_DIR=place ROUTE_DIR=route FINAL_DIR=final SDC=$(abspath $(PART_ROUTE_SDC)) \
	  $$(call run_pnr,$(FLOW_DIR)/rglru_part/$(2),route/$(1).log)
endef

$(eval $(call route_stage,7_cts,cts.tcl,$(PART_PLACE)/6_placed.odb))
$(eval $(call route_stage,8_grt,grt.tcl,$(PART_ROUTE)/7_cts.odb))
$(eval $(call route_stage,9_route,drt.tcl,$(PART_ROUTE)/8_grt.odb))
$(eval $(call route_stage,10_final,finish.tcl,$(PART_ROUTE)/9_route.odb))

# GDS
# Cells stay as instances of the kit's layouts. The macros have no layout and stand as
# empty cells.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
PART_GDS := $(PART_FINAL)/rglru_part.gds

$(PART_FINAL)/gds.sum: FORCE | $(PART_ROUTE)/10_final.odb
	@$(call content_sum,$@,$(PART_FINAL)/rglru_part.def $(FLOW_DIR)/common/gds.py)

$(PART_GDS): $(PART_FINAL)/gds.sum
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --def $(PART_FINAL)/rglru_part.def \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(ASAP7_DIR)/lef/fakeram_256x128.lef \
	  --lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef \
	  $(foreach vt,L SL,--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty fakeram \
	  --out $@ > $(PART_FINAL)/gds.log 2>&1 || { cat $(PART_FINAL)/gds.log; exit 1; }

.PHONY: route-part gds-part
route-part: $(PART_ROUTE)/10_final.odb
gds-part: $(PART_GDS)

# TOP CLOCK TREE, ROUTE AND FINISH
# These stages read flow.sdc as the partition's do, but repair and judge setup with
# scan_en and test_mode held at 0 (see cts.tcl). The partitions stand as their abstract.
TOP_ROUTE_SDC ?= constraints/rglru_top/flow.sdc
TOP_ROUTE := $(BUILD)/rglru_top/route
TOP_FINAL := $(BUILD)/rglru_top/final
TOP_CONSTRAINTS := $(wildcard constraints/rglru_top/*.sdc)

# $(1) stage, $(2) script, $(3) inputs
define top_route_stage
$(TOP_ROUTE)/$(1).sum: FORCE | $(3) $(PART_ABSTRACT_FILES)
	@$$(call content_sum,$$@,$(addprefix $(FLOW_DIR)/rglru_top/,settings.tcl $(2)) $(COMMON_TCL) $(TOP_CONSTRAINTS) $(3) $(PART_ABSTRACT_FILES))

$(TOP_ROUTE)/$(1).odb: $(TOP_ROUTE)/$(1).sum
	@mkdir -p $(TOP_ROUTE) $(TOP_FINAL)
	cd $(BUILD)/rglru_top && env FLOW_DIR=$(FLOW_DIR) THREADS=$(ROUTE_THREADS) \
	  PLACE_DIR=place ROUTE_DIR=route FINAL_DIR=final SDC=$(abspath $(TOP_ROUTE_SDC)) \
	  PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	  $$(call run_pnr,$(FLOW_DIR)/rglru_top/$(2),route/$(1).log)
endef

$(eval $(call top_route_stage,7_cts,cts.tcl,$(TOP_PLACE)/6_placed.odb))
$(eval $(call top_route_stage,8_grt,grt.tcl,$(TOP_ROUTE)/7_cts.odb))
$(eval $(call top_route_stage,9_route,drt.tcl,$(TOP_ROUTE)/8_grt.odb))
$(eval $(call top_route_stage,9_eco,eco_hold.tcl,$(TOP_ROUTE)/9_route.odb))
$(eval $(call top_route_stage,10_final,finish.tcl,$(TOP_ROUTE)/9_eco.odb))

# TOP GDS
# The partition's own GDS fills its cell, and the ring macros stand as empty cells.
TOP_GDS := $(TOP_FINAL)/rglru_top.gds

$(TOP_FINAL)/gds.sum: FORCE | $(TOP_ROUTE)/10_final.odb $(PART_GDS) $(PART_ABSTRACT_FILES)
	@$(call content_sum,$@,$(TOP_FINAL)/rglru_top.def $(PART_GDS) $(PART_ABSTRACT)/rglru_part.lef $(FLOW_DIR)/common/gds.py)

$(TOP_GDS): $(TOP_FINAL)/gds.sum
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --def $(TOP_FINAL)/rglru_top.def \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef \
	  --lef $(abspath $(PART_ABSTRACT))/rglru_part.lef \
	  $(foreach vt,L SL,--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block-gds $(PART_GDS) \
	  --allow-empty fakeram \
	  --out $@ > $(TOP_FINAL)/gds.log 2>&1 || { cat $(TOP_FINAL)/gds.log; exit 1; }

.PHONY: route-top gds-top
route-top: $(TOP_ROUTE)/10_final.odb
gds-top: $(TOP_GDS)

# RELEASE 1.4: METAL-ONLY CHANGE ON RELEASE 1.3'S ROUTED TOP
# The logical difference between release 1.3's final netlist and the patched RTL's netlist
# is checked against the registers that the change names, before the stage draws it into
# spare cells, and the stage's netlist is checked against the patched RTL's after it.
ECO_TOP := $(BUILD)/rglru_top_eco
ECO_ROUTE := $(ECO_TOP)/route
ECO_FINAL := $(ECO_TOP)/final
ECO_SPARES_USED := $(ECO_FINAL)/rglru_top_spares_used.txt
ECO_LIBERTY := $(foreach vt,LVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*) \
  $(ASAP7_DIR)/lib/NLDM/fakeram7_256x256.lib $(PART_ABSTRACT)/rglru_part_slow.lib
ECO_DIRECTED := haddr=0,4,0x10,0x14,0x20 hsize=2 htrans=2,3 hsel=1 hready=1
eco_difference = python3 $(FLOW_DIR)/rglru_top/eco_diff.py --liberty $(foreach pattern,$(ECO_LIBERTY),"$(pattern)") \
  --directed $(ECO_DIRECTED)

$(ECO_TOP)/difference/before.sum: FORCE | $(TOP_ROUTE)/10_final.odb $(ECO_SYNTH)/synth.v $(PART_ABSTRACT_FILES)
	@$(call content_sum,$@,$(TOP_FINAL)/rglru_top.v $(ECO_SYNTH)/synth.v $(FLOW_DIR)/rglru_top/eco_diff.py \
	  $(FLOW_DIR)/rglru_top/eco_difference.txt)

$(ECO_TOP)/difference/before.json: $(ECO_TOP)/difference/before.sum
	$(eco_difference) --old $(TOP_FINAL)/rglru_top.v --new $(ECO_SYNTH)/synth.v \
	  --expect $(FLOW_DIR)/rglru_top/eco_difference.txt --out $@ > $(@D)/before.log 2>&1 \
	  || { cat $(@D)/before.log; rm -f $@; exit 1; }
	@tail -n 2 $(@D)/before.log

# $(1) stage, $(2) script, $(3) inputs
define eco_stage
$(ECO_ROUTE)/$(1).sum: FORCE | $(3) $(PART_ABSTRACT_FILES)
	@$$(call content_sum,$$@,$(addprefix $(FLOW_DIR)/rglru_top/,settings.tcl $(2)) $(COMMON_TCL) $(TOP_CONSTRAINTS) $(3) $(PART_ABSTRACT_FILES))

$(ECO_ROUTE)/$(1).odb: $(ECO_ROUTE)/$(1).sum
	@mkdir -p $(ECO_ROUTE) $(ECO_FINAL)
	cd $(ECO_TOP) && env FLOW_DIR=$(FLOW_DIR) THREADS=$(ROUTE_THREADS) \
	  ROUTE_DIR=route FINAL_DIR=final SDC=$(abspath $(TOP_ROUTE_SDC)) \
	  PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) START_DB=$(abspath $(TOP_ROUTE))/10_final.odb \
	  $$(call run_pnr,$(FLOW_DIR)/rglru_top/$(2),route/$(1).log)
endef

$(eval $(call eco_stage,9_eco,eco_spares.tcl,$(TOP_ROUTE)/10_final.odb $(ECO_TOP)/difference/before.json))
$(eval $(call eco_stage,10_final,eco_finish.tcl,$(ECO_ROUTE)/9_eco.odb))

$(ECO_TOP)/difference/after.json: $(ECO_ROUTE)/10_final.odb $(ECO_SYNTH)/synth.v $(FLOW_DIR)/rglru_top/eco_diff.py
	$(eco_difference) --old $(ECO_SYNTH)/synth.v --new $(ECO_FINAL)/rglru_top.v --renames $(ECO_SPARES_USED) \
	  --expect /dev/null --out $@ > $(@D)/after.log 2>&1 || { cat $(@D)/after.log; rm -f $@; exit 1; }
	@tail -n 2 $(@D)/after.log

ECO_GDS := $(ECO_FINAL)/rglru_top.gds

$(ECO_FINAL)/gds.sum: FORCE | $(ECO_ROUTE)/10_final.odb $(PART_GDS) $(PART_ABSTRACT_FILES)
	@$(call content_sum,$@,$(ECO_FINAL)/rglru_top.def $(PART_GDS) $(PART_ABSTRACT)/rglru_part.lef $(FLOW_DIR)/common/gds.py)

$(ECO_GDS): $(ECO_FINAL)/gds.sum
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds.py \
	  --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --def $(ECO_FINAL)/rglru_top.def \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef \
	  --lef $(abspath $(PART_ABSTRACT))/rglru_part.lef \
	  $(foreach vt,L SL,--gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --block-gds $(PART_GDS) \
	  --allow-empty fakeram \
	  --out $@ > $(ECO_FINAL)/gds.log 2>&1 || { cat $(ECO_FINAL)/gds.log; exit 1; }

.PHONY: eco-difference eco-top gds-eco
eco-difference: $(ECO_TOP)/difference/before.json
eco-top: $(ECO_ROUTE)/10_final.odb $(ECO_TOP)/difference/after.json
gds-eco: $(ECO_GDS)
