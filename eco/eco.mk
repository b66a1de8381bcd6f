# RELEASE 1.4 SOURCES
# Release 1.3's RTL, bench, models and BIST procedure stay as released. The change is
# applied to a copy: rtl.patch to the RTL, bench.patch to the bench, and the BIST
# procedure's patched copy over the released one.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_BENCH_PATCHES := $(wildcard eco/bench.patch)
ECO_PROCEDURE := eco/bist_procedure.txt
ECO_COPIED := rtl tb model tests/cases

.PHONY: eco-sources eco-bench

# $(1) folder, $(2) patches in order
define eco_copy
rm -rf $(1).new
mkdir -p $(1).new
tar -cf - $(ECO_COPIED) | tar -xf - -C $(1).new
for patch in $(2); do patch -s -p1 -d $(1).new < $$patch || exit 1; done
cp $(ECO_PROCEDURE) $(1).new/tests/cases/bist/procedure.txt
if [ -d $(1) ] && diff -r -q $(1) $(1).new > /dev/null; then rm -rf $(1).new; else rm -rf $(1) && mv $(1).new $(1); fi
endef

eco-sources:
	@$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCHES))

# BENCH IN VERILATOR
# eco-bench builds the patched sources and runs the runs of designs/rglru_top_eco.json from
# the project's root with their plusargs, as sign-off does, each with its time.
ECO_THREADS ?= 4
ECO_BENCH_OBJ ?= $(ECO_DIR)/bench_obj
ECO_DESIGN := designs/rglru_top_eco.json
ECO_VERILATOR := verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal --top-module rglru_tb -f tb/bench.f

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

# PORT TRACES OF RELEASE 1.4 AGAINST RELEASE 1.3
# Release 1.3's own bench runs (tb/ as released, the plusargs of design.json) run on
# release 1.3's RTL and on the patched RTL, traced at every pin of the design and compared
# value by value. A run may differ only from its first DECAY_DATA write during BIST or its
# first IDCODE read on, both found in the trace. The bench's own verdicts are shown and not
# judged, since on the patched RTL it expects the old IDCODE.
PORT_ECO_OUT ?= $(BUILD)/port_trace_eco
PORT_ECO_RTL ?= $(ECO_SRC)/rtl
PORT_ECO_JOBS ?= 4
PORT_ECO_RUNS ?=

.PHONY: port-compare-eco
port-compare-eco: eco-sources
	python3 scripts/port_trace/eco_compare.py run --checkout . --eco-rtl $(PORT_ECO_RTL) \
	  --out $(PORT_ECO_OUT) --jobs $(PORT_ECO_JOBS) $(if $(PORT_ECO_RUNS),--runs $(PORT_ECO_RUNS))
