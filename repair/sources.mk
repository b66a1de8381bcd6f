# RELEASE 1.6 SOURCES
# The reset and TAP repairs are patches on release 1.4's patched copy, for both grades:
# rtl.patch and bench.patch, then the IDCODE of the grade. The 800 MHz grade's copy is
# made here, the 900 MHz grade's in grade900/sources.mk.
REPAIR_DIR := $(BUILD)/repair
REPAIR_SRC := $(REPAIR_DIR)/src
REPAIR_COMMON := repair/rtl.patch $(wildcard repair/bench.patch)
REPAIR_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch) $(REPAIR_COMMON) repair/idcode.patch
REPAIR_PROCEDURE := repair/bist_procedure.txt

# $(1) folder, $(2) patches in order, $(3) BIST procedure
define patched_copy
rm -rf $(1).new
mkdir -p $(1).new
tar -cf - $(ECO_COPIED) | tar -xf - -C $(1).new
for patch in $(2); do patch -s -p1 --fuzz=0 -d $(1).new < $$patch || exit 1; done
cp $(3) $(1).new/tests/cases/bist/procedure.txt
if [ -d $(1) ] && diff -r -q $(1) $(1).new > /dev/null; then rm -rf $(1).new; else rm -rf $(1) && mv $(1).new $(1); fi
endef

.PHONY: repair-sources repair-bench

repair-sources:
	@$(call patched_copy,$(REPAIR_SRC),$(REPAIR_PATCHES),$(REPAIR_PROCEDURE))

# BENCH IN VERILATOR
# repair-bench builds the 800 MHz grade's copy and runs the runs of designs/rglru_top.json
# from the project's root with their plusargs, as sign-off does, each with its time. The
# build is skipped when the sources and the command are those of the last one.
REPAIR_THREADS ?= 4
REPAIR_BENCH_OBJ ?= $(REPAIR_DIR)/bench_obj
REPAIR_DESIGN := designs/rglru_top.json
REPAIR_VERILATOR := verilator --binary --timing -j $(REPAIR_THREADS) -Wno-fatal --top-module rglru_tb -f tb/bench.f

repair-bench: repair-sources
	@mkdir -p $(REPAIR_BENCH_OBJ)
	@stamp=$$( { verilator --version; echo "$(REPAIR_VERILATOR)"; cd $(REPAIR_SRC) && cat $$(cat tb/bench.f); } \
	  | sha256sum | cut -d ' ' -f 1 ); \
	if [ -x $(REPAIR_BENCH_OBJ)/Vrglru_tb ] && [ "$$(cat $(REPAIR_BENCH_OBJ)/inputs.sha256 2>/dev/null)" = "$$stamp" ]; then \
	  echo "bench up to date"; \
	else \
	  rm -f $(REPAIR_BENCH_OBJ)/inputs.sha256; \
	  ( cd $(REPAIR_SRC) && $(REPAIR_VERILATOR) --Mdir $(abspath $(REPAIR_BENCH_OBJ)) ) > $(REPAIR_BENCH_OBJ)/build.log 2>&1 \
	    || { tail -20 $(REPAIR_BENCH_OBJ)/build.log; exit 1; }; \
	  echo "$$stamp" > $(REPAIR_BENCH_OBJ)/inputs.sha256; \
	fi
	@python3 -c 'import json; print("\n".join(json.load(open("$(REPAIR_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(REPAIR_BENCH_OBJ)/plusargs.txt
	@set -f; status=0; total=0; index=0; while IFS= read -r args; do \
	  index=$$((index + 1)); start=$$(date +%s%N); \
	  $(REPAIR_BENCH_OBJ)/Vrglru_tb $$args +period_ns=1.25 > $(REPAIR_BENCH_OBJ)/run_$$index.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  verdict=$$(grep -m 1 -E "^BENCH (PASS|FAIL)" $(REPAIR_BENCH_OBJ)/run_$$index.log | cut -c1-200); \
	  echo "$${args%% *}: $${verdict:-no verdict}, $$ms ms"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < $(REPAIR_BENCH_OBJ)/plusargs.txt; echo "all runs: $$total ms"; exit $$status
