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

The picture is the routed top of release 1.4 without its supply nets (`make
doc/layout.png`): the ring's four macro pairs along the north edge with the signal routing
of the band around them, and the four partitions as abstracts in a row along the south
edge. It is release 1.3's top with the change in metal. doc/floorplan.rst shows both
levels' placed cells.

**Release 1.4 is the signed-off 800 MHz release.** It refuses a DECAY_DATA write that the
core sees while BIST is busy, its drain included, with ERROR at once, where release 1.3 held
the AHB data phase through the whole BIST run (about 1,300 `hclk` cycles). A DECAY_DATA
write now takes at most 19 `hclk` cycles without BIST and 20 with it, and the TAP IDCODE is
0x3A1F_1001. The change is made in metal only on release 1.3's routed top: nine spare cells
of the west end (one scan flop for the refused flag, five AO32, two NOR2 and an inverter)
take the logical difference, 27 nets are routed again, and no cell is added, removed, moved
or resized (runs/eco_1_4.rst). Release 1.3's RTL, bench, flow scripts and layouts stay as
released: `eco/rtl.patch` and `eco/bench.patch` are applied to a copy, and
`flow/rglru_top/eco_spares.tcl` is the metal-only stage. The release run, `make signoff
SIGNOFF_FLAGS=--release THREADS=6` on a clean checkout of `bd1f3c0` (run `release-7`, 117
minutes), gave SIGNOFF PASS for `rglru_part`, release 1.3's `rglru_top` and the change,
`rglru_top_eco`, with the change's seven faults caught and the record within 2%, and every
project check passed on the change's layout, which is the hand-off. Its layouts and views
are byte for byte those of the recording run, `make signoff SIGNOFF_FLAGS=--record
THREADS=6` from an empty build (run `rel-1.4-record`, 98 minutes), and release 1.3's
layouts rebuilt byte for byte as in its release run `release-6`. The commits after
`bd1f3c0` change documents and run records only.

**Release 1.5 adds a 900 MHz grade** for chips whose core clock runs at 900 MHz at SS,
0.63 V, 100 C. It is release 1.4's function laid out again in every layer at a `clk` of
1.111 ns, on the same outlines, with the IDCODE 0x3A1F_2001 so that a tester tells the
grades apart. Synthesis at the shorter period closed the state loop with slack in each of
its four stages, so the grade needed no RTL change, no skew groups and no new threshold-
voltage plan (runs/grade_900.rst). Its sign-off configurations are `rglru_part_900` and
`rglru_top_900`, its make rules are in `grade900/`, and it builds in `build/900`. The 800 MHz
grade is untouched: its layouts and views rebuild byte for byte as in `release-7`.

![Routed top of the 900 MHz grade](doc/layout_900.png)

The grade's routed top (`make doc/layout_900.png`, from run `rec-1.5-900`) has the 800 MHz
grade's floorplan: ring macros along the north edge and the four partitions' abstracts
along the south edge.
**Release 1.5 is signed off**, in two release runs on clean checkouts. `make signoff
SIGNOFF_FLAGS=--release THREADS=6` on `e632686` (run `release-8`) gave SIGNOFF PASS for
`rglru_part`, `rglru_top` and `rglru_top_eco` with every 800 MHz check passing and the
layouts equal to `release-7`'s, then failed the grade's partition on one fault whose copy of
the 12 GB build lacked the final layouts. With those named in the faults (`6683b15`), `make
signoff-900 SIGNOFF_FLAGS=--release THREADS=8` in the same checkout and build (run
`release-8-900`) gave SIGNOFF PASS for `rglru_part_900` and `rglru_top_900`, all five faults
caught and every project check passing on the grade's hand-off (runs/grade_900.rst). The
grade's recording run is `rec-1.5-900` on `d2aa6bb`, and the release run's figures equal
it. The commits after `6683b15` change documents and run records only.

Earlier releases keep their layouts. Release 1.3 rebuilds and signs off from `0b33cdd`,
whose sources the lock still holds, and its layouts rebuild byte for byte from this commit
too. Releases 1.2 (`4fe4b28`), 1.1 (`9b9e3b7`) and 1.0 (`1e70b69`) rebuild their DEF and
GDS from their own commits, and their verdicts rest on their recorded release runs, because
the lock fails an older checkout (doc/release.rst).

Known issue of releases 1.0 and 1.1, fixed from 1.2 on: with `test_mode` high, an `hresetn`
asserted one `hclk` after a DECAY_DATA request rises lets the core store a word of zeros
at partition 0, channel 0 instead of the master's word (tb/README.rst).

## Targets and measured results

Release 1.4, from run `rel-1.4-record` on `0769d9a` and `652c875` (runs/eco_1_4.rst),
whose layouts the release runs `release-7` on `bd1f3c0` and `release-8` on `e632686`
rebuilt byte for byte and signed off with the same figures. The top's figures are those of the
change's layout (`rglru_top_eco`), the partition's those of release 1.3, unchanged. Sign-off
figures are the `signoff` command's. The macros have typical-only timing views, so paths
and power through them are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz, SS 0.63 V 100 C | every mode, both corners | partition setup +47.1 ps, hold +6.0 ps; top setup +135.0 ps, hold +7.4 ps | sign-off `slack` |
| Flat timing across the levels | every mode, both corners | setup +41.3 ps (SS), hold +6.0 ps (FF), no violation | `make flat-timing` |
| Throughput, 2,048-channel prefill | 256 cycles a token | 256 | bench `workload` |
| Window stream | 8 cycles a token | 8 | bench `workload` |
| DECAY_DATA data phase | no bound in the requirements; the specification's 19 `hclk` without BIST, 20 with it | at most 12 and 11 in every bench write | bench (patched) |
| Instances | about 119,000 (the requirements' estimate) | 142,091 (4 x 30,376 + 20,587), 140,554 without the 1,537 free spare cells | sign-off `placement`, `make design-figures` |
| Partition cells (synthesis) | at most 52,000 | 28,508 | sign-off `size` |
| Top cells (synthesis) | at most 30,000 | 15,287 (the patched RTL) | sign-off `size` |
| Metal-only change | no cell added, removed, moved or resized; nets rerouted within the derived 42 | 0, 0, 0, 0; 27 nets | sign-off `frozen`, `goals` |
| Partition utilization | 56% | 56.4% routed, 56.2% without spares | `make design-figures` |
| Top band utilization | 56% | 56.5% routed, 56.4% without free spares | `make design-figures` |
| Partition outline | about 2:1, pins north | 85.32 x 169.56 um (14,466.9 um2, 1.99:1) | sign-off `goals` |
| Top outline | about 1.3:1, channels at most 10 um | 376.92 x 295.92 um (111,538.2 um2, 1.27:1) | sign-off `goals`, `make check-floorplan-eco` |
| SLVT share | at most 32% | 12.0% partition, 1.0% top | `make design-figures` |
| Hold buffers | under 10% of cell area in every mode | partition 1.52%, top 2.70% at most | `make design-figures`, `make hold-classes` |
| Scan chains | 24, within 2% | 24, 985 to 990 flops (0.51%) | `make chain-balance` |
| Shift simulation | every chain | 24 of 24 pass, partition and flat top | `make scan-sim` |
| Static IR drop | 0.4% partition, 2.0% top, 3% summed at 1.25 x peak | partition 0.149% VDD, 0.168% VSS; top 1.651% VDD, 1.724% VSS; summed 2.25% VDD, 2.37% VSS | sign-off `ir`, `make ir-sum` |
| Power on the workload | (no limit) | 27.22 mW partition, 187.99 mW top | sign-off `power` |
| Power in the timing views | within 1% of sign-off | 0.00% for each partition instance and the top | `make power-round-trip` |
| BIST through the TAP on the final netlist | 20 macros pass | 20 of 20 pass on the routed netlists, IDCODE 0x3A1F_1001 | `make bist-sim` |
| Spare cells | every register within 25 um, about 1% of cell area | 9 in use; free spares 0.64% of routed cell area in the partition, 1.82% at the top | `make check-floorplan-eco`, `make design-figures` |
| Coverage | 90% lines and branches | partition 97.8% and 97.3%; top 98.5% and 95.8% (patched RTL) | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 28 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | sign-off `mutants` |

### The 900 MHz grade (release 1.5)

From run `rec-1.5-900`, `make signoff-900 SIGNOFF_FLAGS=--record THREADS=8` on `d2aa6bb`
from an empty build (70 minutes), unless a row names another run. The release run
`release-8-900` on `6683b15` gave the same figures. Sign-off figures are the
`signoff` command's for `rglru_part_900` and `rglru_top_900`. The grade's checks are the
800 MHz grade's make targets with `-900` appended.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz, SS 0.63 V 100 C | every mode, both corners | partition setup +40.5 ps, hold +5.5 ps; top setup +92.2 ps, hold +8.0 ps | sign-off `slack` |
| Flat timing across the levels | every mode, both corners | setup +33.2 ps (SS), hold +5.6 ps (FF), no violation | `make flat-timing-900` |
| Port budgets inside the block | 611, 551 and 486 ps at operand, result and stream ports | slack +268.7, +240.1 and +218.3 ps (func, SS) | `make path-classes-900` |
| Throughput and window stream | 256 and 8 cycles a token | 256 and 8 | bench `workload` at 1.111 ns |
| Function against release 1.4 | every pin equal but `tdo` after an IDCODE read | 8 of 12 runs equal, 4 differ only on `tdo` from the first IDCODE read | `make port-compare-900` (runs/grade_900.rst) |
| Instances | about 119,000 | 148,133 (4 x 31,624 + 21,637) | sign-off `placement` |
| Cells (synthesis) | at most 52,000 partition, 30,000 top | 29,467 and 15,379 | sign-off `size` |
| Utilization | 56% | partition 57.1%, top band 56.7% (routed) | `make design-figures-900` |
| Outlines | the 800 MHz grade's | 85.32 x 169.56 um and 376.92 x 295.92 um | sign-off `goals` |
| SLVT share | at most 32% | 14.2% partition, 1.6% top | `make design-figures-900` |
| Hold buffers | under 10% of cell area in every mode | partition 1.52%, top 3.10% at most | `make design-figures-900` |
| Shift hops between skew groups | record them | none: the grade has no skew groups | runs/grade_900.rst |
| Clock cells on data paths | 0 | 0 at both levels; 1 found in the fault copy | `make design-figures-900`, `make clock-cells-fault-900` |
| Scan chains | 24, within 2% | 24, 985 to 990 flops (0.51%); 24 of 24 shift | `make chain-balance-900 scan-sim-900` |
| Static IR drop | 0.3% partition, 2.1% top, 3% summed at 1.25 x peak | partition 0.214% VDD, 0.280% VSS; top 1.619%, 1.895%; summed 2.292%, 2.718% | sign-off `ir`, `make ir-sum-900` |
| Power on the workload at 900 MHz | (no limit) | 30.37 mW partition, 210.10 mW top | sign-off `power` |
| Power in the timing views | within 1% of sign-off | +0.01% each partition instance, 0.00% top | `make power-round-trip-900` |
| BIST through the TAP at 1.111 ns | 20 macros pass, IDCODE 0x3A1F_2001 | 20 of 20, IDCODE 0x3A1F_2001 | `make bist-sim-900` |
| Reset | no control output unknown | pass on the grade's RTL and netlists | `make reset-sim-900` |
| Coverage | 90% lines and branches | partition 97.8% and 97.3%; top 98.5% and 95.8% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 28 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | sign-off `mutants` |

## What is closed and what is open

Closed:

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
  use (review M1).
- Release 1.3's base as before: full RTL at `LANES` = 2, the reference model and the
  top-level testbench of 12 runs, per-mode constraints, both levels from synthesis through
  floorplan, power grid, spare cells, scan, placement, clock tree, routing, the top's hold
  ECO, fill and GDS, and the project's own checks, all run by `make signoff`.
- `make handoff`: GDS, LEF, Liberty with power for SS, TT and FF, netlists, SPEF,
  stand-alone SDC for each mode, the chain description, the pin list and the spare
  inventory after the change (doc/handoff.rst), and the tester's BIST procedure
  (`eco/bist_procedure.txt`).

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
  of either grade.
- The capture simulation's count of unknown captures follows the random load: the enables
  of the macros' read registers decide it (808 of 23,701 flops in the grade's top at seed
  1, between 1 and 1,320 over eight seeds). The check does not tell those registers from
  any other unknown capture.
- Release 1.4's bench stops at its first IDCODE check on the grade's RTL, so four of the
  twelve runs of `make port-compare-900` are compared only up to that point. `make
  port-compare-900-full` compares them to the end with the grade's own bench.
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
| `make signoff` | every level to GDS and the metal-only change, the hand-off views, the sign-off command on the partition, release 1.3's top and the change, and every project check; `SIGNOFF_FLAGS=--release` for the release bars |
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
| `make eco-sources`, `make eco-bench` | release 1.4's patched copy of the RTL, bench and BIST procedure in `build/eco/src`, and its bench runs |
| `make synth-eco`, `make eco-top`, `make gds-eco` | the patched RTL's netlist, the metal-only stage on release 1.3's top with its logical-difference checks, and its GDS |
| `make port-compare-eco` | release 1.3's bench runs on both RTLs, compared at every pin |
| `make check-floorplan-eco` | floorplan, spare-cell and scan targets of the change's final top |
| `make grade-sources`, `make grade-bench` | the 900 MHz grade's copy of the RTL, bench and BIST procedure in `build/900/src`, and its bench runs at 1.111 ns |
| `make synth-900`, `make place-part-900 place-top-900`, `make gds-part-900 gds-top-900` | the grade's netlists, placement and GDS in `build/900`, by the released flow with the grade's settings |
| `make signoff-900` | the grade's part of `make signoff`: sign-off of `rglru_part_900` and `rglru_top_900`, the grade's hand-off in `build/900/handoff` and every project check on it |
| `make CHECK-900` | each project check above on the grade (`scan-sim-900`, `bist-sim-900`, `ir-sum-900` and so on) |
| `make path-classes-900` | the grade's worst setup slack by class of path, placed and routed |
| `make equiv-900` | equivalence of the grade's placed partition against the grade's RTL |
| `make port-compare-900`, `make port-compare-900-fault` | release 1.4's bench runs on release 1.4's RTL and the grade's, compared at every pin, and the same on a copy with late results, which must fail |
| `make clock-cells-fault-900` | the count of clock cells on data paths on a copy of the grade's top with one swapped inverter, which must fail |

`build/` is a link to a folder outside the checkout, made by hand, so a clean checkout
builds from nothing. The whole flow to GDS takes a few minutes. A whole `make signoff` of
release 1.4 took 98 minutes on six threads in its recording run, most of it in the three
sign-off runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.3, as released) |
| `eco/` | release 1.4: RTL and bench patches, the BIST procedure's copy, their make rules |
| `model/` | reference model, table generator, error-bound check, macro models |
| `tb/` | top-level testbench and unit benches |
| `tests/` | the tester's BIST procedure and other inputs the project writes, and the sign-off faults |
| `constraints/` | SDC by level and mode, the grade's in `LEVEL_900/` |
| `flow/` | floorplan, power grid, spare cells, scan, placement, clock tree, routing, hold ECO, the metal-only stage and hand-off scripts; the grade's settings in `LEVEL_900/` |
| `scripts/` | CI steps, floorplan check, scan, reset and BIST simulations, flat timing, design figures, hold classes, drop sum, size breakdown, pin map, bump feed points |
| `signoff/` | sign-off configurations (the release 1.4 change in `rglru_top_eco.toml`, the 900 MHz grade in `*_900.toml`), locked limits and open items |
| `designs/` | the design descriptions of release 1.4's patched copy and of the 900 MHz grade, which their configurations read |
| `grade900/` | release 1.5: the 900 MHz grade's RTL and bench patches, BIST procedure and make rules |
| `doc/` | specification and engineering notes |
| `runs/` | run table and records |
| `tools/` | make includes and scripts of the team's EDA tools |
