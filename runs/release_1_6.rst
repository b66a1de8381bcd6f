Release 1.6: reset and TAP repairs
==================================

Release 1.6 repairs five faults of the top's reset and TAP logic and one constraint, in both
grades, and lays the top out again in every layer by the released flow. The RTL change is
``repair/rtl.patch`` on release 1.4's patched copy (after the grade's patches in the 900 MHz
grade), the bench change ``repair/bench.patch``, and the IDCODE of each grade a patch of its
own. The partitions are untouched.

Faults and repairs
------------------

* ``trst_n`` started BIST. The TAP's start was a toggle that ``trst_n`` cleared on a ``tck``
  edge, and the core took any change of it as a start, so ``trst_n`` with ``tck`` running
  after one BIST run (or at power-up after ``rst_n``, with the toggle up at 1) ran March C-
  and erased every decay word. The start is now a pulse of one ``tck`` cycle after Update-DR
  of MBIST_CTRL with 1 and TMS low, cleared asynchronously by ``trst_n``, and the core takes
  its rise alone.
* ``hresetn`` in the first data-phase cycle of a DECAY_DATA write stored a word of zeros.
  The fabric's three-stage synchronizer let DECAY_LOAD take ``hwdata`` and raise the request
  after the pin had fallen. ``hresetn`` now resets the fabric registers directly, the request
  registers load only with the pin high, and the request rises one cycle later, from
  REQUEST_HOLD, only if the pin is still high.
* The first transfer after ``hresetn`` was answered OKAY and dropped. The port stayed in
  reset for three edges after the release and relied on ``hreadyout``, which an interconnect
  routes to the master only in this slave's own data phase. With no synchronizer the port
  takes the address phase at the first edge after the release.
* A DECAY_DATA write answered ERROR was stored. ``hresetn`` cleared the fabric's copy of the
  core status, and the fabric aborted on its own when the copy caught up, while the core had
  already left reset and taken the request. The copies are no longer cleared by ``hresetn``,
  the core refuses a write that it sees in reset, and the fabric answers as the
  acknowledge's refused flag says.
* ``hreadyout`` was low during ``hresetn``. It is now forced high by the pin from its fall.
* ``hresetn`` had a max delay of 2,500 ps and no hold check. It is now an AHB-Lite input
  (1,125 ps, with hold), so the pin-to-``hreadyout`` path has 215 ps inside the block.
* IDCODE version 4 (0x4A1F_1001 and 0x4A1F_2001), because the new layouts have new chains.

The review of the first repair (doc/design_review.rst, rows T1 to T3) found that a fall of
``hresetn`` about 0.2 ns before the edge that ended the first data-phase cycle still reached
the request flop after that edge, through 165 to 215 ps of logic at SS, while the master's
zeroed ``hwdata`` reached the data registers through 111 to 174 ps, so a word of zeros could
still be stored. REQUEST_HOLD was added then (``19c0550``), with ``hreadyout`` raised in the
release cycle so that no data-phase bound moves, and the start's TMS term for a TMS reset
through Update-DR.

Bench
-----

The bench patch's runs failed on the released RTL (tb/README.rst, section Release 1.6
repair), release 1.4 at 1.25 ns and release 1.5's grade at 1.111 ns, seed 1:

============================================  ===========  ===========  ===========
Case                                          release 1.4  release 1.5  release 1.6
============================================  ===========  ===========  ===========
``tap_start``, six TAP resets                 5 fail       5 fail       pass
``fabric_edges``, 254 points                  166 fail     168 fail     pass
``resets``, ``hreadyout`` after ``hresetn``   fail         fail         pass
the twelve released runs                      pass         pass         pass
============================================  ===========  ===========  ===========

``core_refusal`` was added after the review showed that no run reached the core's refusal in
reset: with the ``op_sched`` part of the repair left out every run still passed.

Layouts
-------

The partitions rebuilt byte for byte: ``rglru_part.def`` 6679e75b8a414e84 and
``rglru_part.gds`` dcee617ff3e5e1ae at 800 MHz, as in release 1.3, and aebf6a47d5841166 and
fb775008349e4984 at 900 MHz, as in release 1.5 (SHA-256, first 16 digits).

The tops were laid out by the released flow from the repaired netlists, with the released
settings of each grade. The flow's own timing after the final stage (func, ``flow.sdc``):

==============================  ============  ============  ============  ============
Figure                          800, e661194  900, e661194  800, 19c0550  900, 19c0550
==============================  ============  ============  ============  ============
synthesized cells               15,234        15,242        15,210        15,179
setup (ps)                      +61.6         +62.4         +34.3         +57.0
hold (ps)                       +10.0         +7.7          +9.9          +9.8
routing DRC                     0             0             0             0
==============================  ============  ============  ============  ============

The worst setup path of the 800 MHz top at ``19c0550`` is ``hresetn`` to ``hreadyout``: 132 ps
of cells and wire inside the block, a hold buffer at the input among them, against 215 ps
less the OCV of the two clock arrivals that the port delays are taken from. The review's own
timing of the ``e661194`` layout gave that path 103 ps and sign-off +109.7 ps.

Working sign-off runs
---------------------

Sign-off of the first 800 MHz top (``e661194``, cut short) passed placement, size,
structure, design, grid, equivalence, crossings, LVS, macros, parasitics, electrical,
corners, slack, routing and IR, and failed the bench on ``resets``, whose check the bench
patch had not yet changed. Sign-off of the second top (``19c0550``) failed ``design`` on
``bench/runs: 14 runs (at most 12)``, since the two new runs came on top of twelve; from
``fc427c6`` the three new runs follow released ones through ``+then``. A working run of the
grade's partition ended its routing check with ``openroad exited with -9`` while four bench
builds of 9 GB ran beside it (load 35), a run that was then stopped.

Recording runs
--------------

``make signoff-800 SIGNOFF_FLAGS=--record THREADS=6`` (run ``rec-1.6``, on ``fc427c6``) and
``make signoff-900 SIGNOFF_FLAGS=--record THREADS=6`` ran side by side, each in a clean
checkout with an empty build. The first grade run (``rec-1.6-900-1``, on ``fc427c6``) stopped
after the grade's partition failed ``bench`` and ``coverage`` on one run::

    fail run/test=bist: BENCH FAIL probe of partition 2 channel 200 could not tell the two
    decay words apart

The case writes a random decay word after BIST and tells it from the zeros that March C- left
through the lanes. With seed 1 at 1.111 ns the word's L was too small to show, while seeds 2
and 3 passed and 1.25 ns passed. The repair's one-cycle shift of the request moves the bench's
random stream, which drew that word. From ``adf5aeb`` the case writes ``distant_decay(0)``, as
the bench's other cases do, and the grade's recording run (``rec-1.6-900``) started again on
that commit.

The CI rehearsal on ``adf5aeb`` (``ci-rehearsal-17-1``) failed its early step on the top::

    fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 1.125] ns
    as written at SS)

The locked port table lists the AHB-Lite pins but not ``hresetn``, which was an asynchronous
pin until this release. Both tops' configurations now give it the bus's budget
(``a2e8adb``), and the early check's ``sdc`` then passed 40 of 40 items. The 800 MHz
recording run was stopped in its top's sign-off, which would have failed the same item, and
the rest of its recipe ran again from the top's sign-off in the same checkout and build at
``a2e8adb`` (its partition had given SIGNOFF PASS, 28 checks passed). The grade's run took
``a2e8adb`` into its checkout before its top's sign-off started.

Results of the recording runs:

==================================  ================================  ================================
Figure                              800 MHz (``rec-1.6``)             900 MHz (``rec-1.6-900``)
==================================  ================================  ================================
verdict, partition                  SIGNOFF PASS, 28 checks           SIGNOFF PASS, 28 checks
verdict, top                        SIGNOFF FAIL on ``ir``, 28 pass   SIGNOFF PASS, 29 checks
setup, SS (sign-off)                +47.1 ps partition, +84.8 ps top  +40.5 ps partition, +90.4 ps top
hold, FF (sign-off)                 +6.0 ps partition, +8.8 ps top    +5.5 ps partition, +7.4 ps top
static drop, top                    1.657% VDD, 2.062% VSS (2.0%)     1.828% VDD, 1.956% VSS (2.1%)
summed drop at 1.25 x peak          2.258% VDD, 2.788% VSS            2.553% VDD, 2.794% VSS
power on the workload, top          188.16 mW                         210.13 mW
top cells (sign-off ``size``)       15,197                            15,166
coverage, top                       98.7% lines, 96.0% branches       98.7% lines, 96.0% branches
mutants, top                        30 of 30, control 19 of 20        30 of 30, control 19 of 20
flat timing                         +41.3 ps setup, +6.0 ps hold      +33.2 ps setup, +5.6 ps hold
scan, reset, BIST through the TAP   pass, IDCODE 4a1f1001             pass, IDCODE 4a1f2001
BIST fault run                      caught, flags 5 and 10            caught, flags 5 and 10
==================================  ================================  ================================

The 800 MHz top's VSS drop peaked at seven cells at the east end of one row of ring pair 0's
channel at y = 291.06 um, by the die's north edge: that pair's second macro's clock buffer,
the clock leaf buffer ``clkbuf_leaf_98_clk`` and three write-data flops of pair 1, 14.4 mV.
The 900 MHz top had its worst point in the same place (1.956% of 2.1%). Section Top grid
gives the cause and the fix.

The 800 MHz run's ``make size-breakdown`` failed once, because the script's units did not
name ``u_op_sched.decay_refused``, which release 1.4 held in a spare flop. With the pattern
and the specification's top tables taken from the run (``4a77164``) it passed in the same
checkout and build.

Top grid
--------

Sign-off's voltage map of rec-1.6's top (``ir/VSS.voltage.csv``, worst cell of each 10 um
square) rose along every ring channel from about 5 mV at the band to 9 to 12 mV at the north
edge, where the macros' current meets the edge of the bump grid, and stood 3 mV higher
again at the east end of pair 0's channel rows. The band's M5 straps had a 5.4 um pitch.
Pair 0's channel rows run from x = 77.11 to 87.05 um, and the VSS straps at 76.92 and
87.72 um fall just outside them, so each row met one VSS strap, at 82.32 um. The other
three channels met two. A rail reaches M5 through one cut at each of V2, V3 and V4 (17.2,
17.2 and 11.8 ohm at sign-off), so the cells at the east end of a pair 0 row were fed
through one such stack and 4.7 um of 18 nm rail.

A trial outside the flow rebuilt only the grid of rec-1.6's routed top and ran the router's
drop analysis with sign-off's instance powers. Moving the 5.4 um straps so that every
channel met two of each net lowered the worst VSS point by 0.4 mV, and the hot spot moved to
pair 1. A 2.7 um pitch, the partition's own, removed the step at the row ends and lowered
the worst point by 4.4 mV on VSS and 2.5 mV on VDD. The trial's script is not in the tree,
and its figures, which feed the bumps at points, sat 0.8 mV above sign-off's on VSS.

The band's M5 straps now have the partition's 2.7 um pitch (``b20b982``), so every channel
row meets at least three straps of each net. The 900 MHz grade keeps the 5.4 um pitch in
its own settings, and its top's DEF rebuilt byte for byte (SHA-256 aae18ffeb489ea28). The
800 MHz top was laid out again by the released flow with the new grid, and the top's sign-off
with ``--record`` and the grade's project checks were run on it in the working build (run
``rec-1.6-top``, at ``b20b982``):

==================================  ==============================  ==============================
Figure                              rec-1.6 (5.4 um)                rec-1.6-top (2.7 um)
==================================  ==============================  ==============================
verdict, top                        SIGNOFF FAIL on ``ir``          SIGNOFF PASS, 29 checks
static drop, top                    1.657% VDD, 2.062% VSS          1.129% VDD, 1.346% VSS
worst point                         pair 0 channel, (86.5, 291.1)   ``clkbuf_7_15__f_clk``, (246.6, 294.3)
summed drop at 1.25 x peak          2.258% VDD, 2.788% VSS          1.598% VDD, 1.893% VSS
setup, SS (sign-off)                +84.8 ps                        +50.3 ps (``hresetn`` to ``hreadyout``)
hold, FF (sign-off)                 +8.8 ps                         +6.9 ps
power on the workload               188.16 mW                       188.13 mW
placed instances, top               20,852                          20,745
hold buffers, top                   1,555 (3.28% at most)           1,383 (2.88% at most)
SLVT, top                           1.3%                            3.8%
wire length, top                    526,190 um                      524,978 um
global route overflow               12                              3
M5 tracks used at global route      6.87%                           6.76%
flat timing                         +41.3 ps setup, +6.0 ps hold    +41.3 ps setup, +6.0 ps hold
coverage, mutants                   98.7%, 96.0%; 30/30, 19/20      98.7%, 96.0%; 30/30, 19/20
==================================  ==============================  ==============================

The worst setup path is now the pin-to-pin path from ``hresetn`` to ``hreadyout``, at
+50.3 ps of the 215 ps inside the block. Its input has two hold buffers (65 ps at SS), which
the input's hold check asks for. Every project check of the grade passed on the new layout:
chains 985 to 990 flops, scan shift and capture, the reset check and BIST through the TAP
(IDCODE 4a1f1001, flags 5 and 10 on the fault run), the power round trip (0.00%), the
floorplan check and the flat timing. ``make size-breakdown`` failed once on the
specification's top tables, which were then taken from the new layout (``b037561``).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=6`` ran on a clean checkout of ``b037561``
with an empty build (run ``release-9``):

==================  ==============================================================
Level               Verdict
==================  ==============================================================
``rglru_part``      SIGNOFF PASS, 30 checks, its fault caught, record in bounds
``rglru_top``       SIGNOFF PASS, 31 checks, 4 faults caught, record 18 of 18
``rglru_part_900``  SIGNOFF PASS, 30 checks, its fault caught, record in bounds
``rglru_top_900``   SIGNOFF PASS, 31 checks, 4 faults caught, record in bounds
==================  ==============================================================

Every project check passed on both grades' hand-offs, and the 900 MHz grade's figures equal
rec-1.6-900's (top setup +90.4 ps, hold +7.4 ps, 210.13 mW, drop 1.828% VDD and 1.956% VSS).
The run ended with exit 0 after 10,199 s. The layouts
rebuilt byte for byte (SHA-256, first 16 digits):

=====================  ===========================  ===========================
Layout                 DEF                          GDS
=====================  ===========================  ===========================
``rglru_part``         6679e75b8a414e84             dcee617ff3e5e1ae
``rglru_top``          62c1602143c5ed86             5ad6b327215bf691
``rglru_part_900``     aebf6a47d5841166             fb775008349e4984
``rglru_top_900``      aae18ffeb489ea28             d26fd836e1738ca2
=====================  ===========================  ===========================

The 800 MHz top equals the layout that ``rec-1.6-top`` signed off and recorded, and the
900 MHz top equals the one laid out from the same RTL before the grid change. The 800 MHz
grade's recipe took 81 minutes from the empty build, and the 900 MHz grade's 89 minutes.

CI was rehearsed beside the release run on a clean clone of ``6753214``. The first attempt
cleared the whole environment, not HOME alone, so synthesis found no kit and every layout
step failed. With HOME emptied alone (run ``ci-rehearsal-18``) 11 of 11 steps passed in
1,469 s (function 658 s, early 250 s, early-900 285 s).

Not run
-------

* The race that REQUEST_HOLD removes is not visible in a zero-delay simulation.
* The 900 MHz top was not laid out on the 2.7 um grid, so its worst drop stays 1.956% VSS
  against 2.1% at the east end of a row in pair 0's channel.
