Runs
====

One row a run that decided something. Slack is at the slow corner in func mode. Placement
figures are OpenROAD's estimates from placement parasitics with an ideal clock, so they are
not sign-off figures. Records of the runs are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / instances
     - Area (um2)
     - Record
   * - synth-1
     - rglru_part
     - synthesis
     - -107 (ideal clock)
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,924 cells
     - 8,702 with macros
     - trial_netlist.rst
   * - place-1
     - rglru_part
     - placement
     - +79
     - 0
     - not run
     - not run
     - not run
     - 44,237 instances
     - 93.96 x 187.92 die
     - trial_netlist.rst
   * - synth-2
     - rglru_part
     - synthesis
     - -169 (ideal clock)
     - n/a
     - n/a
     - n/a
     - n/a
     - 31,954 cells
     - 7,427 with macros
     - trial_netlist.rst
   * - place-2
     - rglru_part
     - placement
     - +56
     - 0
     - not run
     - not run
     - not run
     - 34,682 instances
     - 14,467 core, 55.2% utilization
     - trial_netlist.rst
   * - synth-top-1
     - rglru_top
     - synthesis
     - +249 (ideal clock)
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,419 cells
     - 24,825 with macros
     - trial_netlist.rst
   * - place-top-1
     - rglru_top
     - placement
     - +141
     - 0
     - not run
     - not run
     - not run
     - 27,301 instances
     - 46,395 band, 56.2% utilization
     - trial_netlist.rst
   * - ir-early-1
     - rglru_top
     - floorplan grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - VDD 2.55%, VSS 2.67% drop
     - ir_early.rst
   * - route-1
     - rglru_part
     - GDS
     - +49 (sign-off, SS)
     - 0
     - +6.2 (sign-off, FF)
     - 0
     - 0 router; 54 M5.W.3 at the pins
     - 35,006 instances
     - 15,022 die
     - part_route.rst
   * - route-2
     - rglru_part
     - GDS
     - +54.7 (placement estimate)
     - 0
     - +6.2 (flow, FF)
     - 0
     - 0 router
     - 35,007 instances
     - 87.48 x 171.72 die
     - part_route.rst
   * - route-3
     - rglru_part
     - GDS, SIGNOFF PASS
     - +54.9 (sign-off, SS)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0
     - 34,904 placed cells
     - 87.48 x 171.72 die
     - part_signoff.rst
   * - top-route-7
     - rglru_top
     - GDS
     - +134.9 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - 27 edges over the reserve
     - 0
     - 28,344 placed instances
     - 382.32 x 297.0 die
     - top_route.rst
   * - top-route-8
     - rglru_top
     - GDS, SIGNOFF FAIL (electrical, levels)
     - +140.2 (sign-off, SS)
     - 0
     - +0.5 (sign-off, FF)
     - not read
     - 0
     - not kept
     - drop 1.35% VDD, 1.59% VSS
     - top_signoff.rst
   * - top-route-9
     - rglru_top
     - GDS, electrical and slack only
     - +125.6 (sign-off, SS)
     - 0
     - +0.7 (sign-off, FF)
     - not read
     - not run
     - 28,994 placed instances
     - 382.32 x 297.0 die
     - top_signoff.rst
   * - top-route-10
     - rglru_top
     - GDS, SIGNOFF PASS
     - +113.9 (sign-off, SS)
     - 0
     - +7.2 (sign-off, FF)
     - 54 edges over the reserve
     - 0
     - 29,044 placed instances
     - drop 1.46% VDD, 1.60% VSS
     - top_signoff.rst, project_checks.rst
   * - release-1
     - both levels
     - make signoff from a clean checkout (8e38c89), SIGNOFF PASS at both levels
     - +54.9 partition, +113.9 top (sign-off, SS)
     - 0
     - +5.9 partition, +7.2 top (sign-off, FF)
     - 54 edges over the reserve (top)
     - 0
     - 4 x 34,904 + 29,044
     - summed drop 2.29% VSS at 1.25 x peak
     - project_checks.rst
   * - top-hold-A to F
     - rglru_top
     - GDS, sign-off ``slack`` only
     - +106.6 to +122.9 (sign-off, SS)
     - 0
     - -5.6 to +8.4 (sign-off, FF)
     - not read
     - 0
     - 1,704 to 2,795 hold buffers
     - 3.18 to 5.74% hold-buffer share
     - top_hold.rst
   * - top-route-11
     - rglru_top
     - GDS, SIGNOFF FAIL (placement, status of FIXED cells), then ``placement`` PASS
     - +106.6 (sign-off, SS)
     - 0
     - +8.4 (sign-off, FF)
     - 83 edges over the reserve, all with free tracks
     - 0
     - 26,566 placed instances
     - hold buffers 3.39%, drop 1.43% VDD, 1.58% VSS
     - top_signoff.rst, top_hold.rst, port_skew.rst
   * - release-2
     - both levels
     - make signoff with the release bars from a clean checkout (1e70b69), SIGNOFF PASS at both levels
     - +54.9 partition, +106.6 top (sign-off, SS)
     - 0
     - +5.9 partition, +8.4 top (sign-off, FF)
     - 83 edges over the reserve (top)
     - 0
     - 4 x 34,904 + 26,566
     - summed drop 2.26% VSS at 1.25 x peak
     - release.rst
   * - area-1 to area-9
     - both levels
     - GDS in the flow (no sign-off), trials of the area changes on the release RTL and on
       the changed RTL
     - +29 to +47 partition, +74 to +144 top (flow estimate, SS)
     - 0
     - +4.1 to +10.0 (flow estimate, FF)
     - not read
     - not read
     - partition 33,812 to 29,261, top 25,654 to 19,885 placed
     - see area_recovery.rst
     - area_recovery.rst
   * - area-10
     - rglru_part
     - whole sign-off with the state word rings (8f8c7c8): SIGNOFF FAIL, gatesim
       (``macro_fault`` in the partition's netlist) and power 27.72 mW over release 1.0's
     - +50.0 (sign-off, SS)
     - 0
     - +6.4 (sign-off, FF)
     - 0
     - 0
     - 29,261 placed instances
     - die 14,374.7 um2
     - area_recovery.rst
   * - rel-1.1-record
     - both levels
     - GDS, whole sign-off with ``--record`` (2c37786): SIGNOFF OPEN at both levels, the
       partition's ``macro_fault`` gate simulation (open row) and the top's ``levels``
     - +51.2 partition, +138.4 top (sign-off, SS); flat +41.9
     - 0
     - +5.3 partition, +6.0 top (sign-off, FF); flat +5.5
     - not read
     - 0
     - 4 x 30,046 + 19,885 = 140,069
     - dies 14,466.9 and 111,538.2 um2; summed drop 2.37% VSS at 1.25 x peak
     - release_1_1.rst
   * - release-3
     - both levels
     - make signoff with the release bars from a clean checkout (ebe09f8): SIGNOFF FAIL at
       both levels on the partition's ``macro_fault`` gate simulation alone, every project
       check passing
     - +51.2 partition, +138.4 top (sign-off, SS)
     - 0
     - +5.3 partition, +6.0 top (sign-off, FF)
     - not read
     - 0
     - 4 x 30,046 + 19,885 = 140,069
     - layouts byte for byte as in rel-1.1-record
     - release_1_1.rst
   * - fault-select
     - both levels
     - ``--only lock,design,bench,coverage,mutants,gatesim`` on 9b9e3b7 (f15b_part,
       f15b_top): PARTIAL, 6 of 6 checks passing at each level, gatesim 24 of 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - layouts of rel-1.1-record
     - n/a
     - fault_selection.rst
   * - port-compare-2
     - both levels
     - ``make port-compare`` on 9b9e3b7 against 6cfddb5: 12 of 12 bench runs equal at
       every port
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL only
     - n/a
     - fault_selection.rst
   * - release-4
     - both levels
     - make signoff with the release bars from a clean checkout (9b9e3b7): SIGNOFF PASS at
       both levels, every project check passing
     - +51.2 partition, +138.4 top (sign-off, SS); flat +41.9
     - 0
     - +5.3 partition, +6.0 top (sign-off, FF); flat +5.5
     - not read
     - 0
     - 4 x 30,046 + 19,885 = 140,069
     - layouts byte for byte as in rel-1.1-record
     - fault_selection.rst
   * - eco-1
     - rglru_top_eco
     - ECO patch, placement of new cells, incremental route, fill; sign-off's layout and
       logic groups: FAIL on structure (latch names), crossings (request registers
       unlisted), equiv (``decay_pending``) and parasitics (34 new nets without wires)
     - +138.4 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - not read
     - 0
     - 19,985 top
     - 194 added, 94 removed, 0 moved
     - eco_1_2.rst
   * - eco-2
     - rglru_top_eco
     - as eco-1 with ``test_mode`` free in the patch and detailed route in global route's
       session: equiv, rtl and crossings pass, 34 nets unannotated (bus names of new flops)
     - +138.4 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - not read
     - 0
     - 19,984 top
     - 193 added, 94 removed, 0 moved
     - eco_1_2.rst
   * - eco-3
     - rglru_top_eco
     - as eco-2 with escaped bus names: every layout and logic check passes (22), project
       checks on the layout pass
     - +138.4 (sign-off, SS); flat +41.9
     - 0
     - +6.0 (sign-off, FF); flat +5.5
     - not read
     - 0
     - 19,984 top
     - 193 added, 94 removed, 0 moved; chains 985 to 1,000
     - eco_1_2.rst
   * - sweep-1.1
     - rglru_top
     - ``make eco-sweep-1-1``: the reset sweep of ``eco/bench_sweep.patch`` on release
       1.1's RTL fails with one word of zeros at partition 0, channel 0, after ``hresetn``
       with ``test_mode`` high at cycle 2 of a DECAY_DATA write
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL only
     - n/a
     - eco_1_2.rst
   * - port-compare-eco
     - rglru_top
     - ``make port-compare-eco`` on release 1.1's RTL and the patched RTL: 8 of 12 runs
       equal, 4 differ on ``tdo`` from their first IDCODE read, none without a reason
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - RTL only
     - n/a
     - eco_1_2.rst
   * - rel-1.2-record
     - all three
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in the working checkout (files as
       in 44566ea, the size breakdown's rule as in 4fe4b28): SIGNOFF PASS for rglru_part,
       rglru_top and rglru_top_eco; every project check passes
     - +51.2 partition, +138.4 top and ECO (sign-off, SS); flat +41.9
     - 0
     - +5.3 partition, +6.0 top and ECO (sign-off, FF); flat +5.5
     - not read
     - 0
     - 4 x 30,046 + 19,984 = 140,168
     - summed drop 2.24% VDD, 2.37% VSS at 1.25 x peak
     - eco_1_2.rst
   * - release-5
     - all three
     - make signoff with the release bars from a clean checkout (4fe4b28): SIGNOFF PASS for
       rglru_part, rglru_top and rglru_top_eco, faults 4 of 4, record 18 of 18, every
       project check passing
     - +51.2 partition, +138.4 top and ECO (sign-off, SS); flat +41.9
     - 0
     - +5.3 partition, +6.0 top and ECO (sign-off, FF); flat +5.5
     - not read
     - 0
     - 4 x 30,046 + 19,984 = 140,168
     - layouts byte for byte as in release-4 and rel-1.2-record
     - eco_1_2.rst
   * - rebuild-1.2
     - all three of release 1.2
     - ``make gds-part abstract-part gds-top gds-eco THREADS=6`` on a clean clone of
       4fe4b28: every DEF, GDS, LEF and Liberty byte for byte as in release-5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as release-5
     - SHA-256 equal for 10 files
     - release_1_3.rst
   * - spares-1
     - both
     - spare clusters on a square grid (21 um partition, 24 um top)
     - placed -15.5 partition
     - -26.2
     - not run
     - not run
     - not run
     - 24 clusters partition, 50 top
     - top spares 3.6% of cell area
     - release_1_3.rst
   * - spares-2
     - both
     - greedy cover of the rows within 25 um; rich west-end clusters of 3 flops and 10
       to 12 AO32
     - placed +11.4 partition
     - 0
     - not run
     - not run
     - 0 (routed)
     - 13 partition, 26 to 29 top
     - top spares 2.14% of placed cell area, floorplan check FAIL
     - release_1_3.rst
   * - try-part-spares
     - rglru_part
     - ``signoff --only structure,equiv,rtl`` on a partition with spares: equiv and rtl
       pass, structure fails on 24 spare latches not listed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24 clusters
     - latches listed under [[allow]]
     - release_1_3.rst
   * - try-part
     - rglru_part
     - whole sign-off of a partition with 13 clusters: SIGNOFF PASS
     - +45.3 (sign-off, SS)
     - 0
     - +5.7 (sign-off, FF)
     - not read
     - 0
     - 13 clusters
     - no tool row, no RTL fallback
     - release_1_3.rst
   * - spares-4
     - both
     - plain clusters by greedy cover, the west end sharing 16 flops, 70 AO32, 2 latches
       and 4 inverters: floorplan checks pass at both levels
     - placed -11.1 partition, +61.1 top
     - 0
     - not run
     - not run
     - 0 (routed)
     - 13 partition, 26 top (8 west)
     - top spares 1.97% of placed cell area
     - release_1_3.rst
   * - ci-rehearsal-1
     - both
     - ``.ci/run`` on a clean clone of 7f27e64 with an empty HOME, beside
       rel-1.3-record: 6 of 6 steps pass in 18 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - ci-rehearsal-2
     - both
     - ``.ci/run`` on a clean clone of ad3137e with an empty HOME, beside release-6: 6 of 6
       steps pass in 17 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_3.rst
   * - rel-1.3-record
     - both
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` on 7f27e64: SIGNOFF PASS for
       rglru_part and rglru_top; every project check passes but the size breakdown
       (spare registers in no unit, tables of release 1.2)
     - +47.1 partition, +135.0 top (sign-off, SS); flat +41.3
     - 0
     - +6.0 partition, +7.4 top (sign-off, FF); flat +6.0
     - not read
     - 0
     - 4 x 30,376 + 20,587 = 142,091
     - summed drop 2.25% VDD, 2.37% VSS at 1.25 x peak
     - release_1_3.rst
   * - nopower-1.3
     - rglru_top
     - ``signoff --only power,ir`` of the release 1.3 top with the partition's abstract
       (no power) in place of its power views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as rel-1.3-record
     - power 187.9893 mW against 187.9899 mW with power in the views; drops 1.651% and
       1.724% in both
     - release_1_3.rst
   * - release-6
     - both
     - make signoff with the release bars from a clean checkout (0b33cdd): SIGNOFF PASS for
       rglru_part and rglru_top, faults 1 of 1 and 4 of 4, record 17 of 17 and 18 of 18,
       every project check passing
     - +47.1 partition, +135.0 top (sign-off, SS); flat +41.3
     - 0
     - +6.0 partition, +7.4 top (sign-off, FF); flat +6.0
     - not read
     - 0
     - 4 x 30,376 + 20,587 = 142,091
     - layouts and views byte for byte as in rel-1.3-record
     - release_1_3.rst
   * - eco-1
     - rglru_top_eco
     - metal-only stage on release 1.3's final top (make eco-top): 9 spares wired in, 27 nets routed again, 0 router violations; netlist equal to the patched RTL's at every register
     - +138.4 (flow estimate, SS)
     - 0
     - +9.5 (flow estimate, FF)
     - n/a
     - 0
     - 20,587 (no cell added, moved or resized)
     - as release 1.3
     - eco_1_4.rst
   * - try-eco-1
     - rglru_top_eco
     - sign-off --only frozen,equiv,rtl,structure: all pass, no exception
     - not run
     - not run
     - not run
     - n/a
     - not run
     - 27 nets rerouted
     - as release 1.3
     - eco_1_4.rst
   * - try-eco-2
     - rglru_top_eco
     - sign-off --only crossings,slack,electrical,clocks,placement,routing,antenna: all pass
     - +135.0 (sign-off, SS)
     - 0
     - +7.4 (sign-off, FF)
     - n/a
     - 0
     - 20,587
     - as release 1.3
     - eco_1_4.rst
   * - try-eco-3
     - rglru_top_eco
     - sign-off of the layout, power, drop, DRC and LVS groups: all pass, goals failed for want of the frozen figures in that run
     - not run
     - not run
     - not run
     - n/a
     - 0
     - 20,587
     - 187.99 mW, 1.724% VSS
     - eco_1_4.rst
   * - eco-checks-1
     - both
     - project checks on the change's layout: scan, capture, reset, BIST and its fault run, flat timing, design figures, hold classes, floorplan check, all pass
     - flat +41.3
     - 0
     - flat +6.0
     - n/a
     - n/a
     - chains 985 to 990
     - 56.5% band
     - eco_1_4.rst
   * - port-compare-1.4
     - rglru_top
     - release 1.3's twelve bench runs on both RTLs: 8 equal, 4 differ only after an IDCODE read
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - port_compare_1_4.rst
   * - ci-rehearsal-14-1
     - both
     - .ci/run on a clean clone of 188fc15: 6 of 7 steps, the change's bench failed macro_fault on the released procedure
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_4.rst
   * - rel-1.4-record
     - all three
     - make signoff with the record from an empty build (0769d9a, the change's design file from 652c875): SIGNOFF PASS for rglru_part, rglru_top and rglru_top_eco, every project check passing
     - +47.1 partition, +135.0 top and change (sign-off, SS); flat +41.3
     - 0
     - +6.0 partition, +7.4 top and change (sign-off, FF); flat +6.0
     - not read
     - 0
     - 4 x 30,376 + 20,587 = 142,091
     - release 1.3's layouts byte for byte; change as eco-1
     - eco_1_4.rst
   * - ci-rehearsal-14-2
     - both
     - .ci/run on a clean clone of bd1f3c0 with an empty HOME: 7 of 7 steps pass in 16 minutes, beside the release run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco_1_4.rst
   * - release-7
     - all three
     - make signoff with the release bars from a clean checkout (bd1f3c0): SIGNOFF PASS for rglru_part, rglru_top and rglru_top_eco, faults 1 of 1 and 7 of 7, record 17 of 17, 18 of 18 and 18 of 18, every project check passing
     - +47.1 partition, +135.0 top and change (sign-off, SS); flat +41.3
     - 0
     - +6.0 partition, +7.4 top and change (sign-off, FF); flat +6.0
     - not read
     - 0
     - 4 x 30,376 + 20,587 = 142,091
     - layouts and views byte for byte as in rel-1.4-record
     - eco_1_4.rst
   * - trial-900
     - both, 900 MHz
     - synthesis and placement at 1.111 ns on the 800 MHz outline: 29,499 and 15,392 cells, SLVT 17.5% and 7.3% placed, every loop stage positive (sum +85.2)
     - -10.6 partition, -6.1 top (placement)
     - -19.8 partition, -6.1 top
     - not run
     - not run
     - not run
     - 32,349 partition, 23,642 top
     - 55.9% partition, 56.1% band
     - grade_900.rst
   * - route-900-1
     - both, 900 MHz
     - clock tree, routing, the top's hold ECO, fill and GDS with the released flow
     - +30.3 partition, +64.1 top (flow)
     - 0
     - +5.2 partition, +9.9 top (flow)
     - 14 tracks after repair (top)
     - 0
     - 817 and 1,328 hold buffers
     - 1.34% and 2.74% of cell area in hold buffers
     - grade_900.rst
   * - try-part-900-1
     - rglru_part_900
     - sign-off of timing, electrical, clocks, constraints, placement, routing, size, equivalence, RTL match, structure and crossings: 15 of 15 pass
     - +39.3 (sign-off, SS)
     - 0
     - +5.0 (sign-off, FF)
     - n/a
     - 0
     - 29,496 synthesized cells
     - 14,467 um2 die
     - grade_900.rst
   * - signoff-part-900-1
     - rglru_part_900
     - whole sign-off on route-900-1: every check but record (no row yet) passes
     - +39.3 (sign-off, SS)
     - 0
     - +5.0 (sign-off, FF)
     - n/a
     - 0
     - 29,496 synthesized cells
     - 14,467 um2 die
     - grade_900.rst
   * - signoff-top-900-1
     - rglru_top_900
     - whole sign-off on route-900-1: every check but record and levels passes; the design figures find 2 clock inverters on data paths in the partition
     - +57.0 (sign-off, SS)
     - 0
     - +6.6 (sign-off, FF)
     - n/a
     - 0
     - 15,392 synthesized cells
     - 111,538 um2 die
     - grade_900.rst
   * - route-900-2
     - both, 900 MHz
     - route-900-1 with clock inverters barred from placement and repair: 0 clock cells on data paths
     - +32.0 partition, +90.7 top (flow)
     - 0
     - +5.6 partition, +10.1 top (flow)
     - n/a
     - 0
     - 937 and 1,557 hold buffers
     - 1.53% and 3.28% of cell area in hold buffers
     - grade_900.rst
   * - check-800-1
     - both, 800 MHz
     - the 800 MHz grade's layouts rebuilt from empty on 8ee6a07: every DEF, GDS and view equal to release-7's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_900.rst
   * - ci-rehearsal-15-1
     - CI
     - .ci/run on a clean clone of 8155fcd with an empty HOME: 12 of 12 steps pass in 22 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_900.rst
   * - capture-x-1
     - rglru_top_900
     - the capture run's unknown captures traced to macro read registers whose enables the random load sets: 1 to 1,320 over seeds 1 to 8, no mismatch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 808 of 23,701 flops unknown at seed 1
     - n/a
     - grade_900.rst
   * - faults-900-1
     - both, 900 MHz
     - the grade's five project faults planted by hand: each caught with its message
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_900.rst
   * - rec-1.5-900
     - both, 900 MHz
     - make signoff-900 with --record on d2aa6bb from an empty build, 70 minutes: SIGNOFF PASS at both levels, every project check passes
     - +40.5 partition, +92.2 top (sign-off, SS); flat +33.2
     - 0
     - +5.5 partition, +8.0 top (sign-off, FF); flat +5.6
     - n/a
     - 0
     - 148,133 instances (4 x 31,624 + 21,637)
     - 57.1% partition, 56.7% band
     - grade_900.rst
   * - ci-rehearsal-16-1
     - CI
     - .ci/run on a clean clone of e632686 with an empty HOME, beside the release run: 12 of 12 steps pass in 25 minutes, the grade's five in 393 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grade_900.rst
   * - release-8
     - all levels, both grades
     - make signoff with --release on a clean checkout of e632686: SIGNOFF PASS for rglru_part, rglru_top and rglru_top_eco with every 800 MHz check, layouts equal to release-7's; rglru_part_900 failed its first chain fault (copies of a 12 GB build lacked the final layouts), run stopped
     - +47.1 partition, +135.0 top (sign-off, SS)
     - 0
     - +6.0 partition, +7.4 top (sign-off, FF)
     - n/a
     - 0
     - 142,091 instances (800 MHz)
     - 56.4% partition, 56.5% band
     - grade_900.rst
   * - release-8-900
     - both, 900 MHz
     - make signoff-900 with --release in release-8's checkout at 6683b15 and its build, the top's part rerun by hand after a leftover process held its folder: SIGNOFF PASS for rglru_part_900 and rglru_top_900, all faults caught, every project check passes
     - +40.5 partition, +92.2 top (sign-off, SS); flat +33.2
     - 0
     - +5.5 partition, +8.0 top (sign-off, FF); flat +5.6
     - n/a
     - 0
     - 148,133 instances (4 x 31,624 + 21,637)
     - 57.1% partition, 56.7% band
     - grade_900.rst
   * - repair-1
     - top, both grades
     - synthesis to GDS of the first repair (e661194) by the released flow; partitions rebuilt byte for byte; a working sign-off of the 800 MHz top passed every layout and timing check and failed the bench on resets, whose check the bench patch had not yet changed
     - +61.6 (800), +62.4 (900), flow timing
     - 0
     - +10.0 (800), +7.7 (900)
     - n/a
     - 0
     - 15,234 and 15,242 cells (synthesis)
     - n/a
     - release_1_6.rst
   * - repair-2
     - top, both grades
     - synthesis to GDS of 19c0550 (REQUEST_HOLD, TMS term), after review rows T1 to T3; working sign-off of the 800 MHz top failed design on 14 bench runs, at most 12
     - +34.3 (800, hresetn to hreadyout), +57.0 (900), flow timing
     - 0
     - +9.9 (800), +9.8 (900)
     - n/a
     - 0
     - 15,210 and 15,179 cells (synthesis)
     - n/a
     - release_1_6.rst
   * - ci-rehearsal-17-1
     - CI
     - .ci/run on a clean clone of adf5aeb with an empty HOME: function, place, equivalence, synth-top and floorplan pass; early fails on the top's sdc item for hresetn, which no timing.port entry named; run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - rec-1.6-900-1
     - both, 900 MHz
     - make signoff-900 with --record on fc427c6 from an empty build: rglru_part_900 failed bench and coverage on bist at seed 1 (a random decay word that the probe could not tell from zeros); run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - ci-rehearsal-17-2
     - CI
     - .ci/run on a clean clone of a2e8adb with an empty HOME, beside both recording runs: 11 of 11 steps pass in 1,574 s (function 800 s, early 252 s, early-900 256 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - rec-1.6
     - both, 800 MHz
     - make signoff-800 with --record from an empty build, partition at fc427c6 and the recipe from the top's sign-off at a2e8adb: SIGNOFF PASS rglru_part; SIGNOFF FAIL rglru_top on ir drop/VSS 2.062% (limit 2.0%), 28 checks passed; project checks pass
     - +47.1 partition, +84.8 top (sign-off, SS); flat +41.3
     - 0
     - +6.0 partition, +8.8 top (sign-off, FF); flat +6.0
     - n/a
     - 0
     - 15,197 top cells (synthesis)
     - n/a
     - release_1_6.rst
   * - rec-1.6-900
     - both, 900 MHz
     - make signoff-900 with --record from an empty build at adf5aeb, the checkout at a2e8adb before the top's sign-off: SIGNOFF PASS rglru_part_900 (28 checks) and rglru_top_900 (29 checks), every project check passes, exit 0 after 96 minutes
     - +40.5 partition, +90.4 top (sign-off, SS)
     - 0
     - +5.5 partition, +7.4 top (sign-off, FF)
     - n/a
     - 0
     - 15,166 top cells (synthesis)
     - n/a
     - release_1_6.rst
   * - grid-1
     - top, 800 MHz
     - band M5 straps on a 2.7 um pitch (b20b982), top laid out again by the released flow in the working build; sign-off of ir, slack and corners alone: VSS 1.346%, VDD 1.129% (2.0%); the 900 MHz top's DEF rebuilt unchanged with its 5.4 um pitch
     - +50.3 (sign-off, SS), +3.1 flow timing (hresetn to hreadyout)
     - 0
     - +6.9 (sign-off, FF)
     - 3
     - 0
     - 20,745 instances
     - 3,630 cells
     - release_1_6.rst
   * - rec-1.6-top
     - top, 800 MHz
     - the top's sign-off with --record on grid-1's layout at b20b982, then the grade's project checks (hand-off, power views and round trip, chains, floorplan, scan, capture, reset and BIST simulations, ir-sum, flat timing, design figures, hold classes, size breakdown): SIGNOFF PASS rglru_top (29 checks); size-breakdown failed on the specification's top tables, which were taken from the run (b037561), and then passed
     - +50.3 (sign-off, SS); flat +41.3
     - 0
     - +6.9 (sign-off, FF); flat +6.0
     - 3
     - 0
     - 142,249 instances (4 x 30,376 + 20,745)
     - 56.4% partition, 56.6% band
     - release_1_6.rst
   * - ci-rehearsal-18
     - CI
     - .ci/run on a clean clone of 6753214 with an empty HOME, beside the release run: 11 of 11 steps pass in 1,469 s (function 658 s, early 250 s, early-900 285 s); a first attempt with the whole environment cleared found no kit and is not counted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_6.rst
   * - release-9
     - all levels, both grades
     - make signoff with --release on a clean checkout of b037561 from an empty build: SIGNOFF PASS for rglru_part, rglru_top, rglru_part_900 and rglru_top_900 with every fault caught and the record in bounds, every project check passes, layouts byte for byte as rec-1.6-top and rec-1.6-900, exit 0 after 10,199 s
     - +47.1 partition, +50.3 top (800); +40.5 and +90.4 (900) (sign-off, SS)
     - 0
     - +6.0 partition, +6.9 top (800); +5.5 and +7.4 (900) (sign-off, FF)
     - 3 (800 top)
     - 0
     - 142,249 (800) and 147,613 (900) instances
     - 56.4% partition, 56.6% band (800)
     - release_1_6.rst
