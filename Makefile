BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: all ci bench signoff-function signoff-function-eco signoff-early signoff-function-900 signoff-early-900 clean

all: place-part

include tools/synth.mk tools/equiv.mk tools/pnr.mk tools/sim.mk flow/flow.mk
include flow/checks.mk
include flow/size.mk

# CONTINUOUS INTEGRATION
ci:
	sh scripts/ci.sh

# SIGN-OFF GROUPS USED BY CI
# The top's configuration reads release 1.6's patched copy of the RTL and bench.
signoff-function: repair-sources
	$(SIGNOFF) run signoff/rglru_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_function
	$(SIGNOFF) run signoff/rglru_part.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_part_function

# Release 1.4's configuration reads its patched copy of the RTL and bench. Neither CI nor
# make signoff runs it from release 1.6 on.
signoff-function-eco: eco-sources
	$(SIGNOFF) run signoff/rglru_top_eco.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_top_eco_function

signoff-early: $(PART_PLACE)/6_placed.def $(TOP_NETLIST)
	$(SIGNOFF) run signoff/rglru_part.toml -j $(THREADS) --early $(PART_PLACE)/6_placed.def --out $(BUILD)/signoff/ci_part_early
	$(SIGNOFF) run signoff/rglru_top.toml -j $(THREADS) --early $(TOP_NETLIST) --out $(BUILD)/signoff/ci_top_early

# The 900 MHz grade's function group reads the grade's copy of the RTL and bench, and its
# early check the placed partition and the synthesized top of the grade.
signoff-function-900: grade-sources
	$(SIGNOFF) run signoff/rglru_top_900.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_top_900_function
	$(SIGNOFF) run signoff/rglru_part_900.toml -j $(THREADS) --only lock,design --out $(BUILD)/signoff/ci_part_900_function

signoff-early-900: place-part-900 synth-900
	$(SIGNOFF) run signoff/rglru_part_900.toml -j $(THREADS) --early $(GRADE_BUILD)/rglru_part/place/6_placed.def --out $(BUILD)/signoff/ci_part_900_early
	$(SIGNOFF) run signoff/rglru_top_900.toml -j $(THREADS) --early $(GRADE_SYNTH)/rglru_top/synth.v --out $(BUILD)/signoff/ci_top_900_early

clean:
	rm -rf $(BUILD)/*

# TESTBENCH IN VERILATOR
BENCH_DIR := $(BUILD)/bench_verilator

.PHONY: bench
bench:
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module rglru_tb -f tb/bench.f \
	  --Mdir $(BENCH_DIR)/obj > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/obj/Vrglru_tb +test=$$run +period_ns=1.25 > $(BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -m 1 -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log); echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# SCAN AND RESET CHECKS
TESTSIM_DIR := $(BUILD)/testsim
SCAN_PART_CHAINS ?= $(BUILD)/handoff/rglru_part/rglru_part_chains.txt
SCAN_TOP_CHAINS ?= $(BUILD)/handoff/rglru_top/rglru_top_chains.txt
SCAN_PART_NETLIST ?= $(BUILD)/rglru_part/final/rglru_part.v
SCAN_TOP_NETLIST ?= $(BUILD)/rglru_top/final/rglru_top.v

.PHONY: chain-balance
chain-balance:
	python3 scripts/scan_sim/scan_chains.py balance --level top --top $(SCAN_TOP_CHAINS) --part $(SCAN_PART_CHAINS)

include tools/testsim.mk
include flow/handoff.mk

# DROP SUMMED OVER THE LEVELS
# BIST's logic power comes from the BIST run's activity on the routed netlists. The sum
# reads the drops and powers of the partition's and the hand-off top's last whole sign-off
# runs.
BIST_POWER := $(BUILD)/bist_power
BIST_VCD_FILE := $(TESTSIM_DIR)/bist/bist.vcd
PART_FINAL_DIR := $(BUILD)/rglru_part/final
TOP_FINAL_DIR := $(TOP_FINAL)

.PHONY: bist-power ir-sum
bist-power:
	@test -f $(BIST_VCD_FILE) || { echo "$(BIST_VCD_FILE) is missing: make bist-sim first"; exit 1; }
	mkdir -p $(BIST_POWER)
	env FLOW_DIR=$(FLOW_DIR) THREADS=2 LEVEL=rglru_part DEF=$(PART_FINAL_DIR)/rglru_part.def \
	  SPEF=$(PART_FINAL_DIR)/rglru_part.spef SDC=$(CONSTRAINTS_rglru_part)/bist.sdc \
	  SCOPE=bist_tb/dut/u_part0 VCD=$(BIST_VCD_FILE) OUT=$(BIST_POWER)/rglru_part.txt \
	  openroad -no_splash -exit scripts/bist_power.tcl > $(BIST_POWER)/rglru_part.log 2>&1 & \
	env FLOW_DIR=$(FLOW_DIR) THREADS=2 LEVEL=rglru_top DEF=$(TOP_FINAL_DIR)/rglru_top.def \
	  SPEF=$(TOP_FINAL_DIR)/rglru_top.spef SDC=$(CONSTRAINTS_rglru_top)/bist.sdc \
	  PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) \
	  SCOPE=bist_tb/dut VCD=$(BIST_VCD_FILE) OUT=$(BIST_POWER)/rglru_top.txt \
	  openroad -no_splash -exit scripts/bist_power.tcl > $(BIST_POWER)/rglru_top.log 2>&1; \
	status=$$?; wait $$! || status=1; exit $$status
	cat $(BIST_POWER)/rglru_part.txt $(BIST_POWER)/rglru_top.txt > $(BIST_POWER)/bist.txt

ir-sum: bist-power
	python3 scripts/ir_sum.py --part $(HANDOFF_PART_SIGNOFF)/report.json \
	  --top $(HANDOFF_TOP_SIGNOFF)/report.json --bist $(BIST_POWER)/bist.txt

# README PICTURE
# doc/layout.png is generated from the routed top of the hand-off by this rule and committed.
doc/layout.png: $(TOP_FINAL)/rglru_top.def
	env FLOW_DIR=$(FLOW_DIR) THREADS=4 LEVEL=rglru_top DEF=$< IMAGE=$@ SUPPLY=0 RESOLUTION=0.45 \
	  PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(BUILD)/readme_picture.log 2>&1

# FLOORPLAN PICTURES
# doc/floorplan_*.png show each level's cells and macros without wires or fill. They are
# generated from the final DEF by these rules and committed. Cells are drawn only at a
# fine resolution, so the picture is drawn large and then reduced.
doc/floorplan_part.png: $(BUILD)/rglru_part/final/rglru_part.def
	env FLOW_DIR=$(FLOW_DIR) THREADS=4 LEVEL=rglru_part DEF=$< IMAGE=$(BUILD)/floorplan_part_full.png \
	  SUPPLY=0 CELLS=1 RESOLUTION=0.15 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(BUILD)/floorplan_part_picture.log 2>&1
	convert $(BUILD)/floorplan_part_full.png -resize 50% -colors 64 $@

doc/floorplan_top.png: $(TOP_FINAL)/rglru_top.def
	env FLOW_DIR=$(FLOW_DIR) THREADS=4 LEVEL=rglru_top DEF=$< IMAGE=$(BUILD)/floorplan_top_full.png \
	  SUPPLY=0 CELLS=1 RESOLUTION=0.2 PART_ABSTRACT=$(abspath $(PART_ABSTRACT)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $(BUILD)/floorplan_top_picture.log 2>&1
	convert $(BUILD)/floorplan_top_full.png -resize 50% -colors 64 $@

# SIGN-OFF OF EVERY LEVEL
# The 800 MHz grade signs off first and the 900 MHz grade after it (grade900/signoff.mk),
# each with its own build folder and hand-off. The partition runs first, because the
# top's levels check reads its verdict. The top's feed points are written again from the
# floorplan's bumps, so a changed grid shows up as a change of
# signoff/rglru_top.sources.toml. The hand-off's layout files come first, since the scan
# checks and the release's faults read the chain files that they trace. The partition's
# power views stand between the partition's and the top's sign-offs, because the top's
# reads them, and the top's views, the rest of the hand-off and the power round trip
# follow its sign-off. Release 1.3's top and release 1.4's metal-only change on it are no
# longer built: release 1.6's top is a new layout of the repaired RTL.
# SIGNOFF_FLAGS=--release runs the release bars.
# make signoff-800 runs the 800 MHz grade's part alone.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-800
signoff:
	@status=0; \
	$(MAKE) signoff-800 || status=1; \
	$(MAKE) signoff-900 || status=1; \
	exit $$status

signoff-800: gds-part abstract-part gds-top repair-sources
	@status=0; \
	$(MAKE) -j 4 handoff-layout || status=1; \
	$(SIGNOFF) run signoff/rglru_part.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rglru_part || status=1; \
	$(MAKE) -j 3 part-power-views || status=1; \
	python3 scripts/bump_sources.py $(BUILD)/rglru_top/floorplan signoff/rglru_top.sources.toml || status=1; \
	$(SIGNOFF) run signoff/rglru_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rglru_top || status=1; \
	$(MAKE) -j 3 top-power-views || status=1; \
	$(MAKE) -j 4 handoff || status=1; \
	$(MAKE) -j 2 power-round-trip || status=1; \
	$(MAKE) -k chain-balance check-floorplan-top scan-sim capture-sim reset-sim bist-sim bist-sim-fault || status=1; \
	$(MAKE) ir-sum || status=1; \
	$(MAKE) -k -j 4 flat-timing design-figures hold-classes || status=1; \
	$(MAKE) size-breakdown || status=1; \
	exit $$status

# RELEASE 1.4
include eco/eco.mk

# RELEASE 1.6: RESET AND TAP REPAIRS
include repair/sources.mk

# RELEASE 1.5: THE 900 MHZ GRADE
include grade900/sources.mk tools/synth_900.mk grade900/layout.mk tools/equiv_900.mk
include grade900/checks.mk grade900/signoff.mk
