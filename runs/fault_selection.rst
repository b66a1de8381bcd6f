Fault selection in the gate-level views
=======================================

Release 1.1 failed its release run on one item, the partition's gate simulation of the
``macro_fault`` run (runs/release_1_1.rst). This record covers the cause, the change to
the testbench and the macro models, and the runs that judged it. The layouts did not
change.

Cause
-----

The bench and the macro models named a faulty macro by a piece of its RTL instance path
(``u_part2.g_lane[0]``, ``u_part1.u_decay``), and a model took the fault when its own path
contained that piece. Sign-off's gate simulation flattens a level's netlist and writes
each flattened instance under a name of its own: the state macro of lane 4 becomes
``u_part2.u_g_lane[0].u_lane.u_sram.u_mem`` and the decay macro of partition 1
``u_part1.u_u_decay.u_mem``. In the partition's netlists no piece of path named one macro
in both views, and the bench's own check, which demands exactly one RTL macro for each
entry, ruled out naming both forms. The models therefore placed no partition fault, and
BIST flagged only the ring macro::

   fail final/test=macro_fault,...: fails from seed1, seed2, seed3, ones: BENCH FAIL
   MBIST_STAT 0000000000000022 after the BIST procedure, expected 0000000000084022

At the top the partitions are simulated from RTL, and the flattened top writes them as
``u_u_part0`` to ``u_u_part3``, which still contain ``u_part2.g_lane[0]``, so the same run
passed there.

Change
------

* An entry now names consecutive levels of the instance path, and each of its levels
  matches a path level that equals it or ends with it. ``u_part2.g_lane[0]`` then selects
  the same macro in the RTL (``u_part2.g_lane[0]``), in the partition's netlists
  (``u_part2.u_g_lane[0]``) and in the top's (``u_u_part2.g_lane[0]``). The entries of the
  ``macro_fault`` run did not change.
* The three models share the selection in ``model/macros/macro_fault_pkg.svh``. Each model
  counts what every entry selected, and at the first clock edge after time 0 the run
  stops if an entry selected no macro or more than one. Before, a model could only see two
  entries that named itself, and an entry that selected nothing in a netlist went unseen
  until BIST's flags differed.
* The bench applies the same rule to its 20 RTL paths at time 0, as before.
* Reads, writes and the handling of unknown controls are unchanged, and the stuck bit acts
  as before. ``tests/faults/stuck_state_bit.patch`` was written again for the new lines.
* ``tb/unit/macros/run.sh`` runs the three models under RTL and flattened names with good
  and bad entries.

Results
-------

``signoff run --only lock,design,bench,coverage,mutants,gatesim`` at both levels on
commit ``9b9e3b7`` (run folders build/signoff/f15b_part and f15b_top):

===============================  ========================  ========================
Check                            Before (release-3)        After
===============================  ========================  ========================
partition gatesim                22 of 24 items            24 of 24
top gatesim                      24 of 24                  24 of 24
partition bench                  15 of 15                  15 of 15
top bench                        17 of 17                  17 of 17
partition coverage               97.8% lines, 97.3%        97.8%, 97.3%
top coverage                     98.5%, 95.9%              98.5%, 95.9%
partition mutants                28 of 30, 20 of 20        28 of 30, 20 of 20
top mutants                      30 of 30, 18 of 20        30 of 30, 18 of 20
===============================  ========================  ========================

The survivors are the same (partition 13 and 19, top 90 and 104), so tb/README.rst keeps
its list. ``make port-compare`` gave 12 of 12 runs equal to release 1.0, and ``make
bist-sim-fault`` still reports exactly flags 5 and 10.

Bad entries
-----------

Each view stops the run on an entry that selects several macros or none. The bench's check
comes first, at time 0::

   view                     entry               exit  first line
   RTL (bench)              g_lane[0]           1     BENCH FAIL +stuck_macro entry g_lane[0] names 4 macros, not one
   RTL (bench)              u_part5.g_lane[0]   1     BENCH FAIL +stuck_macro entry u_part5.g_lane[0] names 0 macros, not one
   partition, synthesized   g_lane[0]           1     BENCH FAIL ... names 4 macros, not one
   partition, synthesized   u_part5.g_lane[0]   1     BENCH FAIL ... names 0 macros, not one
   partition, final         g_lane[0]           1     BENCH FAIL ... names 4 macros, not one
   partition, final         u_part5.g_lane[0]   1     BENCH FAIL ... names 0 macros, not one
   top, synthesized         g_lane[0]           1     BENCH FAIL ... names 4 macros, not one
   top, synthesized         u_part5.g_lane[0]   1     BENCH FAIL ... names 0 macros, not one
   top, final               g_lane[0]           1     BENCH FAIL ... names 4 macros, not one
   top, final               u_part5.g_lane[0]   1     BENCH FAIL ... names 0 macros, not one

The models' own check was seen to stop the run in a copy of the bench without its check,
on the RTL and on the partition's final netlist::

   RTL, g_lane[0]:          [1000] %Fatal: macro_fault_pkg.svh:125: ... +stuck_macro entry g_lane[0] selects 4 macros, not one
   RTL, u_part5.g_lane[0]:  [1000] %Fatal: macro_fault_pkg.svh:125: ... +stuck_macro entry u_part5.g_lane[0] selects 0 macros, not one
   partition, final netlist, g_lane[0]:
     rglru_tb.dut.u_part0.u_g_lane[0].u_lane.u_sram.u_mem: read bit 54 of word 70 stuck at 0
     (the same for u_part1 to u_part3)
     [1000] %Fatal: macro_fault_pkg.svh:125: ... +stuck_macro entry g_lane[0] selects 4 macros, not one
   partition, final netlist, u_part5.g_lane[0]:
     [1000] %Fatal: macro_fault_pkg.svh:125: ... +stuck_macro entry u_part5.g_lane[0] selects 0 macros, not one

and in the unit harness, under Verilator and the simulator::

   PASS +stuck_macro=u_mem ... -> entry u_mem selects 2 macros, not one
   PASS +stuck_macro=u_part1.u_decay ... -> entry u_part1.u_decay selects 0 macros, not one
   PASS +stuck_macro=u_decay,u_mem ... -> two stuck bits named for one macro
   FATAL: model/macros/macro_fault_pkg.svh:125: +stuck_macro entry u_mem selects 2 macros, not one

The first version of the change checked at the first rising edge, and the bench gives one
at time 0, before every model had made its selection. A wrong count was possible there,
though every run passed. The check now waits for the first edge after time 0
(commit ``9b9e3b7``), and the runs above are from that commit.

tap_ctrl
--------

``tap_ctrl`` has 199 cells in release 1.1 against 192 in release 1.0, with the same RTL
and the same 46 registers. We synthesized release 1.0's top again from ``6cfddb5`` (192
cells in ``tap_ctrl``, as recorded) and attributed the cells of both netlists by the
registers they reach. The difference is all in the 32-bit data register's capture and
shift select: 94 cells against 80, with 8.43 against 8.33 um2. Synthesis at high effort
writes it as AND-OR gates (15 ``AO332``, 3 ``AO221``) on the true outputs of the QN-only
flops, which takes 47 inverters, where the default effort used OR-AND gates (11
``OA222``, 12 ``OA332``) on the complements with 29. The other cones lost 7 cells, and
the unit's area fell from 27.9 to 27.7 um2. The top's layout is not rebuilt for this job,
so ``size_tap_ctrl`` stays in signoff/pending with this cause.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean clone of commit ``9b9e3b7``
with an empty build folder (run ``release-4``) took 76 minutes. DEF and GDS of both levels
are byte for byte those of the recording run of ``2c37786`` and of the first release run
of ``ebe09f8`` (SHA-256 compared: partition DEF ``e1b9755a``, GDS ``5832e0a1``; top DEF
``6c5fbb6a``, GDS ``6288cd2d``)::

   PASS  gatesim      24 of 24 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 976 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 58 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rglru_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       4 of 4 items passed, 77 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rglru_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every project check passed in the same run::

   HANDOFF SDC CHECK PASS
   longest 990, shortest 985, spread 0.51 % (limit 2 %)
   shift part: SCAN SHIFT PASS, shift top: SCAN SHIFT PASS
   capture part: SCAN CAPTURE PASS, capture top: SCAN CAPTURE PASS
   reset rtl: RESET X CHECK PASS, reset netlist: RESET X CHECK PASS
   bist pass: BIST PASS (failing flags: none)
   bist fault: BIST FAIL, failing flags: 5 10 (the expected ones)
   VDD 0.165 + 1.625, at peak x 1.25 2.237 %; VSS 0.158 + 1.735, 2.366 % (limit 3.0); PASS ir_sum
   flat timing: func slow +41.9 ps setup, func fast +5.5 ps hold, PASS in every mode
   slvt share 15.1 % and 1.3 %; hold buffers 1.51 % and 2.65 % at most
   size breakdown: PASS

The figures equal those of the recording run (runs/release_1_1.rst): setup +51.2 and
+138.4 ps at SS, hold +5.3 and +6.0 ps at FF, power 27.34 and 188.50 mW, 140,069 placed
instances. Release 1.1 is signed off with this run.

The CI steps (``.ci/run`` on a clean clone of ``9291ff4`` with an empty HOME) passed 6 of
6 in 11.9 minutes. A first try of that rehearsal with an empty environment failed at
synthesis, because the layout flow's location comes from the machine's environment
(``FLOW_HOME``), which CI keeps.
