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

The picture is the routed top of release 1.6 at 800 MHz without its supply nets (`make
doc/layout.png`): the ring's four macro pairs along the north edge with the signal routing
of the band around them, and the four partitions as abstracts in a row along the south
edge. doc/floorplan.rst shows both levels' placed cells.

**Release 1.6 repairs the top's reset and TAP logic in both grades.** Only an Update-DR of
MBIST_CTRL with 1 followed by Run-Test/Idle starts BIST, where a TAP reset by `trst_n` with
`tck` running could start March C- and erase every macro. `hresetn` resets the AHB-Lite port
directly, with no synchronizer, so the first transfer after it is taken, `hreadyout` is high
from its fall, and nothing that the bus drives after the fall reaches the core. The status
copies survive `hresetn`, and the core refuses a decay write that it sees in reset, so an
ERROR answer never goes with a stored word. `hresetn` is timed as an AHB-Lite input with its
hold check. Every data-phase bound, the operand latency and throughput and the window
stream's rate are unchanged, and the IDCODE moves to version 4 (0x4A1F_1001, and 0x4A1F_2001
in the 900 MHz grade). The top of each grade is a new layout in every layer by the released
flow; the partitions are release 1.3's and release 1.5's and rebuild byte for byte. The
change is `repair/rtl.patch`, `repair/bench.patch` and the grades' IDCODE patches on release
1.4's patched copy (repair/sources.mk), and the record is runs/release_1_6.rst.

The 800 MHz top's band grid has its M5 straps on the partition's 2.7 um pitch (`b20b982`).
With the released 5.4 um pitch, the top laid out from the repaired RTL missed the top's
2.0% VSS drop (2.062%) at the end of a ring channel row that met a single VSS strap
(runs/release_1_6.rst, section Top grid). The 900 MHz grade keeps its 5.4 um pitch, and its
top's layout did not change.

**Release 1.6 is signed off at both grades.** The release run `release-9` (`make signoff
SIGNOFF_FLAGS=--release THREADS=6` on a clean checkout of `b037561` with an empty build)
gave SIGNOFF PASS for `rglru_part`, `rglru_top`, `rglru_part_900` and `rglru_top_900`, with
every fault planted and caught, the record within its bounds and every project check
passing on both grades' hand-offs. Its 800 MHz top is byte for byte the layout that run
`rec-1.6-top` recorded, and its partitions and 900 MHz top are those of the earlier runs of
the release. CI (`.ci/run` on a clean clone of `6753214` with an empty HOME, run
`ci-rehearsal-18`) passed 11 of 11 steps in 25 minutes beside the release run. The commits
after `b037561` change documents, pictures and run records only.

![Routed top of the 900 MHz grade](doc/layout_900.png)

The 900 MHz grade's routed top of release 1.6 (`make doc/layout_900.png`) has the 800 MHz
grade's floorplan.

Earlier releases keep their layouts at their own commits. Releases 1.4 (the metal-only
change on release 1.3's top) and 1.5 (the 900 MHz grade of release 1.4's function) build and
sign off from `c4fecea`, with `make signoff`, `signoff/rglru_top_eco.toml`, the metal-only
stage `flow/rglru_top/eco_spares.tcl` and the release 1.4 faults, which stay in the tree
outside the build and CI. Release 1.3 rebuilds and signs off from `0b33cdd`. Releases 1.2
(`4fe4b28`), 1.1 (`9b9e3b7`) and 1.0 (`1e70b69`) rebuild their DEF and GDS from their own
commits, and their verdicts rest on their recorded release runs, because the lock fails an
older checkout (doc/release.rst).

## Targets and measured results

Release 1.6, from its release run `release-9` (runs/release_1_6.rst). Sign-off figures are
the `signoff` command's. The macros have typical-only timing views, so paths and power
through them are estimates. The partitions are byte for byte those of releases 1.3 and 1.5,
and their figures are unchanged.

| Target | Required | 800 MHz grade | 900 MHz grade | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | every mode, both corners | partition setup +47.1 ps, hold +6.0 ps; top setup +50.3 ps, hold +6.9 ps | partition setup +40.5 ps, hold +5.5 ps; top setup +90.4 ps, hold +7.4 ps | sign-off `slack` |
| Static IR drop at 1.25 x peak | partition 0.4% and top 2.0% (800), 0.3% and 2.1% (900) | partition 0.149% VDD, 0.168% VSS; top 1.129% VDD, 1.346% VSS | partition 0.214% VDD, 0.280% VSS; top 1.828% VDD, 1.956% VSS | sign-off `ir` |
| Summed drop | 3% | 1.598% VDD, 1.893% VSS | 2.553% VDD, 2.794% VSS | `make ir-sum`, `make ir-sum-900` |
| Flat timing across the levels | every mode, both corners | setup +41.3 ps (SS), hold +6.0 ps (FF), no violation | setup +33.2 ps (SS), hold +5.6 ps (FF), no violation | `make flat-timing`, `make flat-timing-900` |
| Throughput, window stream | 256 and 8 cycles a token | 256 and 8 | 256 and 8 | bench `workload` |
| DECAY_DATA data phase | the specification's 19 `hclk` without BIST, 20 with it, 11 and 2 refused, 10 for a clear | every bench write within its bound | every bench write within its bound | bench |
| Cells (synthesis) | at most 52,000 partition, 30,000 top | 28,508 and 15,197 | 29,467 and 15,166 | sign-off `size` |
| Power on the workload | (no limit) | 27.22 mW partition, 188.13 mW top | 30.37 mW partition, 210.13 mW top | sign-off `power` |
| Power in the timing views | within 1% of sign-off | 0.00% each partition instance and the top | +0.01% each partition instance, 0.00% top | `make power-round-trip` |
| Scan chains | 24, within 2% | 24, 985 to 990 flops | 24, 985 to 990 flops | `make chain-balance` |
| Shift and capture simulation | every chain | 24 of 24 shift and capture, partition and flat top | 24 of 24 shift and capture, partition and flat top | `make scan-sim capture-sim` |
| Reset | no control output unknown | pass on the RTL and the routed netlists | pass on the RTL and the routed netlists | `make reset-sim` |
| BIST through the TAP on the final netlist | 20 macros pass | 20 of 20 pass, IDCODE 0x4A1F_1001, done 3,231 ns after the start | 20 of 20 pass, IDCODE 0x4A1F_2001 | `make bist-sim` |
| Coverage | 90% lines and branches | partition 97.8% and 97.3%; top 98.7% and 96.0% | partition 97.8% and 97.3%; top 98.7% and 96.0% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 28 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | partition 28 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | sign-off `mutants` |
| Instances, utilization, SLVT, hold buffers | about 119,000; 56%; at most 32%; under 10% | 142,249 instances (4 x 30,376 + 20,745); utilization 56.4% partition, 56.6% band; SLVT 12.0% and 3.8%; hold buffers 1.52% and 2.88% at most | 147,613 instances (4 x 31,624 + 21,117); utilization 57.1% partition, 56.7% band; SLVT 14.2% and 2.3%; hold buffers 1.52% and 2.99% at most; clock cells on data paths 0 | `make design-figures` |

The outlines, pins, layers and channels are release 1.3's at both grades (sign-off `goals`,
`make check-floorplan-top`). Release 1.4's and 1.5's own tables are in doc/release.rst.

## What is closed and what is open

Closed:

- Release 1.6, the reset and TAP repairs in both grades: `repair/rtl.patch` (the BIST start,
  `hresetn` without synchronizer with REQUEST_HOLD and the early release cycle, the status
  copies, the core's refusal in reset, `hreadyout` from the fall), `repair/bench.patch` with
  the runs `tap_start`, `fabric_edges` and `core_refusal`, each seen to fail on the released
  RTL (tb/README.rst), the IDCODE patches and BIST procedures of both grades, `hresetn` as an
  AHB-Lite input, new layouts of both tops, the specification's section Resets and the BIST
  start, the interface, integration and test notes, the review rows T1 to T3
  (`doc/design_review.rst`) and the run record (runs/release_1_6.rst).
- The 800 MHz top's VSS drop: the band's M5 straps on the partition's 2.7 um pitch, a new
  top layout, and the pending row removed (runs/release_1_6.rst, section Top grid).
- The interface and arithmetic notes on the ring port's command order and sweep latency,
  the sign of h on a clear beat, r = 0 with L = -inf, writes to ID and BIST, a valid that
  falls before acceptance, and a beat with `op_first` and `op_last` on k = 0.
- Release 1.5, the 900 MHz grade: the grade's RTL and bench patches (IDCODE 0x3A1F_2001,
  exact clock periods), its BIST procedure, constraints at 1.111 ns, both levels to GDS by
  the released flow with clock inverters barred from timing repair, its sign-off
  configurations and hand-off in `build/900/handoff`, the port comparison against release
  1.4, the count of clock cells on data paths with its fault copy, CI steps for the grade,
  the review rows S1 to S4 (`doc/design_review.rst`) and the run record
  (runs/grade_900.rst).
- Release 1.4's function: the specification (`doc/spec.rst`, section Refused decay writes),
  the interface with the outcome where a write meets a BIST start or end or a reset and the
  data-phase bounds (`doc/interface.rst`), the integration notes, the review rows M1 to M3
  (`doc/design_review.rst`) and the release notes (`doc/release.rst`).
- `eco/`: the RTL patch, the bench patch with the new cases and three faults it catches
  (tb/README.rst), and the BIST procedure's copy with the new IDCODE; `make
  port-compare-eco` (release 1.3's runs equal at every pin but after an IDCODE read).
- The metal-only stage on release 1.3's top, with the logical difference checked before
  and after it, its sign-off configuration (`signoff/rglru_top_eco.toml`) with a frozen
  table that needed no exception, and the project's checks reading the list of spares in
  use (review M1). It runs at `c4fecea`; release 1.6's tops are new layouts.
- Release 1.3's base as before: full RTL at `LANES` = 2, the reference model and the
  top-level testbench of 12 runs, per-mode constraints, both levels from synthesis through
  floorplan, power grid, spare cells, scan, placement, clock tree, routing, the top's hold
  ECO, fill and GDS, and the project's own checks, all run by `make signoff`.
- `make handoff`: GDS, LEF, Liberty with power for SS, TT and FF, netlists, SPEF,
  stand-alone SDC for each mode, the chain description, the pin list and the spare
  inventory (doc/handoff.rst), and the tester's BIST procedures
  (`repair/bist_procedure.txt`, `repair/bist_procedure_900.txt`).

Open (`signoff/pending`):

- `size_tap_ctrl`: `tap_ctrl` synthesizes to 201 cells against 192 in release 1.0. High
  effort maps the data register's capture and shift select as AND-OR gates on the flops'
  true outputs, which needs more inverters, and release 1.2's IDCODE adds two cells. Its
  area (27.8 um2) is below release 1.0's (doc/spec.rst, section Size).

Known weaknesses, not limits (doc/release.rst, tb/README.rst, runs/eco_1_4.rst,
runs/grade_900.rst):

- The bench's `clk` and `hclk` edges never meet, so the worst phases behind the data-phase
  bounds are derived and not simulated, and no case has a write waiting behind operands
  when BIST starts.
- The top's free spare cells take 1.82% of its routed cell area against about 1% in the
  plan. The partition needs 13 clusters, not about 25.
- The same-cycle rule (an event in the cycle of its clear leaves the bit set) is given by
  the logic and proved equal to the RTL, but cannot be seen at the pins.
- Two partition mutants and one top mutant survive (tb/README.rst). Partition 19 is a
  weakness of the bench: a low bit of a state word that the BF16 results do not show.
- Hold margins at FF are small: +6.0 ps inside the partition (sign-off) and in flat timing.
- One set of RC rules serves the slow and the fast corner, and the macros have
  typical-only views.
- The power in the views is the func workload's at each corner. SS and FF move sign-off's
  TT figure by our own corner runs, and BIST, scan shift and an idle block are not modelled
  (doc/handoff.rst).
- The hand-off SDC files are exact for setup at SS and hold at FF only, and the timing
  models carry no clock-crossing bounds.
- The 900 MHz partition's VSS drop, 0.280% against 0.3%, has the least margin of any limit
  of either grade. The 900 MHz top keeps the 5.4 um M5 pitch, and its worst drop, 1.956%
  VSS against 2.1%, is at the east end of a row in ring pair 0's channel, where the
  800 MHz top missed its limit with the same grid.
- The capture simulation's count of unknown captures follows the random load: the enables
  of the macros' read registers decide it (808 of 23,701 flops in the grade's top at seed
  1, between 1 and 1,320 over eight seeds). The check does not tell those registers from
  any other unknown capture.
- Release 1.4's bench stops at its first IDCODE check on the grade's RTL, so four of the
  twelve runs of `make port-compare-900` are compared only up to that point. `make
  port-compare-900-full` compares them to the end with the grade's own bench.
- Release 1.6: a fall of `hresetn` inside the setup and hold window of the edge that ends a
  write's second data-phase cycle can be taken at that edge by some registers and at the
  next by others, as with any reset asserted asynchronously, and the rule holds only while
  the master's bus outputs change less than one `hclk` period before the fall reaches the
  block (integration notes). The path-delay race that REQUEST_HOLD removes (review T1)
  cannot be seen in a zero-delay simulation.
- Release 1.6: case 0 of `tap_start` (power-up) passes on the released RTL in Verilator,
  whose flops start at 0, and fails there only with random initial values. A BIST start
  that rises in the second or third `clk` cycle after the core's reset (review T3) has no
  run.
- `make port-compare-900` compares release 1.4's runs on release 1.4's RTL with the grade's
  RTL, which is release 1.6's now and differs at the reset edges by design. It ran for
  release 1.5 at `c4fecea`.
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
| `make signoff` | both grades: `make signoff-800` and then `make signoff-900`; `SIGNOFF_FLAGS=--release` for the release bars |
| `make signoff-800` | the 800 MHz grade: both levels to GDS, the hand-off views, the sign-off command on `rglru_part` and `rglru_top`, and every project check |
| `make repair-sources`, `make repair-bench` | release 1.6's patched copy of the RTL, bench and BIST procedure in `build/repair/src`, and its bench runs |
| `make synth` | both levels' netlists in `build/LEVEL/synth/` |
| `make place-part`, `make place-top` | floorplan to placed, scan-stitched database of each level, spare cells included |
| `make route-part gds-part`, `make route-top gds-top` | clock tree, routing, hold ECO (top), fill and GDS of each level |
| `make abstract-part` | the partition's LEF and one Liberty view per corner, as the top is laid out with |
| `make handoff-layout`, `make handoff` | the hand-off files that come from the layouts alone; all hand-off views in `build/handoff/` (doc/handoff.rst) |
| `make part-power-views`, `make top-power-views` | the Liberty views with power, from each level's sign-off report and corner runs |
| `make power-round-trip` | each level's views priced again at 800 MHz against its sign-off power (`POWER_CHECK_SCALE=2` doubles them and must fail) |
| `make equiv` | equivalence of the partition's placed netlist against its RTL |
| `make bench` | the testbench's runs in Verilator |
| `make scan-sim capture-sim chain-balance reset-sim` | the project's own scan and reset checks |
| `make bist-sim bist-sim-fault` | BIST through the TAP on the routed netlists, and its fault run |
| `make flat-timing design-figures hold-classes` | flat timing across the levels; utilization, instances and spare share, SLVT share, hold buffers per mode, port-register clocks; hold buffers by class |
| `make ir-sum` | BIST logic power and the drop summed over the levels at 1.25 times the higher peak |
| `make size-breakdown` | cells by unit and the instances that layout adds, against doc/spec.rst |
| `make check-floorplan`, `make check-floorplan-top` | floorplan, spare-cell and scan targets of the placed levels |
| `make ir-early` | early static drop of the top's grid |
| `make eco-sources`, `make eco-bench` | release 1.4's patched copy of the RTL, bench and BIST procedure in `build/eco/src` (the base of release 1.6's copy), and its bench runs |
| `make synth-eco`, `make eco-top`, `make gds-eco`, `make check-floorplan-eco`, `make port-compare-eco` | release 1.4's metal-only stage on release 1.3's top and its checks; they run at `c4fecea`, where `build/rglru_top` is release 1.3's top |
| `make grade-sources`, `make grade-bench` | the 900 MHz grade's copy of the RTL, bench and BIST procedure in `build/900/src`, and its bench runs at 1.111 ns |
| `make synth-900`, `make place-part-900 place-top-900`, `make gds-part-900 gds-top-900` | the grade's netlists, placement and GDS in `build/900`, by the released flow with the grade's settings |
| `make signoff-900` | the grade's part of `make signoff`: sign-off of `rglru_part_900` and `rglru_top_900`, the grade's hand-off in `build/900/handoff` and every project check on it |
| `make CHECK-900` | each project check above on the grade (`scan-sim-900`, `bist-sim-900`, `ir-sum-900` and so on) |
| `make path-classes-900` | the grade's worst setup slack by class of path, placed and routed |
| `make equiv-900` | equivalence of the grade's placed partition against the grade's RTL |
| `make port-compare-900`, `make port-compare-900-fault` | release 1.4's bench runs on release 1.4's RTL and the grade's, compared at every pin, and the same on a copy with late results, which must fail |
| `make clock-cells-fault-900` | the count of clock cells on data paths on a copy of the grade's top with one swapped inverter, which must fail |

`build/` is a link to a folder outside the checkout, made by hand, so a clean checkout
builds from nothing. The whole flow to GDS takes a few minutes. In release 1.6's release run
on six threads, `make signoff` took 170 minutes from an empty build, 81 for the 800 MHz grade
and 89 for the 900 MHz grade, most of it in the sign-off runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.3, as released) |
| `eco/` | release 1.4: RTL and bench patches, the BIST procedure's copy, their make rules |
| `repair/` | release 1.6: RTL and bench patches of both grades, the IDCODE patches, BIST procedures, make rules |
| `model/` | reference model, table generator, error-bound check, macro models |
| `tb/` | top-level testbench and unit benches |
| `tests/` | the tester's BIST procedure and other inputs the project writes, and the sign-off faults |
| `constraints/` | SDC by level and mode, the grade's in `LEVEL_900/` |
| `flow/` | floorplan, power grid, spare cells, scan, placement, clock tree, routing, hold ECO, the metal-only stage and hand-off scripts; the grade's settings in `LEVEL_900/` |
| `scripts/` | CI steps, floorplan check, scan, reset and BIST simulations, flat timing, design figures, hold classes, drop sum, size breakdown, pin map, bump feed points |
| `signoff/` | sign-off configurations (release 1.6's tops in `rglru_top.toml` and `rglru_top_900.toml`, the partitions in `rglru_part*.toml`, release 1.4's change in `rglru_top_eco.toml`), locked limits and open items |
| `designs/` | the design descriptions of release 1.6's patched copies of both grades and of release 1.4's, which the configurations read |
| `grade900/` | release 1.5: the 900 MHz grade's RTL and bench patches, BIST procedure and make rules |
| `doc/` | specification and engineering notes |
| `runs/` | run table and records |
| `tools/` | make includes and scripts of the team's EDA tools |
