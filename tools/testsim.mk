# SCAN AND RESET SIMULATION
# The runner fills in $files, $top and $plusargs. Poppy runs the netlists in four states
# from X, with the cell models written from Liberty and no timing.
TESTSIM_THREADS ?= 2
TESTSIM_SIMULATOR = poppy sim --threads $(TESTSIM_THREADS) --build-threads $(TESTSIM_THREADS) \
  --timescale 1ns/1ps -nospecify --seed 1 -f $$files --top $$top $$plusargs
# The RTL run reads release 1.6's patched copy, which TESTSIM_SOURCES makes.
TESTSIM_RTL ?= $(REPAIR_SRC)/rtl
TESTSIM_SOURCES ?= repair-sources
TESTSIM_RUN = env SIMULATOR='$(TESTSIM_SIMULATOR)' TESTSIM_DIR=$(TESTSIM_DIR) RTL_DIR=$(TESTSIM_RTL) \
  PART_CHAINS=$(SCAN_PART_CHAINS) TOP_CHAINS=$(SCAN_TOP_CHAINS) \
  PART_PLACED=$(SCAN_PART_NETLIST) TOP_PLACED=$(SCAN_TOP_NETLIST) sh scripts/scan_sim/run.sh

.PHONY: scan-sim capture-sim reset-sim
scan-sim:
	@status=0; \
	$(TESTSIM_RUN) shift part || status=1; \
	$(TESTSIM_RUN) shift top || status=1; \
	exit $$status

capture-sim:
	@status=0; \
	$(TESTSIM_RUN) capture part || status=1; \
	$(TESTSIM_RUN) capture top || status=1; \
	exit $$status

reset-sim: $(TESTSIM_SOURCES)
	@status=0; \
	$(TESTSIM_RUN) reset rtl || status=1; \
	$(TESTSIM_RUN) reset netlist || status=1; \
	exit $$status

# MEMORY BIST THROUGH THE TAP
# Both runs follow the tester's procedure file. bist-sim-fault gives two macros a stuck read
# bit through their models and passes when BIST reports exactly them.
BIST_PART_NETLIST ?= $(BUILD)/rglru_part/final/rglru_part.v
BIST_TOP_NETLIST ?= $(TOP_FINAL)/rglru_top.v
BIST_PROCEDURE ?= $(abspath $(REPAIR_SRC))/tests/cases/bist/procedure.txt
BIST_VCD ?= 1
BIST_RUN = env SIMULATOR='$(TESTSIM_SIMULATOR)' TESTSIM_DIR=$(TESTSIM_DIR) VCD=$(BIST_VCD) \
  BIST_PROCEDURE=$(BIST_PROCEDURE) PART_NETLIST=$(BIST_PART_NETLIST) TOP_NETLIST=$(BIST_TOP_NETLIST) \
  sh scripts/bist_sim/run.sh

.PHONY: bist-sim bist-sim-fault
bist-sim: $(TESTSIM_SOURCES)
	@$(BIST_RUN) pass

bist-sim-fault: $(TESTSIM_SOURCES)
	@$(BIST_RUN) fault
