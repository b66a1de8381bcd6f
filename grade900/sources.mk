# 900 MHZ GRADE SOURCES
# The grade's RTL, bench, models and BIST procedure are release 1.4's patched copy with the
# grade's own patches on top, then release 1.6's repairs: the mainline, eco/rtl.patch,
# grade900/rtl.patch and repair/rtl.patch for the RTL, eco/bench.patch, grade900/bench.patch
# and repair/bench.patch for the bench, the grade's IDCODE of release 1.6 and its procedure.
GRADE_BUILD := $(BUILD)/900
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch) grade900/rtl.patch $(wildcard grade900/bench.patch) \
  $(REPAIR_COMMON) repair/idcode_900.patch
GRADE_PROCEDURE := repair/bist_procedure_900.txt

.PHONY: grade-sources

grade-sources:
	@rm -rf $(GRADE_SRC).new
	@mkdir -p $(GRADE_SRC).new
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(GRADE_SRC).new
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC).new < $$patch || exit 1; done
	@cp $(GRADE_PROCEDURE) $(GRADE_SRC).new/tests/cases/bist/procedure.txt
	@if [ -d $(GRADE_SRC) ] && diff -r -q $(GRADE_SRC) $(GRADE_SRC).new > /dev/null; then rm -rf $(GRADE_SRC).new; \
	  else rm -rf $(GRADE_SRC) && mv $(GRADE_SRC).new $(GRADE_SRC); fi

# BENCH OF THE GRADE IN VERILATOR
# grade-bench builds the grade's bench and runs the runs of designs/rglru_top_900.json from the
# project's root with their plusargs and the design's clk period, as sign-off does, each with
# its time. The build is skipped when the sources and the command are those of the last one.
GRADE_THREADS ?= 4
GRADE_BENCH_OBJ ?= $(GRADE_BUILD)/bench_obj
GRADE_DESIGN := designs/rglru_top_900.json
GRADE_VERILATOR := verilator --binary --timing -j $(GRADE_THREADS) -Wno-fatal --top-module rglru_tb -f tb/bench.f

.PHONY: grade-bench
grade-bench: grade-sources
	@mkdir -p $(GRADE_BENCH_OBJ)
	@stamp=$$( { verilator --version; echo "$(GRADE_VERILATOR)"; cd $(GRADE_SRC) && cat $$(cat tb/bench.f); } \
	  | sha256sum | cut -d ' ' -f 1 ); \
	if [ -x $(GRADE_BENCH_OBJ)/Vrglru_tb ] && [ "$$(cat $(GRADE_BENCH_OBJ)/inputs.sha256 2>/dev/null)" = "$$stamp" ]; then \
	  echo "grade bench up to date"; \
	else \
	  rm -f $(GRADE_BENCH_OBJ)/inputs.sha256; \
	  ( cd $(GRADE_SRC) && $(GRADE_VERILATOR) --Mdir $(abspath $(GRADE_BENCH_OBJ)) ) > $(GRADE_BENCH_OBJ)/build.log 2>&1 \
	    || { tail -20 $(GRADE_BENCH_OBJ)/build.log; exit 1; }; \
	  echo "$$stamp" > $(GRADE_BENCH_OBJ)/inputs.sha256; \
	fi
	@python3 -c 'import json; print("\n".join(json.load(open("$(GRADE_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(GRADE_BENCH_OBJ)/plusargs.txt
	@period=$$(python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])'); \
	echo "clk at $$period ns"; \
	set -f; status=0; total=0; index=0; while IFS= read -r args; do \
	  index=$$((index + 1)); start=$$(date +%s%N); \
	  $(GRADE_BENCH_OBJ)/Vrglru_tb $$args +period_ns=$$period > $(GRADE_BENCH_OBJ)/run_$$index.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  verdict=$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $(GRADE_BENCH_OBJ)/run_$$index.log | cut -c1-200); \
	  echo "$${args%% *}: $${verdict:-no verdict}, $$ms ms"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(GRADE_BENCH_OBJ)/plusargs.txt; echo "all runs: $$total ms"; exit $$status

# PORT TRACES OF THE GRADE AGAINST RELEASE 1.4
# Release 1.4's twelve bench runs (its patched bench, the plusargs of designs/rglru_top_eco.json)
# run on release 1.4's RTL and on the grade's at the same clk period, traced at every pin and
# compared value by value. Only tdo may differ, from the first IDCODE read on, and the pins are
# compared up to the end of the shorter run, since release 1.4's bench stops on the grade's
# IDCODE.
PORT_900_OUT ?= $(GRADE_BUILD)/port_trace
PORT_900_RTL ?= $(GRADE_SRC)/rtl
PORT_900_REF_BUILD ?=
PORT_900_JOBS ?= 4
PORT_900_RUNS ?=
PORT_900_COMPARE = python3 scripts/port_trace/grade_compare.py run --checkout . --ref-src $(ECO_SRC) \
  --design $(ECO_DESIGN) --jobs $(PORT_900_JOBS) $(if $(PORT_900_RUNS),--runs $(PORT_900_RUNS))

.PHONY: port-compare-900 port-compare-900-full port-compare-900-fault
port-compare-900: eco-sources grade-sources
	$(PORT_900_COMPARE) --grade-rtl $(PORT_900_RTL) --out $(PORT_900_OUT) \
	  $(if $(PORT_900_REF_BUILD),--ref-build $(PORT_900_REF_BUILD))

# The grade's own bench on the grade's side, still at 1.25 ns, where grade900/bench.patch
# changes nothing but the IDCODE. Both benches then run every run to its end, so the pins are
# compared over whole runs and tdo differs only in the IDCODE reads.
PORT_900_FULL_OUT ?= $(GRADE_BUILD)/port_trace_full

port-compare-900-full: eco-sources grade-sources
	$(PORT_900_COMPARE) --grade-rtl $(PORT_900_RTL) --grade-src $(GRADE_SRC) --out $(PORT_900_FULL_OUT) \
	  --ref-build $(PORT_900_OUT)/release_1_4

# The same on a copy of the grade's RTL whose results come one cycle late
# (tests/faults/grade_late_results.patch), sharing release 1.4's build of port-compare-900. It
# passes only when the comparison fails at a pin other than tdo.
PORT_900_FAULT := tests/faults/grade_late_results.patch
PORT_900_FAULT_OUT := $(GRADE_BUILD)/port_fault

port-compare-900-fault: eco-sources grade-sources
	@rm -rf $(PORT_900_FAULT_OUT)/rtl $(PORT_900_FAULT_OUT)/summary.txt
	@mkdir -p $(PORT_900_FAULT_OUT)
	@cp -r $(GRADE_SRC)/rtl $(PORT_900_FAULT_OUT)/rtl
	@patch -s -p1 -d $(PORT_900_FAULT_OUT) < $(PORT_900_FAULT)
	@$(PORT_900_COMPARE) --grade-rtl $(PORT_900_FAULT_OUT)/rtl --out $(PORT_900_FAULT_OUT) \
	  --ref-build $(PORT_900_OUT)/release_1_4 > $(PORT_900_FAULT_OUT)/compare.log 2>&1; \
	cat $(PORT_900_FAULT_OUT)/compare.log; \
	if tail -1 $(PORT_900_FAULT_OUT)/compare.log | grep -qx "PORT COMPARE FAIL" \
	  && grep -q ": differs from clk cycle" $(PORT_900_FAULT_OUT)/summary.txt; then \
	  echo "FAULT CAUGHT: $(PORT_900_FAULT)"; \
	else echo "FAULT MISSED: $(PORT_900_FAULT)"; exit 1; fi
