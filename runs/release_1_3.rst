Release 1.3: a new base with spare cells
========================================

Release 1.3 builds both levels again in every layer from release 1.2's RTL, with spare
cells in the base layers, and adds power to the hand-off timing models. This record covers
the runs that decided it.

Sources
-------

Release 1.2's patches are the mainline now. ``rtl/``, ``tb/`` and
``tests/cases/bist/procedure.txt`` equal release 1.2's patched copy, and ``rtl/rglru_top.sv``
takes its hunk of the RTL patch (the file stays outside the locked list for a spare-cell
fallback that was not needed). ``eco/``, the ECO's stages and make rules, its sign-off
configuration and frozen table, ``designs/rglru_top_eco.json`` and the port comparison
against release 1.1 left the mainline. The top's configuration takes the ECO's crossing of
the request registers and the four faults of the project's checks, which judge the top's own
layout again. The reset-state fault's patch was written again for the new ``kv_ring.sv``,
where it had applied 7 lines off.

The synthesized top has 15,247 cells, as the ECO's synthesis of the same RTL had. The
partition's RTL did not change, and its netlist has 28,534 cells as in release 1.1.

Earlier releases
----------------

The lock holds release 1.3's sources, so an older checkout fails sign-off's ``lock`` check
(review B5). An earlier release's claim is therefore its layouts. Release 1.2's were rebuilt
with ``make gds-part abstract-part gds-top gds-eco THREADS=6`` on a clean clone of
``4fe4b28`` with an empty build folder (run ``rebuild-1.2``, 4 minutes 21 seconds). Every
file equals release 1.2's release run (``release-5``) byte for byte:

====================================  ==================================================================
File                                  SHA-256 in rebuild-1.2 and release-5
====================================  ==================================================================
rglru_part/final/rglru_part.def       e1b9755a393e354da1b5a080698ed40472090d6f4735193118a05fe98831d601
rglru_part/final/rglru_part.gds       5832e0a10d8c6eca896306c824c86cbcd45c67991a65b18007827287b3e48f06
rglru_part/abstract/rglru_part.lef    86b914b8326ac131e09db6c1011e67d3de01e477dbf5ad991c6ea8af63d4d6d6
rglru_part/abstract, slow Liberty     32191951ee497169ba9161f5480245ea457e9ca8af3f3c69ee6d1f3bde565ab0
rglru_part/abstract, typical Liberty  ab69c6b3fbc1589377021141be2fcee428c7ab83761e8cb67e570c1327d0c7d5
rglru_part/abstract, fast Liberty     0314ec35f7c0cf859de522ebaaaac56c689d92468e09b9603bab2f24076cee60
rglru_top/final/rglru_top.def         6c5fbb6a440e1986f03c556a3adbacff838482612c38baa73ce7f69ba29a4308
rglru_top/final/rglru_top.gds         6288cd2d680b5dc7b50ee5ed2b9118aa806793538fef60eb532c33142f1e6be1
rglru_top_eco/final/rglru_top.def     8ae2d21392205801c38a27a27a2ec209643edd1ae9ceb6e954ca44154aa370cf
rglru_top_eco/final/rglru_top.gds     d4624a879ab1bf0359df17ddc589b7f3da724535ec0e9425c77cd28319bfe3f7
====================================  ==================================================================

The same run rebuilt release 1.1's partition and top, which release 1.2's checkout holds as
released, equal to release 1.1's release run (``release-4``). Release 1.0 was not rebuilt
for release 1.3, and neither release was rebuilt from its own commit here.

Spare cells
-----------

A cluster holds two ``SDFHx1``, one ``DLLx1``, four ``INVx1``, two ``BUFx2``, two each of
``NAND2x1`` and ``NOR2x1``, one each of ``AOI22x1``, ``OAI22x1``, ``AO32x1`` and ``XOR2x1``,
and its own ``TIELOx1`` and ``TIEHIx1``: 19 cells, 2.29 um2. The clusters are placed by
``flow/common/spares.tcl`` in the global placement stage, before the placer runs.

The first try (``spares-1``) put a cluster as near as the rows allowed to each point of a
square grid. At a pitch of 21 um the partition got 24 clusters, and at 24 um the top got 50,
3.6% of its cell area: grid points inside the ring macros all moved to the macros' edges, and
the band's south strip, 35 um high, took two rows of clusters where one reaches it. The
placement became a greedy cover instead (``spares-2``): rows are sampled every 3 um on every
eighth row, candidate places lie every 6 um on the same rows, and each cluster goes where it
covers the most samples that no cluster covers yet within 23 um (25 um less the sampling
step), until every sample is covered. That gave 13 clusters in the partition and 26 to 29 at
the top.

The west end of the top carries a change of release 1.2's size (review B3). With three flops
and twelve AO32 in every cluster that starts west of 55 um (``spares-3``), the top had eight
such clusters, 24 flops and 96 AO32 there, and the spares took 2.14% of its placed cell area,
which the floorplan check failed against 2%. Now the clusters are placed plain and the
west-end clusters share 16 flops, 70 AO32, two latches and four inverters evenly, each
holding its share beyond the plain content on the row stretch beside it (``spares-4``):

==========================  ===================  ======================================
Figure (placed layouts)     ``rglru_part``       ``rglru_top``
==========================  ===================  ======================================
clusters                    13 (247 cells)       26, 8 in the west end (558 cells)
share of cell area          0.66%                1.97%
farthest register           24.6 um              23.4 um
west end                    none                 16 flops, 72 AO32, 8 latches, 32 inverters
==========================  ===================  ======================================

The spare flops are don't-touch from the start. Their clock pins sit on the cluster's tie
net, not on a clock net, so the tree builder never reached them and stopped on none.

The plan expected about 25 clusters in a partition and 20 at the top. The partition's cell
area is one block between its macros, so fewer clusters reach it. The top's band and ring
channels are long and narrow, so more are needed.

Exclusions and their checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement gate (``check_timing_setup`` in ``flow/common/platform.tcl``) runs
``check_setup`` without its unclocked-register part, and lists every register clock pin
without a clock itself. Pins of ``spare_*`` instances are counted apart, and any other fails
it. On the partition it reads ``unclocked register pins: 39 of spare cells, 0 others``. With
one real flop's clock cut (``tests/faults/unclocked_flop.tcl`` on the placed database) it
stopped::

    unclocked register pins: 39 of spare cells, 1 others
      bist_addr_q[0]$_DFF_P_/CLK
    Error: unclocked_flop.tcl, 18 timing setup is incomplete

The stitch takes its flops from ``scan_flops`` (``flow/common/scan.tcl``), every ``SDFH*``
but ``spare_*``. The hand-off's chain trace leaves spares out of its coverage and fails on a
spare that a chain passes. With ``tests/faults/spare_on_chain.tcl`` stitching
``spare_0_sdfh_0`` into partition chain 0 it stopped at the spare's tied clock::

    Error: chains.tcl, 207 clock of net spare_0_low comes from spare_0_tielo_0
    (TIELOx1_ASAP7_75t_L), which is no buffer, inverter or clock gate

The floorplan check's spare items and the faults they were seen to fail on are in
doc/floorplan.rst, section Floorplan check.

A chain trace that stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first hand-off of the new top stopped with ``chain break after u_part3/scan_out[2]: 0
chain inputs on net scan_out_2_inner``. Timing repair had put a ``CKINVDCx16`` on the link
from the last partition into chain 2's end flop, behind an ``INVx4`` and a ``BUFx6f``, and
the trace took only ``INV*`` cells for inverters. It now takes ``CKINV*`` too.

Sign-off of the partition with spares
-------------------------------------

Before the whole runs, ``signoff run signoff/rglru_part.toml --only structure,equiv,rtl`` on
a partition with spares (run ``try-part-spares``) passed ``equiv`` and ``rtl`` and failed
``structure`` on the spare latches::

    fail latch: 24 latches not listed under [[allow]] what = "latch": spare_0_dll_0, ...

They are listed with a reason under ``[[allow]]`` at both levels. Spare flops, gates and tie
cells needed no entry, so no ``tool:`` row and no RTL fallback was needed. A whole sign-off
of that partition (run ``try-part``) then gave SIGNOFF PASS.

Power in the views
------------------

``make part-power-views`` writes the partition's views to ``build/rglru_part/views/`` from
its sign-off report and our own power runs at SS and FF, after the partition's sign-off and
before the top's, which reads them. ``make top-power-views`` writes the top's after its
sign-off. The abstract that the top is laid out with stays as it was, so the top's stages do
not run again. What each value holds and which run gives it is in doc/handoff.rst, section
Power in the timing views. The round trip in ``rel-1.3-record``::

    u_part0    rglru_part     800.00     26.7647    0.4580     27.2227    27.2227    +0.00
    POWER ROUND TRIP PASS
    u_top      rglru_top      800.00    185.0941    2.8959    187.9899   187.9899    -0.00
    POWER ROUND TRIP PASS

and with ``POWER_CHECK_SCALE=2`` on the same views::

    u_part0    rglru_part     800.00     53.5294    0.4580     53.9874    27.2227   +98.32
    POWER ROUND TRIP FAIL: an instance lies more than 1% from its level's sign-off power
    u_top      rglru_top      800.00    370.1882    2.8959    373.0840   187.9899   +98.46
    POWER ROUND TRIP FAIL: an instance lies more than 1% from its level's sign-off power

The top's sign-off must read the same power and drop with the partitions priced from their
views as with each partition's own run. A scratch copy of the top's configuration with the
partition's abstract (no power) in place of its power views, run as ``signoff run ...
--only power,ir`` on the same layout (run ``nopower-1.3``), gave:

=====================  ==============  ============================
Figure                 Without power   With power (rel-1.3-record)
=====================  ==============  ============================
``power_mw``           187.9893        187.9899
``macro_power_mw``     175.2436        175.2443
``leakage_power_mw``   1.0640          2.8959
VDD drop               1.6514%         1.6514%
VSS drop               1.724%          1.724%
summed drop            2.251%, 2.365%  2.251%, 2.365%
=====================  ==============  ============================

The run without power says ``each rglru_part counts with the 27.22 mW of its own run``, and
the run with it no longer does. Leakage rises because the partitions' leakage now counts as
leakage. The summed drop is ``scripts/ir_sum.py`` on each report with the record run's BIST
power.

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` on ``7f27e64`` in the working checkout
(run ``rel-1.3-record``, 73 minutes, with the CI rehearsal beside it for 18 of them)::

    SIGNOFF PASS rglru_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rglru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  slack        84 of 84 items passed, 457 s
    PASS  ir           2 of 2 items passed, 953 s
    PASS  drc          3 of 3 items passed, 1831 s
    POWER ROUND TRIP PASS
    longest 990, shortest 985, spread 0.51 % (limit 2 %)
    CHAIN BALANCE PASS
    shift part: SCAN SHIFT PASS, simulator exit status 0
    shift top: SCAN SHIFT PASS, simulator exit status 0
    reset netlist: RESET X CHECK PASS, simulator exit status 0
    bist pass: BIST PASS, simulator exit status 0, 51 s
    BIST FAULT DETECTED, flags 5 10
    PASS ir_sum
    size breakdown: FAIL: rglru_part: 39 registers, macro pins or ports match no unit, such as
      spare_0_dll_0, spare_0_sdfh_0, ...

The size breakdown traced every register of the final netlist to a unit and found the
spare flops and latches in none. Spares drive nothing and read only their own tie nets, so
the breakdown now leaves them out of the final netlist's cones and counts them among the
placed kinds. Its tables in doc/spec.rst were then generated again from these layouts, and
``make size-breakdown`` passes on them (4 x 30,376 + 20,587 = 142,091 placed instances).
``tap_ctrl`` synthesizes to 201 cells, so ``size_tap_ctrl`` stays in signoff/pending.

Sign-off's worst items at the top read::

    setup/func/SS   0.13498 ns, scan_lockup_21_1/Q to u_part0/scan_in[21]
    hold/func/SS    0.024613 ns, u_op_sched.dispatch_gr[109]$_DFF_P_/QN to u_op_sched.dispatch_x[102]$_DFF_P_/SI
    drop/VDD        1.6514 % (at most 2), 11.6 mV at u_kv_ring.g_pair[1].u_pair.wr_data_q[167]$_DFF_P_
    drop/VSS        1.724 % (at most 2), 12.1 mV at u_kv_ring.g_pair[1].u_pair.wr_data_q[238]$_DFF_P_

and the partition's::

    setup/func/SS   0.047088 ns, g_lane[1].u_lane.u_loop.s2_aligned[1]$_DFF_P_/QN to g_lane[1].u_lane.u_loop.s3_leading_zeros[3]$_DFF_P_/D
    hold/func/FF    0.005953 ns
    drop/VDD        0.149 % (at most 0.4)
    drop/VSS        0.16814 % (at most 0.4), 1.18 mV at u_decay.u_mem_clock_buffer

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean clone of ``0b33cdd`` with an
empty build folder (run ``release-6``, 80 minutes, with the second CI rehearsal beside it
for 17 of them)::

    PASS  faults       1 of 1 items passed, 57 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rglru_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       4 of 4 items passed, 84 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rglru_top: 31 passed; not applicable: frozen, antenna, rebuilt
    POWER ROUND TRIP PASS
    CHAIN BALANCE PASS
    bist pass: BIST PASS, simulator exit status 0, 63 s
    BIST FAULT DETECTED, flags 5 10
    PASS ir_sum
    size breakdown: PASS

Every project check passed: scan shift and capture of both levels, the reset simulations,
BIST through the TAP and its fault run, the drop sum, flat timing, the design figures, the
hold classes, the power round trip, the hand-off views with their SDC check, and the size
breakdown against doc/spec.rst. The layouts and views equal the recording run's byte for
byte (SHA-256):

=========================================  ==================================================================
File                                       SHA-256 in rel-1.3-record and release-6
=========================================  ==================================================================
rglru_part/final/rglru_part.def            6679e75b8a414e84f6d59270c81c706080bd6026584189cf19a9176ddda0e13f
rglru_part/final/rglru_part.gds            dcee617ff3e5e1ae93c4afc9e0b301836cf73f9bd9615bea62cd5cd32ae9287e
rglru_part/abstract/rglru_part.lef         86b914b8326ac131e09db6c1011e67d3de01e477dbf5ad991c6ea8af63d4d6d6
rglru_part/abstract, slow Liberty          6b040f38d24ee5ff14348abd315ecaf003f068b2fed7779a95a19a5ffbfed6dc
rglru_part/abstract, typical Liberty       2e1c06d4dfd652bd8bae17fc613ba77648ef5903ea67d5c385e0888b130b68e8
rglru_part/abstract, fast Liberty          1ba9cf797a6b3b4f9210641b0c1c73d2ef2cdbc6e60be7c0424381011b7b2f39
rglru_part/views, typical Liberty          6b12f7dc5fde32b55b25953e705fe9c971a4a3783fc1478fffeb334140230e39
rglru_top/final/rglru_top.def              29b25183110bef692b2f275665072ff953370b05d3a14606228d0f6e096063a0
rglru_top/final/rglru_top.gds              8b27021d78926a9b16dd6fd2cca009505ccb31a4c7debb3d995ffeacea3c65bf
handoff/rglru_top, typical Liberty         fe0f85c5841168718e37323e1dd2b1077784e82203207df3692497c6ade87b9a
=========================================  ==================================================================

The partition's abstract LEF is release 1.2's byte for byte: the spares change no pin and
the LEF obstructs every layer it uses.

Before and after
----------------

=================================  ==============================  ===============================
Figure                             Release 1.2 (release-5)         Release 1.3 (rel-1.3-record)
=================================  ==============================  ===============================
placed instances                   140,168 (4 x 30,046 + 19,984)   142,091 (4 x 30,376 + 20,587)
placed instances without spares    140,168                         140,545 (4 x 30,129 + 20,029)
spare cells                        none                            247 a partition, 558 top
cell area (sign-off)               4,592.9 um2 partition,          4,629.2 um2 partition,
                                   3,535.5 um2 top                 3,609.1 um2 top
utilization, routed                56.1% partition, 56.4% band     56.4% partition, 56.5% band
setup, every mode, SS              +51.2 ps partition,             +47.1 ps partition,
                                   +138.4 ps top                   +135.0 ps top
hold, every mode, FF               +5.3 ps partition, +6.0 ps top  +6.0 ps partition, +7.4 ps top
flat timing, every mode            setup +41.9 ps, hold +5.5 ps    setup +41.3 ps, hold +6.0 ps
power on the workload              27.34 mW partition,             27.22 mW partition,
                                   188.51 mW top                   187.99 mW top
summed drop at 1.25 x peak         2.24% VDD, 2.37% VSS            2.25% VDD, 2.37% VSS
scan chains                        985 to 1,000 flops (1.52%)      985 to 990 flops (0.51%)
hold buffers, worst mode           1.51% partition, 2.63% top      1.52% partition, 2.70% top
SLVT share                         15.1% partition, 1.3% top       12.0% partition, 1.0% top
=================================  ==============================  ===============================

Release 1.2's top was release 1.1's with the ECO drawn in. Release 1.3's top is laid out
anew, so its chains are balanced again and its placement differs throughout.

CI
--

``.ci/run`` on a clean clone of ``7f27e64`` with an empty HOME (run ``ci-rehearsal-1``)
passed 6 of 6 steps in 18 minutes, while the recording run held six threads. On ``ad3137e``
(run ``ci-rehearsal-2``, beside the release run) it passed 6 of 6 in 17 minutes. The ECO's
own step left CI with its configuration.

Not run or not checked
----------------------

* No metal-only change was made on the spares. The hand-off notes describe how one is
  configured, and ``signoff validate`` read a scratch copy of that ``[frozen]`` table
  without judging its values.
* Don't-touch on the spares is set by the flow and not seen by the floorplan check, since a
  DEF does not carry it.
* The top's spare share is over the plan's 1% (1.97% placed), and the partition has 13
  clusters where the plan expected about 25.
* Releases 1.1 and 1.0 were not rebuilt for this release.
