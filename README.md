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

The picture is the routed top without its supply nets (`make doc/layout.png`): the ring's
four macro pairs along the north edge with the signal routing of the band around them, and
the four partitions as abstracts in a row along the south edge. doc/floorplan.rst shows
both levels' placed cells.

**Release 1.1 is the signed-off release.** `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit `9b9e3b7` gave SIGNOFF PASS at both levels and passed every
project check (runs/fault_selection.rst). Release 1.1 takes area out of release 1.0 at equal
function: its RTL was reopened with the specification's Size section as the reason and is
frozen again at `5f33516`. It places 140,069 instances against release 1.0's 166,182
(15.7% fewer), with the same results at every port, bit for bit and cycle for cycle
(`make port-compare`), and meets every limit at both levels. Its layouts are those of the
recording run of `2c37786`, rebuilt byte for byte. Its first release run, on `ebe09f8`,
failed on the partition's gate simulation of the `macro_fault` run: the bench and the macro
models named a faulty macro by a piece of its RTL instance path, which the flattened
netlists of sign-off's gate simulation write differently (`u_g_lane[0]` for `g_lane[0]`).
An entry now names instance levels, each of which may also end a flattened level, so it
selects the same macro in every view. Records: runs/area_recovery.rst,
runs/release_1_1.rst and runs/fault_selection.rst.

**Release 1.0** was signed off by the same command on a clean checkout of `1e70b69`
(runs/release.rst). It rebuilds the same way from `1e70b69` or from its last commit
`6cfddb5`.

## Targets and measured results

Release 1.1. Every figure names its run (runs/README.rst). `release-4` is the release run,
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `9b9e3b7`
(runs/fault_selection.rst); its layouts are byte for byte those of the recording run
`rel-1.1-record` on `2c37786`, and its figures equal that run's. `port-compare-2` is
`make port-compare` on `9b9e3b7`. Release 1.0's figures are in doc/release.rst. Sign-off
figures are the `signoff` command's. The macros have typical-only timing views, so paths
and power through them are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz, SS 0.63 V 100 C | every mode, both corners | partition setup +51.2 ps, hold +5.3 ps; top setup +138.4 ps, hold +6.0 ps | release-4: sign-off `slack` |
| Flat timing across the levels | every mode, both corners | setup +41.9 ps (SS), hold +5.5 ps (FF), no violation | release-4: `make flat-timing` |
| Throughput, 2,048-channel prefill | 256 cycles a token | 256 | release-4: bench `workload` |
| Window stream | 8 cycles a token | 8 | release-4: bench `workload` |
| Instances | about 119,000 (the requirements' estimate); release 1.1 at most 149,500 | 140,069 (4 x 30,046 + 19,885); breakdown by unit in doc/spec.rst, section Size | release-4: sign-off `placement`, `make size-breakdown` |
| Partition cells (synthesis) | at most 52,000 | 28,508 | release-4: sign-off `size` |
| Top cells (synthesis) | at most 30,000 | 15,193 | release-4: sign-off `size` |
| Partition utilization | 56% | 56.1% routed | release-4: `make design-figures` |
| Top band utilization | 56% | 56.4% routed | release-4: `make design-figures` |
| Partition outline | about 2:1, pins north, die at most 15,100 um2 | 85.32 x 169.56 um (14,466.9 um2, 1.99:1) | release-4: sign-off `goals`; CI: `make check-floorplan` |
| Top outline | about 1.3:1, channels at most 10 um, die at most 114,100 um2 | 376.92 x 295.92 um (111,538.2 um2, 1.27:1) | release-4: sign-off `goals`; CI: `make check-floorplan-top` |
| SLVT share | at most 32% | 15.1% partition, 1.3% top | release-4: `make design-figures` |
| Hold buffers | under 10% of cell area in every mode | partition 1.51%, top 2.65% at most | release-4: `make design-figures`, `make hold-classes` |
| Scan chains | 24, within 2% | 24, 985 to 990 flops (0.51%) | release-4: `make chain-balance` |
| Shift simulation | every chain | 24 of 24 pass, partition and flat top | release-4: `make scan-sim` |
| Static IR drop | 0.4% partition, 2.0% top, 3% summed at 1.25 x peak | partition 0.165% VDD, 0.158% VSS; top 1.625% VDD, 1.735% VSS; summed 2.24% VDD, 2.37% VSS | release-4: sign-off `ir`, `make ir-sum` |
| Power on the workload | release 1.1: at most release 1.0's 27.5 and 189.4 mW | 27.34 mW partition, 188.50 mW top | release-4: sign-off `power` |
| BIST through the TAP on the final netlist | 20 macros pass | 20 of 20 pass on the routed netlists | release-4: `make bist-sim` |
| Coverage | 90% lines and branches | partition 97.8% and 97.3%; top 98.5% and 95.9% | release-4: sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | partition 28 of 30 and 20 of 20; top 30 of 30 and 18 of 20 | release-4: sign-off `mutants` |
| Results at the ports | equal to release 1.0 | 12 of 12 bench runs equal at every port | port-compare-2: `make port-compare` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`, with the size of release 1.1 and the plan of its area
  changes), interface (`doc/interface.rst`), arithmetic and error bounds
  (`doc/arithmetic.rst`), floorplan (`doc/floorplan.rst`), test floor description
  (`doc/test.rst`), integration notes (`doc/integration.rst`), hand-off notes
  (`doc/handoff.rst`), the review table (`doc/design_review.rst`, with the reading of the
  area changes) and the release notes (`doc/release.rst`).
- Full RTL at `LANES` = 2, the reference model, and the top-level testbench of 13 runs, one
  of them with faulty macros. The testbench's runs, the reference model, the tables and the
  BIST procedure are those of release 1.0. For release 1.1 the bench package and the macro
  models select a faulty macro by a rule that holds in the RTL and in the flattened
  netlists of sign-off's gate simulation (tb/README.rst, "Faulty macros").
- Per-mode constraints of both levels (func, bist, shift, capture).
- Both levels from synthesis through floorplan, power grid, scan, placement, clock tree,
  routing, the top's hold ECO, fill and GDS.
- The project's own checks, all run by `make signoff`: scan shift, capture, chain balance,
  four-state reset, BIST through the TAP with its fault run, flat timing, the design
  figures, hold buffers by class, the drop summed over the levels, the size breakdown and
  the hand-off views; and `make port-compare` against release 1.0.
- `make handoff`: GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF, stand-alone SDC for
  each mode, the chain description and the pin list of both levels (doc/handoff.rst), and
  the tester's BIST procedure (`tests/cases/bist/procedure.txt`).

Open (`signoff/pending`):

- `size_tap_ctrl`: `tap_ctrl`, whose RTL did not change, synthesizes to 199 cells at high
  effort against 192 in release 1.0, so one unit has more cells than in release 1.0 (its
  area fell from 27.9 to 27.7 um2). High effort maps the data register's capture and shift
  select as AND-OR gates on the flops' true outputs, which needs more inverters
  (runs/fault_selection.rst, section tap_ctrl). The top's layout was not rebuilt for it.

Known weaknesses, not limits (doc/release.rst):

- Two partition and two top mutants survive (tb/README.rst). Partition 19 is a weakness
  of the bench, whose runs are release 1.0's: a low bit of a state word that the BF16
  results do not show.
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
| `make signoff` | every level to GDS, the hand-off views, the sign-off command at both levels and every project check; `SIGNOFF_FLAGS=--release` for the release bars |
| `make synth` | both levels' netlists in `build/LEVEL/synth/` |
| `make place-part`, `make place-top` | floorplan to placed, scan-stitched database of each level |
| `make route-part gds-part`, `make route-top gds-top` | clock tree, routing, hold ECO (top), fill and GDS of each level |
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
builds from nothing. The whole flow to GDS takes a few minutes. A whole sign-off run takes
about 30 minutes for the partition and 45 for the top on four to six threads, and the
hand-off and the project's checks about 30 more.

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
| `tools/` | make includes and scripts of the team's EDA tools |
