# RELEASE 1.2 SOURCES
# Release 1.1's RTL, bench and models stay as released. The ECO's changes are patches
# that are applied to a copy: rtl.patch to the RTL, bench_sweep.patch (the stronger reset
# sweep, which also runs on release 1.1's RTL) and then bench.patch to the bench.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SWEEP_SRC := $(ECO_DIR)/sweep_1_1
ECO_RTL_PATCH := eco/rtl.patch
ECO_BENCH_PATCHES := $(wildcard eco/bench_sweep.patch) $(wildcard eco/bench.patch)
ECO_COPIED := rtl tb model tests/cases

.PHONY: eco-sources eco-sweep-sources eco-bench eco-sweep-1-1

# $(1) folder, $(2) patches in order
define eco_copy
rm -rf $(1).new
mkdir -p $(1).new
tar -cf - $(ECO_COPIED) | tar -xf - -C $(1).new
for patch in $(2); do patch -s -p1 -d $(1).new < $$patch || exit 1; done
if [ -d $(1) ] && diff -r -q $(1) $(1).new > /dev/null; then rm -rf $(1).new; else rm -rf $(1) && mv $(1).new $(1); fi
endef

eco-sources:
	@$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCHES))

eco-sweep-sources:
	@$(call eco_copy,$(ECO_SWEEP_SRC),$(wildcard eco/bench_sweep.patch))

# PORT TRACES OF RELEASE 1.2 AGAINST RELEASE 1.1
# Release 1.1's own bench runs (tb/ as released, the plusargs of design.json) run on
# release 1.1's RTL (rtl/) and on the patched RTL, are traced at every pin of the design
# and compared value by value (scripts/port_trace/eco_compare.py). A run may differ only
# from its first STATUS write (AHB address phase to 0x004) or IDCODE read (tck edge into
# Shift-DR with IDCODE in the instruction register) on, both found in the trace itself.
# The bench's own verdicts are shown and not judged: on the patched RTL it expects the old
# IDCODE. PORT_ECO_RTL names another RTL folder to compare, PORT_ECO_RUNS a subset of runs.
PORT_ECO_OUT ?= $(BUILD)/port_trace_eco
PORT_ECO_RTL ?= $(ECO_SRC)/rtl
PORT_ECO_JOBS ?= 4
PORT_ECO_RUNS ?=

.PHONY: port-compare-eco
port-compare-eco: eco-sources
	python3 scripts/port_trace/eco_compare.py run --checkout . --eco-rtl $(PORT_ECO_RTL) \
	  --out $(PORT_ECO_OUT) --jobs $(PORT_ECO_JOBS) $(if $(PORT_ECO_RUNS),--runs $(PORT_ECO_RUNS))

# BENCH IN VERILATOR
# eco-sweep-1-1 builds release 1.1's RTL with bench_sweep.patch alone and runs reset_len,
# whose reset sweep checks review finding E1 there; the run is expected to fail on release
# 1.1 (tb/README.rst, release 1.2 bench patches). eco-bench builds the ECO's sources and runs
# the runs of designs/rglru_top_eco.json as sign-off does, each with its time.
ECO_THREADS ?= 4
ECO_SWEEP_OBJ ?= $(ECO_DIR)/sweep_1_1_obj
ECO_BENCH_OBJ ?= $(ECO_DIR)/bench_obj
ECO_DESIGN := designs/rglru_top_eco.json
ECO_VERILATOR := verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal --top-module rglru_tb -f tb/bench.f

eco-sweep-1-1: eco-sweep-sources
	@mkdir -p $(ECO_SWEEP_OBJ)
	@cd $(ECO_SWEEP_SRC) && $(ECO_VERILATOR) --Mdir $(abspath $(ECO_SWEEP_OBJ)) > $(abspath $(ECO_SWEEP_OBJ))/build.log 2>&1 \
	  || { tail -20 $(ECO_SWEEP_OBJ)/build.log; exit 1; }
	@$(ECO_SWEEP_OBJ)/Vrglru_tb +test=reset_len +period_ns=1.25 > $(ECO_SWEEP_OBJ)/reset_len.log 2>&1; \
	grep -E "^reset_len: " $(ECO_SWEEP_OBJ)/reset_len.log | cut -c1-320; \
	verdict=$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $(ECO_SWEEP_OBJ)/reset_len.log | cut -c1-320); \
	echo "reset_len on release 1.1 with bench_sweep.patch: $${verdict:-no verdict} (log $(ECO_SWEEP_OBJ)/reset_len.log)"; \
	[ "$$verdict" = "BENCH PASS" ]

eco-bench: eco-sources
	@mkdir -p $(ECO_BENCH_OBJ)
	@cd $(ECO_SRC) && $(ECO_VERILATOR) --Mdir $(abspath $(ECO_BENCH_OBJ)) > $(abspath $(ECO_BENCH_OBJ))/build.log 2>&1 \
	  || { tail -20 $(ECO_BENCH_OBJ)/build.log; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' > $(ECO_BENCH_OBJ)/plusargs.txt
	@set -f; status=0; total=0; index=0; while IFS= read -r args; do \
	  index=$$((index + 1)); start=$$(date +%s%N); \
	  $(ECO_BENCH_OBJ)/Vrglru_tb $$args +period_ns=1.25 > $(ECO_BENCH_OBJ)/run_$$index.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  verdict=$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $(ECO_BENCH_OBJ)/run_$$index.log | cut -c1-200); \
	  echo "$${args%% *}: $${verdict:-no verdict}, $$ms ms"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(ECO_BENCH_OBJ)/plusargs.txt; echo "all runs: $$total ms"; exit $$status
