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

The picture is the routed top of release 1.3 without its supply nets (`make
doc/layout.png`): the ring's four macro pairs along the north edge with the signal routing
of the band around them, and the four partitions as abstracts in a row along the south
edge. doc/floorplan.rst shows both levels' placed cells.

**Release 1.3 is the signed-off release.** It builds both levels again in every layer from
release 1.2's RTL, which is now the mainline (write-one-to-clear status bits, IDCODE
0x2A1F_1001, the decay request held through a fabric reset), with spare cells in the base
layers for a later change in metal only: 13 clusters in each partition and 26 at the top,
every register within 25 um of one, and the top's west end able to carry a change of
release 1.2's size. The hand-off timing models carry leakage at each corner and the
workload's power on the clock pin. The release run, `make signoff SIGNOFF_FLAGS=--release
THREADS=6` on a clean checkout of `0b33cdd` (run `release-6`, 80 minutes), gave SIGNOFF
PASS for `rglru_part` and `rglru_top` with the project's five faults caught and the record
within 2%, and every project check passed. Its layouts and views are byte for byte those of
the recording run, `make signoff SIGNOFF_FLAGS=--record THREADS=6` on `7f27e64` (run
`rel-1.3-record`), whose size breakdown failed on the spares and the old tables until both
were brought to release 1.3 (runs/release_1_3.rst). The commits after `0b33cdd` change
documents and run records only.

Earlier releases keep their layouts: each rebuilds its DEF and GDS byte for byte from its
own commit, and its sign-off verdict rests on its recorded release run, because the lock now
holds release 1.3's sources and fails an older checkout. Release 1.2 (`4fe4b28`) was rebuilt
for this release with every layout hash equal to its release run's. Release 1.1 rebuilds
from `9b9e3b7` and release 1.0 from `1e70b69` (doc/release.rst).

Known issue of releases 1.0 and 1.1, fixed from 1.2 on: with `test_mode` high, an `hresetn`
asserted one `hclk` after a DECAY_DATA request rises lets the core store a word of zeros
at partition 0, channel 0 instead of the master's word (tb/README.rst).

## Targets and measured results

Release 1.3, from run `rel-1.3-record` (runs/README.rst), whose layouts the release run
`release-6` rebuilt byte for byte and signed off with the same figures. Sign-off figures are
the `signoff` command's. The macros have typical-only timing views,
so paths and power through them are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz, SS 0.63 V 100 C | every mode, both corners | partition setup +47.1 ps, hold +6.0 ps; top setup +135.0 ps, hold +7.4 ps | sign-off `slack` |
| Flat timing across the levels | every mode, both corners | setup +41.3 ps (SS), hold +6.0 ps (FF), no violation | `make flat-timing` |
| Throughput, 2,048-channel prefill | 256 cycles a token | 256 | bench `workload` |
| Window stream | 8 cycles a token | 8 | bench `workload` |
| Instances | about 119,000 (the requirements' estimate) | 142,091 (4 x 30,376 + 20,587), 140,545 without the 1,546 spare cells | sign-off `placement`, `make design-figures` |
| Partition cells (synthesis) | at most 52,000 | 28,508 | sign-off `size` |
| Top cells (synthesis) | at most 30,000 | 15,234 | sign-off `size` |
| Partition utilization | 56% | 56.4% routed, 56.2% without spares | `make design-figures` |
| Top band utilization | 56% | 56.5% routed, 56.4% without spares | `make design-figures` |
| Partition outline | about 2:1, pins north | 85.32 x 169.56 um (14,466.9 um2, 1.99:1) | sign-off `goals` |
| Top outline | about 1.3:1, channels at most 10 um | 376.92 x 295.92 um (111,538.2 um2, 1.27:1) | sign-off `goals`, `make check-floorplan-top` |
| SLVT share | at most 32% | 12.0% partition, 1.0% top | `make design-figures` |
| Hold buffers | under 10% of cell area in every mode | partition 1.52%, top 2.70% at most | `make design-figures`, `make hold-classes` |
| Scan chains | 24, within 2% | 24, 985 to 990 flops (0.51%) | `make chain-balance` |
| Shift simulation | every chain | 24 of 24 pass, partition and flat top | `make scan-sim` |
| Static IR drop | 0.4% partition, 2.0% top, 3% summed at 1.25 x peak | partition 0.149% VDD, 0.168% VSS; top 1.651% VDD, 1.724% VSS; summed 2.25% VDD, 2.37% VSS | sign-off `ir`, `make ir-sum` |
| Power on the workload | (no limit) | 27.22 mW partition, 187.99 mW top | sign-off `power` |
| Power in the timing views | within 1% of sign-off | 0.00% for each partition instance and the top | `make power-round-trip` |
| BIST through the TAP on the final netlist | 20 macros pass | 20 of 20 pass on the routed netlists | `make bist-sim` |
| Spare cells | every register within 25 um, about 1% of cell area | farthest 24.6 um partition, 23.4 um top; 0.64% and 1.86% of routed cell area | `make check-floorplan`, `make check-floorplan-top`, `make design-figures` |
| Coverage | 90% lines and branches | partition 97.8% and 97.3%; top 98.5% and 95.8% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | partition 28 of 30 and 20 of 20; top 30 of 30 and 18 of 20 | sign-off `mutants` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), arithmetic and error
  bounds (`doc/arithmetic.rst`), floorplan with the spare cells (`doc/floorplan.rst`), test
  floor description (`doc/test.rst`), integration notes (`doc/integration.rst`), hand-off
  notes with the spare inventory, a metal-only change and power in the views
  (`doc/handoff.rst`), the review table with rows B1 to B5 (`doc/design_review.rst`) and
  the release notes (`doc/release.rst`).
- Full RTL at `LANES` = 2 with release 1.2's function, the reference model and the
  top-level testbench of 12 runs, one of them with faulty macros (tb/README.rst).
- Per-mode constraints of both levels (func, bist, shift, capture).
- Both levels from synthesis through floorplan, power grid, spare cells, scan, placement,
  clock tree, routing, the top's hold ECO, fill and GDS.
- The project's own checks, all run by `make signoff`: scan shift, capture, chain balance,
  four-state reset, BIST through the TAP with its fault run, flat timing, the design
  figures with and without spares, hold buffers by class, the drop summed over the levels,
  the power round trip, the hand-off views and the size breakdown.
- `make handoff`: GDS, LEF, Liberty with power for SS, TT and FF, netlists, SPEF,
  stand-alone SDC for each mode, the chain description, the pin list and the spare
  inventory of both levels (doc/handoff.rst), and the tester's BIST procedure.

Open (`signoff/pending`):

- `size_tap_ctrl`: `tap_ctrl` synthesizes to 201 cells against 192 in release 1.0. High
  effort maps the data register's capture and shift select as AND-OR gates on the flops'
  true outputs, which needs more inverters, and release 1.2's IDCODE adds two cells. Its
  area (27.8 um2) is below release 1.0's (doc/spec.rst, section Size).

Known weaknesses, not limits (doc/release.rst, tb/README.rst):

- The top's spare cells take 1.97% of its placed cell area against about 1% in the plan,
  because its band and ring channels are narrow and the west end carries a change of
  release 1.2's size. The partition needs 13 clusters, not about 25.
- The same-cycle rule (an event in the cycle of its clear leaves the bit set) is given by
  the logic and proved equal to the RTL, but cannot be seen at the pins.
- Two partition and two top mutants survive (tb/README.rst). Partition 19 is a weakness of
  the bench: a low bit of a state word that the BF16 results do not show.
- Hold margins at FF are small: +6.0 ps inside the partition (sign-off) and in flat timing.
- One set of RC rules serves the slow and the fast corner, and the macros have
  typical-only views.
- The power in the views is the func workload's at each corner. SS and FF move sign-off's
  TT figure by our own corner runs, and BIST, scan shift and an idle block are not modelled
  (doc/handoff.rst).
- The hand-off SDC files are exact for setup at SS and hold at FF only, and the timing
  models carry no clock-crossing bounds.
- Not run: any check at the chip's level (eight copies, the chip's bumps and tree), a
  dynamic drop analysis, electromigration, timing in the scan and BIST simulations, and a
  metal-only change on the spares.

## Using it

The tools the project needs are the installed EDA tools listed in `tools/README.rst`, the
open tools they call (Yosys, OpenROAD, KLayout, Verilator, ImageMagick for the pictures) and
the sign-off command `signoff`. Everything that names a specific synthesis, layout,
simulation or equivalence tool lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` installs packages and calls it) |
| `make signoff` | every level to GDS, the hand-off views, the sign-off command on both levels, and every project check; `SIGNOFF_FLAGS=--release` for the release bars |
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

`build/` is a link to a folder outside the checkout, made by hand, so a clean checkout
builds from nothing. The whole flow to GDS takes a few minutes. A whole `make signoff` took
73 minutes in the recording run and 80 in the release run on six threads, most of it in the
two sign-off runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, table generator, error-bound check, macro models |
| `tb/` | top-level testbench and unit benches |
| `tests/` | the tester's BIST procedure and other inputs the project writes, and the sign-off faults |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, spare cells, scan, placement, clock tree, routing, hold ECO and hand-off scripts |
| `scripts/` | CI steps, floorplan check, scan, reset and BIST simulations, flat timing, design figures, hold classes, drop sum, size breakdown, pin map, bump feed points |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification and engineering notes |
| `runs/` | run table and records |
| `tools/` | make includes and scripts of the team's EDA tools |
