Hold repair at the top
======================

The signed-off top of run 7 carried 4,255 hold buffers, 361.5 um2 or 8.75% of its cell
area, against 5.16% and 5.59% in runs 3 and 5 and a limit of 10% in every mode. Global
route alone added 2,141 of them while only 61 endpoints missed hold there::

   [INFO RSZ-0046] Found 61 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -12.054 | -216.685 | u_op_sched.decay_data_q\[29\]$_DFFE_PP_/D
       final |     930 |    2141 |            0 |    +0.2% |   7.523 |   0.000 | u_kv_ring.head_data\[169\]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 2141 hold buffers.

Classes
-------

``make hold-classes`` (scripts/hold_classes.tcl) follows every chain of hold buffers in
the routed top to the pin it serves. A pin on a partition, a ring macro, a lockup latch
or a scan input gives its class directly. Past a gate, the endpoint with the least hold
slack decides, and its worst hold path tells an input port, a crossing between clocks or
a register of the same clock. A buffer counts as timed in a mode when its output lies on
a hold-timed path there. The figures below are func and shift at the fast corner. bist
reads as func, capture as shift, and the slow corner gives the same counts with larger
slack.

==============================  =======================  =======================
Class                           run 7 (signed off)       run 8
                                pins, buffers, um2       pins, buffers, um2
==============================  =======================  =======================
input ports                     781, 2,585, 225.9        696, 731, 63.4
register to register (clk)      396, 697, 56.7           118, 125, 9.5
scan, flop to next SI           526, 730, 58.6           902, 914, 55.6
ring macro inputs               114, 170, 14.4           0, 0, 0
crossings clk and hclk (shift)  69, 249, 20.4            68, 74, 6.4
other (hclk, tck, outputs,      84, 73, 5.9              80, 45, 3.7
lockup latch, untimed)
all hold buffers                4,255, 361.5 (8.75%)     1,815, 132.1 (3.39%)
==============================  =======================  =======================

Causes
------

* The hold repair padded every end that met its margin narrowly as well as those that
  missed it. At global route 61 ends missed, and the padding of the others took the
  rest of the 2,141 buffers. Most of them sat on the west input pins.
* The input ports are the largest real class. Their minimum delay is 0 from the
  register nearest the mean clock arrival, and the path from the pin to its register
  shares no clock path with that register, so the 5% derate of both clock paths and
  10 ps of uncertainty leave each bit about 10 ps short at FF with no buffer.
* Sign-off's extraction puts the pin registers' clock up to 7 ps later against the
  reference register than the flow's. A layout that met the margin in the flow missed
  hold at sign-off by 5.6 ps on ``op_x[91]`` (trial A below).
* The flow estimated hold on global-route parasitics. Ends that met 5 ps there came out
  up to 18 ps short on the routed wires, most of them crossings between ``clk`` and
  ``hclk`` in the test modes.
* The ring macros were not a cause in run 7 (170 buffers). Their clock aim keeps them
  ahead of their drivers, and in run 8 they need none.

Fixes
-----

All in flow/rglru_top (cts.tcl, grt.tcl, a new stage eco_hold.tcl, settings.tcl):

* ``repair_timing -hold -hold_missed_only`` after the tree and at global route, so that
  only the ends that miss 5 ps are mended.
* The delay cells ``HB1xp67`` to ``HB4xp67`` are freed for hold repair alone. The
  dont_use list bars them elsewhere. ``HB4xp67`` gives 28.5 ps at FF for 0.102 um2,
  against 11.0 ps for 0.073 um2 of ``BUFx2``.
* The input ports are repaired against an edge 6 ps earlier (``input_hold_margin``),
  at global route and in the ECO.
* A hold ECO on the routed database (stage ``9_eco``) extracts the routed wires and
  mends the ends under 10 ps, crossings and inputs with their extra margins. Placed
  cells stay locked, new buffers are legalized around them, and only the changed nets
  are routed again.

Trials
------

Each trial ran the top's stages from the tree to the final layout on the placement of
run 7, and sign-off's ``slack`` check on the result (``--only slack``).

=====  ==========================================  =======  ======  ==========  ==========
Trial  Change                                      Buffers  Share   Setup SS    Hold FF
=====  ==========================================  =======  ======  ==========  ==========
run 7  as signed off                               4,255    8.75%   +113.9      +7.2
A      missed ends only, 5 ps                      1,977    4.28%   +116.4      -5.6
B      missed ends only, 12 ps                     none     none    not run     not run
C      as B, with delay cells                      2,631    4.59%   +122.9      -2.0
D      as A, with a 10 ps ECO on routed wires      2,795    5.74%   +116.4      +4.7
E      as D, with delay cells throughout           1,704    3.18%   +108.3      +2.9
F      as E, inputs 6 ps more                      1,815    3.39%   +106.6      +8.4
=====  ==========================================  =======  ======  ==========  ==========

B stopped at the 10% cap on hold buffers after the tree. A and C failed at sign-off on input ports and on ``clk`` to ``hclk`` synchronizer inputs
in shift and capture, which is what led to the ECO and the input margin. F is run 8:
the whole flow rebuilt from the committed scripts gave the same DEF.

Run 8
-----

The figures of run 8's whole sign-off and of the project checks stand in
runs/top_signoff.rst and runs/project_checks.rst. What limits the share now is the
input ports (731 buffers, 1.63%) and the scan shift paths (914 buffers, 1.43%), both
real hold requirements at FF. The worst setup path is the same in both runs, a lockup
latch into ``u_part0/scan_in[21]`` in func, and its slack went from +113.9 to
+106.6 ps. We did not trace which change moved it.
