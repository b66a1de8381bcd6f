# Cootehill-RGLRU

Cootehill-RGLRU is the real-gated linear recurrence unit and attention-window ring of an
inference accelerator, built for ASAP7 at 800 MHz. Eight state lanes keep an FP32 state for
each of 256 channels of four resident sequences and apply the RG-LRU update to BF16
operands from the projection engine. A ring of eight SRAMs keeps the FP8 keys and values of
the last 256 tokens for local attention and streams them 256 bits a cycle. The top level
`rglru_top` holds the scheduler, the ring, an AHB-Lite register port, a memory BIST
controller and an IEEE 1149.1 TAP, and places four identical hardened partitions
`rglru_part` of two lanes each. There are 20 SRAMs in all.

![Routed top level](doc/layout.png)

The picture is the routed top of release 1.2 without its supply nets (`make
doc/layout.png`): the ring's four macro pairs along the north edge with the signal routing
of the band around them, and the four partitions as abstracts in a row along the south
edge. doc/floorplan.rst shows both levels' placed cells.

**Release 1.2 is the signed-off release.** It makes the status bits write-one-to-clear,
moves the IDCODE to 0x2A1F_1001 and fixes what the core takes when the fabric reset cuts a
decay write short (doc/spec.rst, section Release 1.2). It is a functional ECO on release
1.1's routed top: release 1.1's RTL, testbench and flow scripts are as released, the RTL
and bench changes are patches in `eco/` applied to a copy, and the patch is drawn into
release 1.1's final top with every other cell locked (193 cells added, 94 removed, none
moved). The partitions are release 1.1's. The recording run, `make signoff
SIGNOFF_FLAGS=--record THREADS=6` in the working checkout with the files of `44566ea`, gave SIGNOFF PASS
for `rglru_part`, release 1.1's `rglru_top` and the ECO's `rglru_top_eco`, and every
project check on the ECO's layout passed (runs/eco_1_2.rst). The release run, `make signoff
SIGNOFF_FLAGS=--release THREADS=6` on a clean checkout of `4fe4b28` (run `release-5`, 101
minutes), gave SIGNOFF PASS for all three with the project's four faults caught and the
record within 2%, and every project check passed. Its DEF and GDS of the partition and of
release 1.1's top are byte for byte those of release 1.1's release run, and the ECO's those
of the recording run.

Known issue of releases 1.0 and 1.1, fixed in 1.2: with `test_mode` high, an `hresetn`
asserted one `hclk` after a DECAY_DATA request rises lets the core store a word of zeros
at partition 0, channel 0 instead of the master's word. The strengthened reset sweep of
the bench shows it on release 1.1's RTL (`make eco-sweep-1-1`). In functional mode the
fabric reset's three-stage synchronizer gives the core time to take the word first, and
the sweep found no such store there (tb/README.rst).

**Release 1.1** was signed off by `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of `9b9e3b7` (runs/fault_selection.rst). It takes area out of release 1.0 at equal
function and places 140,069 instances. It rebuilds from `9b9e3b7`, or from `c6ec6f2`, the
last commit before release 1.2, with `make signoff`; at this checkout its top is still
built and signed off as `rglru_top`, as the ECO's start.

**Release 1.0** was signed off by the same command on a clean checkout of `1e70b69`
(runs/release.rst). It rebuilds the same way from `1e70b69` or from its last commit
`6cfddb5`.

## Targets and measured results

Release 1.2, on the ECO's layout of the top with release 1.1's partitions. Every figure
names its run (runs/README.rst): `rel-1.2-record` is the recording run above, and the
release run `release-5` gave the same figures on the same layouts. `port-compare-eco` is
`make port-compare-eco` against release 1.1. Sign-off figures are the `signoff` command's.
The macros have typical-only timing views, so paths and power through them are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz, SS 0.63 V 100 C | every mode, both corners | partition setup +51.2 ps, hold +5.3 ps; top setup +138.4 ps, hold +6.0 ps | rel-1.2-record: sign-off `slack` |
| Flat timing across the levels | every mode, both corners | setup +41.9 ps (SS), hold +5.5 ps (FF), no violation | rel-1.2-record: `make flat-timing` |
| Throughput, 2,048-channel prefill | 256 cycles a token | 256 | rel-1.2-record: bench `workload` |
| Window stream | 8 cycles a token | 8 | rel-1.2-record: bench `workload` |
| Instances | about 119,000 (the requirements' estimate) | 140,168 (4 x 30,046 + 19,984) | rel-1.2-record: sign-off `placement` |
| Partition cells (synthesis) | at most 52,000 | 28,508 | rel-1.2-record: sign-off `size` |
| Top cells (synthesis) | at most 30,000 | 15,235 | rel-1.2-record: sign-off `size` |
| ECO: cells moved, cells added | 0; at most 266 (derived before layout) | 0; 193 (94 removed) | rel-1.2-record: sign-off `goals`, `frozen` |
| Partition utilization | 56% | 56.1% routed | rel-1.2-record: `make design-figures` |
| Top band utilization | 56% | 56.4% routed | rel-1.2-record: `make design-figures` |
| Partition outline | about 2:1, pins north | 85.32 x 169.56 um (14,466.9 um2, 1.99:1) | rel-1.2-record: sign-off `goals` |
| Top outline | about 1.3:1, channels at most 10 um | 376.92 x 295.92 um (111,538.2 um2, 1.27:1) | rel-1.2-record: sign-off `goals`, `frozen` |
| SLVT share | at most 32% | 15.1% partition, 1.3% top | rel-1.2-record: `make design-figures` |
| Hold buffers | under 10% of cell area in every mode | partition 1.51%, top 2.63% at most | rel-1.2-record: `make design-figures`, `make hold-classes` |
| Scan chains | 24, within 2% | 24, 985 to 1,000 flops (1.52%) | rel-1.2-record: `make chain-balance` |
| Shift simulation | every chain | 24 of 24 pass, partition and flat top | rel-1.2-record: `make scan-sim` |
| Static IR drop | 0.4% partition, 2.0% top, 3% summed at 1.25 x peak | partition 0.165% VDD, 0.158% VSS; top 1.625% VDD, 1.735% VSS; summed 2.24% VDD, 2.37% VSS | rel-1.2-record: sign-off `ir`, `make ir-sum` |
| Power on the workload | (no limit) | 27.34 mW partition, 188.51 mW top | rel-1.2-record: sign-off `power` |
| BIST through the TAP on the final netlist | 20 macros pass | 20 of 20 pass on the routed netlists | rel-1.2-record: `make bist-sim` |
| Coverage | 90% lines and branches | partition 97.8% and 97.3%; top 98.5% and 95.8% | rel-1.2-record: sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | partition 28 of 30 and 20 of 20; top 30 of 30 and 18 of 20 | rel-1.2-record: sign-off `mutants` |
| Results at the ports | equal to release 1.1 but for STATUS writes and IDCODE reads | 8 of 12 runs equal; 4 differ on `tdo` from their first IDCODE read; no run writes STATUS | port-compare-eco |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`, with release 1.2's changes and release 1.1's size),
  interface (`doc/interface.rst`, with the write-one-to-clear STATUS and the outcome where
  requests meet), arithmetic and error bounds (`doc/arithmetic.rst`), floorplan
  (`doc/floorplan.rst`), test floor description (`doc/test.rst`), integration notes
  (`doc/integration.rst`), hand-off notes (`doc/handoff.rst`), the review table
  (`doc/design_review.rst`, with rows E1 to E5 of the ECO) and the release notes
  (`doc/release.rst`).
- Full RTL at `LANES` = 2 as released in 1.1, and release 1.2's RTL as `eco/rtl.patch`.
- The reference model and the top-level testbench of 12 runs, one of them with faulty
  macros, as released; release 1.2's bench as `eco/bench_sweep.patch` (the stronger reset
  sweep, which also runs on release 1.1) and `eco/bench.patch` (the clearing cases, the
  clear sweep and the new IDCODE), with the release's BIST procedure (tb/README.rst).
- Per-mode constraints of both levels (func, bist, shift, capture).
- Both levels from synthesis through floorplan, power grid, scan, placement, clock tree,
  routing, the top's hold ECO, fill and GDS; the release 1.2 ECO on the routed top (patch
  from the two netlists, placement of the new cells only, leaf clocks, scan, repair of the
  new cells, incremental route, fill and GDS) with its own sign-off configuration
  (`signoff/rglru_top_eco.toml`, a frozen table and goals on moved and added cells).
- The project's own checks on the ECO's layout, all run by `make signoff`: scan shift,
  capture, chain balance, four-state reset, BIST through the TAP with its fault run, flat
  timing, the design figures, hold buffers by class, the drop summed over the levels and
  the hand-off views; the size breakdown of release 1.1; `make port-compare-eco` against
  release 1.1.
- `make handoff`: GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF, stand-alone SDC for
  each mode, the chain description and the pin list of both levels from the ECO's top
  (doc/handoff.rst), and the tester's BIST procedure.

Open (`signoff/pending`):

- `size_tap_ctrl`: release 1.1's `tap_ctrl` synthesizes to 199 cells at high effort against
  192 in release 1.0, so one unit has more cells than in release 1.0 (its area fell from
  27.9 to 27.7 um2). High effort maps the data register's capture and shift select as
  AND-OR gates on the flops' true outputs, which needs more inverters
  (runs/fault_selection.rst, section tap_ctrl). The size breakdown reads release 1.1's top.

Known weaknesses, not limits (doc/release.rst, tb/README.rst):

- The same-cycle rule (an event in the cycle of its clear leaves the bit set) is given by
  the logic and proved equal to the RTL, but cannot be seen at the pins, so the bench does
  not fail when the clear wins instead.
- Sign-off's mutant draw placed no mutant in the ECO's new logic. Hand-made variants of the
  patched RTL stand in for it (tb/README.rst).
- The port comparison judges each differing run up to its first difference. The released
  bench stops at its IDCODE check on the patched RTL, so the rest of four runs is not
  compared there, and no released run writes STATUS.
- Two partition and two top mutants survive (tb/README.rst). Partition 19 is a weakness
  of the bench: a low bit of a state word that the BF16 results do not show.
- Hold margins at FF are small: +5.3 ps inside the partition (sign-off), +5.5 ps in flat
  timing.
- One set of RC rules serves the slow and the fast corner, and the macros have
  typical-only views.
- The hand-off SDC files are exact for setup at SS and hold at FF only, and the timing
  models carry no clock-crossing bounds or power (doc/handoff.rst).
- Not run: any check at the chip's level (eight copies, the chip's bumps and tree), a
  dynamic drop analysis, electromigration, and timing in the scan and BIST simulations.

## Using it

The tools the project needs are the installed EDA tools listed in `tools/README.rst`, the
open tools they call (Yosys, OpenROAD, KLayout, Verilator, ImageMagick for the pictures) and
the sign-off command `signoff`. Everything that names a specific synthesis, layout,
simulation or equivalence tool lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` installs packages and calls it) |
| `make signoff` | every level to GDS, the ECO, the hand-off views, the sign-off command on the partition, release 1.1's top and the ECO, and every project check; `SIGNOFF_FLAGS=--release` for the release bars |
| `make synth` | both levels' netlists in `build/LEVEL/synth/` |
| `make place-part`, `make place-top` | floorplan to placed, scan-stitched database of each level |
| `make route-part gds-part`, `make route-top gds-top` | clock tree, routing, hold ECO (top), fill and GDS of each level |
| `make synth-eco eco-patch eco-top gds-eco` | release 1.2: the patched RTL's netlist, the patch, the ECO on release 1.1's routed top, its GDS |
| `make eco-sources` | the patched copy of RTL, bench, models and BIST procedure in `build/eco/src` |
| `make eco-bench`, `make eco-sweep-1-1` | the patched bench's runs; the reset sweep on release 1.1's RTL |
| `make port-compare-eco` | release 1.1's bench runs on release 1.1's and the patched RTL, compared at every pin |
| `make abstract-part` | the partition's LEF and one Liberty view per corner |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (doc/handoff.rst) |
| `make equiv` | equivalence of the partition's placed netlist against its RTL |
| `make bench` | the testbench's runs in Verilator |
| `make scan-sim capture-sim chain-balance reset-sim` | the project's own scan and reset checks |
| `make bist-sim bist-sim-fault` | BIST through the TAP on the routed netlists, and its fault run |
| `make flat-timing design-figures hold-classes` | flat timing across the levels; utilization, SLVT share, hold buffers per mode, port-register clocks; hold buffers by class |
| `make ir-sum` | BIST logic power and the drop summed over the levels at 1.25 times the higher peak |
| `make port-compare` | every bench run traced at the pins on this checkout and on release 1.0 (`PORT_REFERENCE`), digests compared |
| `make size-breakdown` | cells by unit and the instances that layout adds, against doc/spec.rst |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets of the placed levels |
| `make ir-early` | early static drop of the top's grid |

`build/` is a link to a folder outside the checkout, made by hand, so a clean checkout
builds from nothing. The whole flow to GDS, the ECO included, takes a few minutes. A whole
`make signoff` took 93 minutes in the recording run on six threads: about 22 for the
partition, 30 for release 1.1's top, 30 for the ECO's, and the project's checks the rest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, table generator, error-bound check, macro models |
| `tb/` | top-level testbench and unit benches |
| `tests/` | the tester's BIST procedure and other inputs the project writes, and the sign-off faults |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, hold ECO and hand-off scripts |
| `scripts/` | CI steps, floorplan check, scan, reset and BIST simulations, flat timing, design figures, hold classes, drop sum, size breakdown, pin map, bump feed points |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification and engineering notes |
| `runs/` | run table and records |
| `eco/` | release 1.2's RTL and bench patches and their make rules |
| `tools/` | make includes and scripts of the team's EDA tools |
