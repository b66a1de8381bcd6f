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

**Release 1.0: signed off at both levels.** `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of commit `1e70b69` rebuilt both levels to GDS, built the hand-off views,
gave SIGNOFF PASS at the release bars for `rglru_part` (30 checks) and `rglru_top` (31
checks, with the planted faults and the record), and passed every project check, in 94
minutes on six threads (runs/release.rst). Nothing is open in `signoff/pending`. The RTL is
frozen at commit `ee09732`. Later commits change only documents and run records.

## Targets and measured results

Figures come from the release run named above, which rebuilt byte for byte the layouts of
the partition's sign-off on the frozen RTL and of top run 8 (commit `40628a8`, the last
change to the layout scripts). Records are in `runs/`. Sign-off figures are the `signoff` command's. The
macros have typical-only timing views, so paths and power through them are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz, SS 0.63 V 100 C | every mode, both corners | partition setup +54.9 ps, hold +5.9 ps; top setup +106.6 ps, hold +8.4 ps; slack 72 of 72 and 84 of 84 items | partition and top sign-off (runs/part_signoff.rst, runs/top_signoff.rst) |
| Flat timing across the levels | every mode, both corners | setup +45.3 ps (SS), hold +6.1 ps (FF), no violation | `make flat-timing` (runs/project_checks.rst) |
| Throughput, 2,048-channel prefill | 256 cycles a token | 256 | bench `workload` |
| Window stream | 8 cycles a token | 8 | bench `workload` |
| Instances | about 119,000 (the requirements' estimate) | 166,182 (4 x 34,904 + 26,566), the corrected planned size; breakdown by unit in doc/spec.rst, section Size | partition and top sign-off `placement`, `make size-breakdown` |
| Partition cells (synthesis) | at most 52,000 | 32,064 | partition sign-off `size` |
| Top cells (synthesis) | at most 30,000 | 19,401 | top sign-off `size` |
| Partition utilization | 56% | 55.4% placed, 56.8% routed | placement, `make design-figures` |
| Top band utilization | 56% | 56.4% placed, 56.8% routed | placement, `make design-figures` |
| Partition outline | about 2:1, pins north, die at most 15,100 um2 | 87.48 x 171.72 um (15,022 um2, 1.96:1), every signal pin north | partition sign-off `goals`, `make check-floorplan` |
| Top outline | about 1.3:1, channels at most 10 um, die at most 114,100 um2 | 382.32 x 297.0 um (113,549 um2, 1.29:1), channels under 10 um | top sign-off `goals`, `make check-floorplan-top` |
| SLVT share | at most 32% | 11.3% partition, 2.8% top (routed) | `make design-figures` |
| Hold buffers | under 10% of cell area in every mode | partition 3.30% in every mode; top 3.30% (func, bist), 3.38% (shift, capture) | `make design-figures`, `make hold-classes` |
| Scan chains | 24, within 2% | 24, 1,032 to 1,037 flops (0.48%) | `make chain-balance` |
| Shift simulation | every chain | 24 of 24 pass, partition and flat top (routed netlists) | `make scan-sim` |
| Static IR drop | 0.4% partition, 2.0% top, 3% summed at 1.25 x peak | partition 0.16% VDD, 0.23% VSS; top 1.43% VDD, 1.58% VSS; summed at 1.25 x peak 1.98% VDD, 2.26% VSS | sign-off `ir`, `make ir-sum` |
| BIST through the TAP on the final netlist | 20 macros pass | 20 of 20 pass on the routed netlists of the whole unit | `make bist-sim` |
| Coverage | 90% lines and branches | partition 98.0% and 97.2%; top 98.6% and 95.6% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 100%; top 100% and 95.0%, one survivor at each level | sign-off `mutants` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`, with the corrected planned size), interface
  (`doc/interface.rst`), arithmetic and error bounds (`doc/arithmetic.rst`), floorplan
  (`doc/floorplan.rst`), test floor description (`doc/test.rst`), integration notes
  (`doc/integration.rst`), hand-off notes (`doc/handoff.rst`), the review table
  (`doc/design_review.rst`) and the release notes (`doc/release.rst`).
- Full RTL at `LANES` = 2, the reference model, and the top-level testbench of 13 runs, one
  of them with faulty macros. The RTL is frozen at commit `ee09732`; a later change to it is
  an ECO, made as a patch and a script on the frozen database.
- Per-mode constraints of both levels (func, bist, shift, capture).
- Both levels from synthesis through floorplan, power grid, scan, placement, clock tree,
  routing, the top's hold ECO, fill and GDS, with SIGNOFF PASS at both levels at the
  release bars.
- The project's own checks, all run by `make signoff`: scan shift, capture, chain balance,
  four-state reset, BIST through the TAP with its fault run, flat timing, the design
  figures, hold buffers by class, the drop summed over the levels, the size breakdown and
  the hand-off views. The bad inputs of the scan, reset and BIST checks are sign-off faults.
- `make handoff`: GDS, LEF, Liberty for SS, TT and FF, netlists, SPEF, stand-alone SDC for
  each mode, the chain description and the pin list of both levels (doc/handoff.rst), and
  the tester's BIST procedure (`tests/cases/bist/procedure.txt`).

Open: nothing is listed in `signoff/pending`.

Known weaknesses, not limits (doc/release.rst):

- One partition mutant and one top mutant survive; neither can be seen at the pins
  (tb/README.rst).
- Hold margins at FF are small: +5.9 ps inside the partition (sign-off), +6.1 ps in flat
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
