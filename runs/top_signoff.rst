Top sign-off
============

We ran the whole sign-off command on the routed top (``make gds-top``), with the four
partitions as the abstract of the routed partition that had given SIGNOFF PASS.

First run
---------

Every check that read the final netlist stopped, because the ``hclk`` delay chain named a
net and a buffer alike (``hclk_delay_0``)::

   ERROR rtl          0 of 1 items passed, 9 s
           error run: yosys exited with 1: .../layout/final.v:83935: ERROR: Cannot add cell `\hclk_delay_0' because a signal with the same name was already created

The nets are now ``hclk_delay_net_N``.

Second run
----------

24 checks passed, among them ``slack`` (84 of 84 items, every mode at SS, TT and FF),
``clocks``, ``electrical``, ``routing``, ``lvs``, ``drc``, ``gatesim``, ``coverage``,
``mutants`` and ``levels``. Setup was +134.9 ps and hold +6.9 ps. Six checks failed::

   FAIL  structure    fail latch: 25 latches not listed ...; fail unread_input: htrans[0]
   FAIL  crossings    fail unlisted/func: 529 crossings with no [[crossing]] entry ...
   FAIL  equiv        fail macros: 24 of 2904 macro inputs differ from the synthesised netlist: u_part0/scan_in[0], ...
   FAIL  rtl          fail macros: 24 of 2904 macro inputs differ from the RTL: u_part0/scan_in[0], ...
   FAIL  ir           fail drop/VSS: 2.0584 % (at most 2), 14.4 mV at output4991 (92.205, 295.38)
   ERROR record       runs/signoff.csv has no row for rglru_top

Causes and fixes:

* ``structure``. The lockup latches are listed, and ``htrans[0]`` is unread because SEQ and
  NONSEQ transfers are served alike.
* ``crossings``. Every crossing of the design now has an entry with its scheme: the
  two-flop synchronizers of status, BIST and the decay handshake, the decay address and
  word qualified by the handshake, the reset pins into their synchronizers, ``trst_n``,
  and the scan path into ``u_part0``.
* ``equiv`` and ``rtl``. The scan stitch feeds each partition's ``scan_in`` from the top's
  segment before it, where the RTL passes ``scan_in`` straight through. Those pins are now
  listed as rewired under ``[[inserted]]``.
* ``ir``. This run fed the grid over its whole M9 straps, because the configuration named
  no sources. The configuration now takes the bump feed points that the floorplan writes
  (``scripts/bump_sources.py``), as the power plan asks.

Third and fourth runs
---------------------

The third run showed two more faults. In capture mode ``test_mode`` bypasses the reset
synchronizers, so the reset entry now covers func and bist only, and shift and capture have
an entry of their own. ``[[inserted]]`` takes only ports, so the partitions' ``scan_in``
pins are held at 0 in both designs instead, which is what shift-free modes see.

The fourth run (the configuration of this commit) gave SIGNOFF OPEN, with 27 checks passed
and three open items, each in ``signoff/pending``::

   OPEN  crossings    12 of 13 items passed
           fail reset/rst_n: rst_n to part_bist_fail_q[0][0]: stage 1 of 2 (part_bist_fail_q[0][0]) must feed one flip-flop of its own clock and nothing else ...
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.7004 % (at most 2), 18.9 mV at _23236_ (251.667, 295.65)
           fail drop/VSS: 3.1047 % (at most 2), 21.7 mV at _23236_ (251.667, 295.38)
   SIGNOFF OPEN rglru_top (not signed off): 27 passed; open: crossings, ir, record

==============================  ===============  ===============
Figure                          Second run       Fourth run
==============================  ===============  ===============
checks passed                   24               27
setup slack, every mode, SS     +134.9 ps        +134.9 ps
hold slack, every mode, FF      +6.9 ps          +6.9 ps
static drop, worst rail         2.06% (straps)   3.10% (bumps)
power (workload)                189.5 mW         189.5 mW
==============================  ===============  ===============

With the bumps as sources, the drop rises from 2.06% to 3.10%, worst at the north edge
between bump rows, farther from a bump than any point of the partitions. The grid needs a
denser M7 and M8 and M9 straps between the bump rows, which is not tried yet. Why the reset
check takes the BIST flag registers for a synchronizer's first stage of ``rst_n`` is not yet
diagnosed.

Fifth run
---------

Two changes went in before this run, each judged first by a sign-off run of its own
group on the new layout:

* Grid. M8 and M9 carried one VDD and one VSS strap through each bump row and column, 50 um
  apart, so the thin M9 (0.4 ohm a square) spread each bump's current alone. The straps
  now alternate VDD and VSS every 5 um over the whole die, five pairs a bump pitch. M8 and
  M9 carry no signals, so this costs no routing. ``signoff --only ir`` gave 1.35% on VDD
  and 1.59% on VSS, against 2.70% and 3.10% before.
* Reset crossing. The synthesized bypass multiplexer of the reset synchronizer was an
  OA222 with a consensus term, so ``rst_n`` reached every register on the core reset
  through a pin that ``test_mode`` at 0 does not block. The sign-off check took those
  registers for first stages of a synchronizer. The pin's AND term is now a kept net of
  its own, and ``signoff --only crossings`` passed 13 of 13 scheme items.

The whole run (``--record``) then gave SIGNOFF FAIL with 27 checks passed::

   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 2 pins over; worst _23010_/A1 0.3298 ns (at most 0.32), _23009_/Y 0.3202 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed
           fail rglru_part: build/signoff/rglru_part/report.json says PASS, but changed since: rtl/rglru_reset_sync.sv

The slew miss is an ``INVx1`` driving a long routed wire that only placement's repair had
seen. Global route now repairs slew and load again on the routed lengths with a 10%
margin, which resized 1,102 cells and added 1,351 buffers (+0.1% of area), and
``signoff --only electrical,slack`` passed 25 of 25 and 84 of 84 items on that layout. The
partition was signed off again on the changed RTL (SIGNOFF PASS, 28 checks, the same
layout and figures).

Sixth and seventh runs
----------------------

The sixth run, on the layout with the slew repair, was stopped when flat timing of that
layout read two ``clk`` to ``hclk`` synchronizer inputs at -4.2 and -3.8 ps of hold in
shift and capture at FF (sign-off read the worst of them at +0.7 ps). Global route now
repairs hold on the ``clk`` and ``hclk`` crossings with 10 ps more margin, and flat timing
then read +4.7 ps there.

The seventh run (``--record``, commit ``a67eefc``) gave SIGNOFF PASS::

   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
           1.4567 % (at most 2), 10.2 mV at u_kv_ring.g_pair[1].u_pair.g_macro[1].u_ram.u_mem_clock_buffer (176.418, 295.65)
           1.6004 % (at most 2), 11.2 mV at u_kv_ring.g_pair[1].u_pair.g_macro[1].u_ram.u_mem_clock_buffer (176.418, 295.38)
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS rglru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  =============  =============  =============
Figure                          Fourth run     Fifth run      Seventh run
==============================  =============  =============  =============
checks passed                   27             27             29
setup slack, every mode, SS     +134.9 ps      +140.2 ps      +113.9 ps
hold slack, every mode, FF      +6.9 ps        +0.5 ps        +7.2 ps
static drop, VDD / VSS          2.70 / 3.10%   1.35 / 1.59%   1.46 / 1.60%
placed instances                28,344         not kept       29,044
hold buffers, share of cells    9.99%          8.80%          8.75%
==============================  =============  =============  =============

The slew repair alone (sixth layout, ``--only electrical,slack``) gave setup +125.6 ps and
hold +0.7 ps, both at the clk to hclk synchronizer inputs in shift, which the larger hold
margin of the seventh layout then raised. Four mutants survive at the top (three BIST-related, one partition
decay address bit), which the pins cannot tell apart (tb/README.rst). The run took 46
minutes on six threads, most of it in ``drc`` and ``mutants``.

Eighth run
----------

Run 8 is the layout of runs/top_hold.rst: hold repair only at the ends that miss, the
delay cells for hold, the input ports with 6 ps more margin and the hold ECO on the routed
wires. Its whole sign-off (``--record``, commit ``5c48105``) passed 28 checks and failed one::

   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: padding (4): u_part0, u_part1 and 2 more

The ECO locked every placed cell around its legalization and then set them all to
PLACED, so the partitions, the ring macros and the taps lost their FIXED status, and the
placement check took the partitions for movable cells beside their halo. The ECO now
restores each cell's own status. The rebuilt DEF differs from the failing one only in
those status words, and ``--only placement`` then passed 4 of 4 items (commit
``40628a8``). The other figures of the run stand for the same geometry::

   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
           1.4257 % (at most 2), 9.98 mV at _24153_ (92.07, 295.65)
           1.5797 % (at most 2), 11.1 mV at _23235_ (176.499, 295.38)
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed

==============================  =============  =============
Figure                          Seventh run    Eighth run
==============================  =============  =============
checks passed                   29             28 + placement
setup slack, every mode, SS     +113.9 ps      +106.6 ps
hold slack, every mode, FF      +7.2 ps        +8.4 ps
static drop, VDD / VSS          1.46 / 1.60%   1.43 / 1.58%
placed instances                29,044         26,566
cell area                       4,132.2 um2    3,894.9 um2
hold buffers, share of cells    8.75%          3.39%
mutants, all / control          90.0 / 95.0%   100 / 95.0%
coverage, lines / branches      98.6 / 95.6%   98.6 / 95.6%
die area (goal 114,100 um2)     113,549 um2    113,549 um2
==============================  =============  =============

The mutant score rose with the bench's faulty-macro run (tb/README.rst). One control
mutant survives, ``bist_we_q`` reset to 1 in a partition, which only acts while BIST is
enabled and the same reset holds BIST off. The run took 44 minutes on six threads.

Release run
-----------

The release run on a clean checkout of commit ``1e70b69`` (runs/release.rst) rebuilt the
same DEF and GDS and gave, at the release bars::

   PASS  placement    4 of 4 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rglru_top: 31 passed; not applicable: frozen, antenna, rebuilt
