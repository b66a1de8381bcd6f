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
