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
the four partitions as abstracts in a row along the south edge.

**Status: signed off at both levels.** `make signoff` on a clean checkout of commit
`8e38c89` rebuilt both levels to GDS, gave SIGNOFF PASS for `rglru_part` (28 checks) and
`rglru_top` (30 checks), and passed every project check, in 78 minutes on six threads.
Its layouts are identical to those of the runs named below.
The one target still missed is the instance count (about 169,000 against about 119,000),
listed in `signoff/pending`. The RTL is frozen at commit `ee09732`.

## Targets and measured results

Figures come from `make signoff` on a clean checkout of commit `8e38c89`, which
reproduced the runs named in the last column (records in `runs/`): the partition's whole
run on the frozen RTL and the top's seventh run, made at commit `a67eefc`, the last change
to the top's layout scripts.
Sign-off figures are the `signoff` command's. The macros have typical-only timing views,
so paths and power through them are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz, SS 0.63 V 100 C | every mode, both corners | partition setup +54.9 ps, hold +5.9 ps; top setup +113.9 ps, hold +7.2 ps; slack 84 of 84 items at each level | partition and top sign-off (runs/part_signoff.rst, runs/top_signoff.rst) |
| Flat timing across the levels | every mode, both corners | setup +45.3 ps (SS), hold +4.7 ps (FF, shift and capture), no violation | `make flat-timing` (runs/project_checks.rst) |
| Throughput, 2,048-channel prefill | 256 cycles a token | 256 | bench `workload` |
| Window stream | 8 cycles a token | 8 | bench `workload` |
| Instances | about 119,000 | about 169,000 (4 x 34,904 + 29,044), open | partition and top sign-off `placement` |
| Partition cells (synthesis) | at most 52,000 | 32,064 | partition sign-off `size` |
| Top cells (synthesis) | at most 30,000 | 19,401 | top sign-off `size` |
| Partition utilization | 56% | 55.4% placed, 56.8% routed | placement, `make design-figures` |
| Top band utilization | 56% | 56.4% placed, 57.4% routed | placement, `make design-figures` |
| Partition outline | about 2:1, pins north | 87.48 x 171.72 um (1.96:1), every signal pin north | partition sign-off, `make check-floorplan` |
| Top outline | about 1.3:1, channels at most 10 um | 382.32 x 297.0 um (1.29:1), channels under 10 um | top sign-off, `make check-floorplan-top` |
| SLVT share | at most 32% | 11.3% partition, 2.6% top (routed) | `make design-figures` |
| Hold buffers | under 10% of cell area in every mode | partition 3.30% in every mode; top 8.63% (func, bist), 8.70% (shift, capture) | `make design-figures` |
| Scan chains | 24, within 2% | 24, 1,032 to 1,037 flops (0.48%) | `make chain-balance` |
| Shift simulation | every chain | 24 of 24 pass, partition and flat top (routed netlists) | `make scan-sim` |
| Static IR drop | 0.4% partition, 2.0% top, 3% summed at 1.25 x peak | partition 0.16% VDD, 0.23% VSS; top 1.46% VDD, 1.60% VSS; summed at 1.25 x peak 2.02% VDD, 2.29% VSS | sign-off `ir`, `make ir-sum` |
| BIST through the TAP on the final netlist | 20 macros pass | 20 of 20 pass on the routed netlists of the whole unit | `make bist-sim` |
| Coverage | 90% lines and branches | partition 98.0% and 97.2%; top 98.6% and 95.6% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 control | partition 93.3% and 100%; top 90.0% and 95.0% | sign-off `mutants` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), arithmetic and error
  bounds (`doc/arithmetic.rst`), floorplan (`doc/floorplan.rst`), scan and BIST description
  for the test floor (`doc/test.rst`) and the review table (`doc/design_review.rst`).
- Full RTL at `LANES` = 2, the reference model, and the top-level testbench of 12 runs.
  RTL freeze: `rtl/` is frozen at commit `ee09732`. A later change to it is an ECO, made
  as a patch and a script on the frozen database.
- Per-mode constraints of both levels (func, bist, shift, capture).
- Both levels from synthesis through floorplan, power grid, scan, placement, clock tree,
  routing, fill and GDS, with SIGNOFF PASS at both levels.
- The project's own checks, all run by `make signoff`: scan shift, capture, chain balance,
  four-state reset, BIST through the TAP with its fault run, flat timing, the design
  figures, and the drop summed over the levels.

Open (listed in `signoff/pending`):

- Instance count: about 169,000 against about 119,000. The lane front end is about twice
  its planned size, and the top holds about 29,000 instances against 15,000 estimated.

Known weaknesses, not limits:

- Two partition mutants and four top mutants survive. They change BIST logic or the decay
  store address on both its read and write side, which the testbench cannot see from the
  pins while every macro is good (tb/README.rst). A bench run that corrupts a macro, as
  `make bist-sim-fault` does on the netlist, is the better test and is not written yet.
- Hold margins at FF are small: +5.9 ps inside the partition and +4.7 ps flat on the
  clk to hclk synchronizer inputs in shift and capture.

## Using it

The tools the project needs are the installed EDA tools listed in `tools/README.rst`, the
open tools they call (Yosys, OpenROAD, KLayout, Verilator) and the sign-off command
`signoff`. Everything that names a specific synthesis, layout, simulation or equivalence
tool lives in `tools/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` installs packages and calls it) |
| `make signoff` | every level to GDS, the sign-off command at both levels, and every project check |
| `make synth` | both levels' netlists in `build/LEVEL/synth/` |
| `make place-part`, `make place-top` | floorplan to placed, scan-stitched database of each level |
| `make route-part gds-part`, `make route-top gds-top` | clock tree, routing, fill and GDS of each level |
| `make abstract-part` | the partition's LEF and one Liberty view per corner |
| `make equiv` | equivalence of the partition's placed netlist against its RTL |
| `make bench` | the testbench's runs in Verilator |
| `make scan-sim capture-sim chain-balance reset-sim` | the project's own scan and reset checks |
| `make bist-sim bist-sim-fault` | BIST through the TAP on the routed netlists, and its fault run |
| `make flat-timing design-figures` | flat timing across the levels; utilization, SLVT share, hold buffers per mode, port-register clocks |
| `make ir-sum` | BIST logic power and the drop summed over the levels at 1.25 times the higher peak |
| `make check-floorplan`, `make check-floorplan-top` | floorplan and scan targets of the placed levels |
| `make ir-early` | early static drop of the top's grid |

`build/` is a link to a folder outside the checkout, made by hand, so a clean checkout
builds from nothing. The whole flow to GDS takes a few minutes. A whole sign-off run takes
about 25 minutes for the partition and 45 for the top on four to six threads, and the
project's checks about 30 more.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, table generator, error-bound check, macro models |
| `tb/` | top-level testbench and unit benches |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level |
| `scripts/` | CI steps, floorplan check, scan, reset and BIST simulations, flat timing, design figures, drop sum, bump feed points |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification and engineering notes |
| `runs/` | run table and records |
| `tools/` | make includes and scripts of the team's EDA tools |
