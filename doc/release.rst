Releases
========

Release 1.6
-----------

Release 1.6 repairs the top's reset and TAP logic in both grades and lays the top out again
in every layer at 800 MHz and at 900 MHz. The partitions are unchanged: their layouts are
release 1.3's (800 MHz) and release 1.5's (900 MHz), and they rebuild byte for byte.

* BIST start. The TAP's start is now a pulse of one ``tck`` cycle after an Update-DR of
  MBIST_CTRL with 1 that goes on to Run-Test/Idle, cleared asynchronously by ``trst_n``, and
  the core takes only its rise. In releases 1.0 to 1.5 it was a toggle that ``trst_n``
  cleared on a ``tck`` edge, and the core took any change as a start: ``trst_n`` with
  ``tck`` running after one BIST run, or at power-up after ``rst_n`` where the toggle came
  up at 1, started March C- and erased every decay word, state and the window. ``tck`` no
  longer has to run while ``trst_n`` is low.
* Fabric reset. ``hresetn`` no longer goes through a synchronizer. The pin resets the fabric
  registers at the next ``hclk`` edge and releases them at the first edge after its
  synchronous release, so the first transfer after the reset is taken with any
  interconnect (releases 1.0 to 1.5 answered it OKAY and dropped it unless the interconnect
  routed this slave's ready). ``hreadyout`` is high from the fall (it was low for four edges).
  The request rises one cycle after the request registers load and only if the pin is still
  high, and the data phase ends one cycle sooner, so a fall in the first data-phase cycle no
  longer stores a word of zeros and the data-phase bounds are unchanged.
* Status copies and core reset. The fabric's copies of STATUS bits 0 to 3 and of the BIST
  register are no longer cleared by ``hresetn``, and the core refuses a decay write that it
  sees in reset. A write answered ERROR after ``hresetn`` while ``rst_n`` was being released
  could be stored before.
* Constraints. ``hresetn`` is an AHB-Lite input with its hold check instead of an
  asynchronous pin with a 2,500 ps bound.
* IDCODE. Version 4 in both grades, 0x4A1F_1001 and 0x4A1F_2001, since the new layouts have
  new chains. The test-floor notes key chain files and procedures by IDCODE (doc/test.rst).
* Sources. ``repair/rtl.patch`` and ``repair/bench.patch`` apply to release 1.4's patched
  copy in both grades, after the grade's patches in the 900 MHz one, and the IDCODE patch of
  each grade follows. Release 1.3's top and release 1.4's metal-only change on it leave the
  build: ``signoff/rglru_top.toml`` now signs off release 1.6's 800 MHz top, and
  ``rglru_top_eco.toml``, ``flow/rglru_top/eco_*`` and the release 1.4 faults run at
  ``c4fecea``.
* Top grid. The 800 MHz top's band has its M5 straps on the partition's 2.7 um pitch
  instead of 5.4 um, so that every row of a ring channel meets at least three straps of
  each net. The 900 MHz grade keeps 5.4 um.

Release 1.6 is signed off. ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean
checkout of ``b037561`` with an empty build (run ``release-9``, runs/release_1_6.rst) gave
SIGNOFF PASS for ``rglru_part``, ``rglru_top``, ``rglru_part_900`` and ``rglru_top_900``,
with every fault caught, the record within its bounds and every project check passing on
both grades' hand-offs. The first 800 MHz top of the release, on the 5.4 um grid, had missed
the top's VSS drop limit (2.062% against 2.0%, run ``rec-1.6``).

=================================  ==============================  ===============================
Figure                             800 MHz grade                   900 MHz grade
=================================  ==============================  ===============================
setup, every mode, SS              +47.1 ps partition,             +40.5 ps partition,
                                   +50.3 ps top                    +90.4 ps top
hold, every mode, FF               +6.0 ps partition, +6.9 ps top  +5.5 ps partition, +7.4 ps top
flat timing, every mode            setup +41.3 ps, hold +6.0 ps    setup +33.2 ps, hold +5.6 ps
power on the workload              27.22 mW partition,             30.37 mW partition,
                                   188.13 mW top                   210.13 mW top
static drop, top                   1.129% VDD, 1.346% VSS          1.828% VDD, 1.956% VSS
summed drop at 1.25 x peak         1.598% VDD, 1.893% VSS          2.553% VDD, 2.794% VSS
SLVT share                         12.0% partition, 3.8% top       14.2% partition, 2.3% top
hold buffers, worst mode           1.52% partition, 2.88% top      1.52% partition, 2.99% top
placed instances                   142,249 (4 x 30,376 + 20,745)   147,613 (4 x 31,624 + 21,117)
=================================  ==============================  ===============================

Release 1.5 is signed off. ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean
checkout of ``e632686`` (run ``release-8``) gave SIGNOFF PASS for the 800 MHz levels with
every check of their hand-off and layouts equal to release 1.4's, and stopped at a fault of
the grade's partition whose copy of the build lacked the final layouts. With those named in
the grade's faults, ``make signoff-900 SIGNOFF_FLAGS=--release THREADS=8`` at ``6683b15`` in
the same checkout and build (run ``release-8-900``) gave SIGNOFF PASS for ``rglru_part_900``
and ``rglru_top_900`` and passed every project check on the grade's hand-off
(runs/grade_900.rst). The grade's figures below come from its recording run, ``make signoff-900
SIGNOFF_FLAGS=--record THREADS=8`` on ``d2aa6bb`` from an empty build (run ``rec-1.5-900``,
70 minutes), which gave SIGNOFF PASS for ``rglru_part_900`` and ``rglru_top_900`` and passed
every project check on the grade's hand-off. The 800 MHz grade's are release 1.4's.

=================================  ==============================  ===============================
Figure                             800 MHz grade                   900 MHz grade
=================================  ==============================  ===============================
setup, every mode, SS              +47.1 ps partition,             +40.5 ps partition,
                                   +135.0 ps top                   +92.2 ps top
hold, every mode, FF               +6.0 ps partition, +7.4 ps top  +5.5 ps partition, +8.0 ps top
flat timing, every mode            setup +41.3 ps, hold +6.0 ps    setup +33.2 ps, hold +5.6 ps
power on the workload              27.22 mW partition,             30.37 mW partition,
                                   187.99 mW top                   210.10 mW top
static drop at 1.25 x peak         2.25% VDD, 2.37% VSS            2.29% VDD, 2.72% VSS
SLVT share                         12.0% partition, 1.0% top       14.2% partition, 1.6% top
hold buffers, worst mode           1.52% partition, 2.70% top      1.52% partition, 3.10% top
placed instances                   142,091 (4 x 30,376 + 20,587)   148,133 (4 x 31,624 + 21,637)
=================================  ==============================  ===============================

Known weaknesses of the grade, beyond release 1.4's:

* The partition's VSS drop is 0.280% against a limit of 0.3%.
* Four runs of the port comparison stop at the first IDCODE check unless the ``-full``
  target is run.
* The grade's project faults are planted only by a release run, and were planted by hand
  before it (runs/grade_900.rst).

Release 1.4
-----------

Release 1.4 changes one behaviour of the AHB-Lite port and the TAP IDCODE, in metal only,
on release 1.3's routed top. A DECAY_DATA write that the core sees while ``bist_req`` is
high, the drain before March C- included, is acknowledged at once without being sent to the
store and answered ERROR, with DECAY_ADDR unmoved and nothing stored, as for a write cut
short by a core reset. In release 1.3 such a write held the bus through the whole BIST run,
about 1,300 ``hclk`` cycles. A DECAY_DATA write now takes at most 19 ``hclk`` cycles without
BIST and 20 with it (interface document, section Decay writes). The IDCODE is 0x3A1F_1001
(version 3), and the AHB ID register is unchanged.

* Sources. Release 1.3's RTL, bench, models, tables and BIST procedure stay as released.
  ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy under build/eco/src by
  ``make eco-sources``, and ``eco/bist_procedure.txt`` is the procedure's copy with the new
  IDCODE.
* Layout. ``flow/rglru_top/eco_spares.tcl`` draws the logical difference (four changed
  registers and the new refused flag) into nine spare cells of the top's west end, one
  ``SDFHx1``, five ``AO32x1``, two ``NOR2x1`` and one ``INVx1``, and routes 27 nets again.
  No cell is added, removed, moved or resized, the fill stays, and the top's LEF is release
  1.3's byte for byte. The partitions, their abstracts and the ring macros are untouched.
* Sign-off. ``signoff/rglru_top_eco.toml`` includes the locked top limits, keeps release
  1.3's ports, base layers, placement, pins, pin order, outline and M8 and M9 mesh under
  ``[frozen]`` with no exception, and bounds the change to no cell added, removed, moved or
  resized and at most 42 rerouted nets. ``make signoff`` signs off the partition, release
  1.3's top and the change, and runs the project's checks on the change's layout, which is
  the hand-off.
* The project's checks read the list of spares in use and count a listed cell as a design
  cell (review M1).

Release 1.4 is signed off. The release run was ``make signoff SIGNOFF_FLAGS=--release
THREADS=6`` on a clean checkout of commit ``bd1f3c0`` (run ``release-7``, 117 minutes):
SIGNOFF PASS for ``rglru_part``, ``rglru_top`` and ``rglru_top_eco``, the change's seven
faults caught (the four of the project's checks and the three of the refusal), the record
within 2% of the recording run, and every project check passing on the change's layout. Its
layouts and views are byte for byte those of the recording run, ``make signoff
SIGNOFF_FLAGS=--record THREADS=6`` from an empty build (run ``rel-1.4-record``, 98 minutes),
which passed the same (runs/eco_1_4.rst). The figures are release 1.3's, as the change shows
in none of them at the precision given, with the top's IDCODE, its spares and its bench
coverage and mutants as below.

=================================  ==============================  ===============================
Figure                             Release 1.3                     Release 1.4
=================================  ==============================  ===============================
free spare cells, top              558                             549 (9 in use)
west end's spares                  16 flops, 72 AO32               15 flops, 67 AO32
top mutants, control               18 of 20                        19 of 20
cells added, removed, moved        (new base)                      0, 0, 0, 0; 27 nets rerouted
and resized
IDCODE                             0x2A1F_1001                     0x3A1F_1001
=================================  ==============================  ===============================

Known weaknesses beyond release 1.3's: the bench's ``clk`` and ``hclk`` edges never meet, so
the worst phases behind the data-phase bounds are derived and not simulated, and no case has
a write waiting behind operands when BIST starts (tb/README.rst).

Rebuilding releases. Release 1.3's layouts and views rebuild byte for byte from this
release's commit, since its flow is unchanged. Release 1.3 itself rebuilds and signs off
with ``make signoff`` from ``0b33cdd``, whose sources the lock still holds. Release 1.2
rebuilds with ``make gds-part abstract-part gds-top gds-eco`` from ``4fe4b28``, release 1.1
with ``make signoff`` from ``9b9e3b7`` and release 1.0 from ``1e70b69``. Releases 1.2 to 1.0
fail the ``lock`` check at their own commits, so their verdicts rest on their recorded
release runs.

Release 1.3
-----------

Release 1.3 is a new base of both levels, built in every layer from RTL. Its function is
release 1.2's: STATUS bits 1 to 4 write-one-to-clear, IDCODE 0x2A1F_1001, and what the
core samples with a request held through a fabric reset. Release 1.2's patched RTL, bench
and BIST procedure are now the mainline, and the ECO's patches, stages and configuration
are gone (they stay at release 1.2's commit). The base gains spare cells for a later change
in metal only, and the hand-off timing models gain power.

* Spare cells. A cluster holds two scan flops, a lockup latch, four inverters, two buffers,
  two NAND2, two NOR2, an AOI22, an OAI22, an AO32, an XOR2 and its own tie cells, with
  every input tied low and every output open, fixed and don't-touch, on no chain. The
  clusters are placed before global placement so that every row lies within 25 um of one:
  13 in each partition (0.64% of its routed cell area) and 26 at the top (1.86%). The
  eight clusters in the top's west end carry 16 flops, 72 AO32, 8 latches and 32
  inverters, a change of release 1.2's size. The inventory by type and region and the
  configuration of a metal-only change are in doc/handoff.rst.
* Power in the views. The Liberty views of both levels carry leakage at each corner and,
  on ``clk``, the workload's dynamic power at 800 MHz divided by 1.6 GHz. The top's
  sign-off now takes the partitions' power from their views, and a round trip holds each
  level's view within 1% of its sign-off power (doc/handoff.rst).
* The placement gate, the stitch and the chain checks leave out ``spare_*`` by name and
  still fail on any other unclocked register or unchained flop.

Release 1.3 is signed off. The release run was ``make signoff SIGNOFF_FLAGS=--release
THREADS=6`` on a clean checkout of commit ``0b33cdd`` (run ``release-6``, 80 minutes):
SIGNOFF PASS for ``rglru_part`` and ``rglru_top``, the five faults of the project's checks
caught, the record within 2% of the recording run, and every project check passing. Its
layouts and views are byte for byte those of the recording run, ``make signoff
SIGNOFF_FLAGS=--record THREADS=6`` on ``7f27e64`` (run ``rel-1.3-record``, 73 minutes),
which passed both levels and every project check but the size breakdown. That one failed on
the spare registers and on tables of release 1.2, and both were mended before the release
run (runs/release_1_3.rst).

=================================  ==============================  ===============================
Figure                             Release 1.2                     Release 1.3
=================================  ==============================  ===============================
placed instances                   140,168 (4 x 30,046 + 19,984)   142,091 (4 x 30,376 + 20,587)
placed instances without spares    140,168                         140,545 (4 x 30,129 + 20,029)
cell area (sign-off)               partition 4,592.9 um2,          partition 4,629.2 um2,
                                   top 3,535.5 um2                 top 3,609.1 um2
utilization, routed                56.1% partition, 56.4% band     56.4% partition, 56.5% band
setup, every mode, SS              +51.2 ps partition,             +47.1 ps partition,
                                   +138.4 ps top                   +135.0 ps top
hold, every mode, FF               +5.3 ps partition, +6.0 ps top  +6.0 ps partition, +7.4 ps top
flat timing, every mode            setup +41.9 ps, hold +5.5 ps    setup +41.3 ps, hold +6.0 ps
power on the workload              27.34 mW partition,             27.22 mW partition,
                                   188.51 mW top                   187.99 mW top
static drop at 1.25 x peak         2.24% VDD, 2.37% VSS            2.25% VDD, 2.37% VSS
scan chains                        985 to 1,000 flops (1.52%)      985 to 990 flops (0.51%)
hold buffers, worst mode           1.51% partition, 2.63% top      1.52% partition, 2.70% top
SLVT share                         15.1% partition, 1.3% top       12.0% partition, 1.0% top
=================================  ==============================  ===============================

Known weaknesses beyond release 1.2's:

* The top's spare cells take 1.97% of its placed cell area (1.86% routed), against about 1%
  in the plan, because its band and ring channels are long and narrow and its west end
  carries a change of release 1.2's size. The partition needs 13 clusters, not about 25.
* The SS and FF power in the views moves sign-off's TT figure by the step between our own
  corner runs, which leave out the macros' estimates. BIST, scan shift and an idle block
  are not modelled.
* No metal-only change has been made on the spares yet.

Rebuilding earlier releases. The lock holds release 1.3's sources, so an older checkout
fails sign-off's ``lock`` check and its ``make signoff`` ends in SIGNOFF FAIL however its
layouts come out. An earlier release's claim is its layouts, rebuilt byte for byte from its
own commit and compared by SHA-256 with its record, and its verdict rests on its recorded
release run. Release 1.2 rebuilds with ``make gds-part abstract-part gds-top gds-eco`` from
``4fe4b28``, and did so for this release with every hash equal (run ``rebuild-1.2``,
runs/release_1_3.rst). Release 1.1 rebuilds with ``make signoff`` from ``9b9e3b7`` or
``c6ec6f2``, and release 1.0 from ``1e70b69`` or ``6cfddb5``.

Release 1.2
-----------

Release 1.2 changes two functions of ``rglru_top`` as an ECO on release 1.1's routed top.
STATUS bits 1 to 4 become write-one-to-clear, and the TAP IDCODE becomes 0x2A1F_1001
(version 2). What the core samples with a decay or clear request is held through a fabric
reset (doc/interface.rst, section AHB-Lite registers). Release 1.1's RTL, testbench and
flow scripts are as released; ``eco/rtl.patch``, ``eco/bench_sweep.patch`` and
``eco/bench.patch`` make release 1.2's copy. The patch into the layout adds 193 cells
(15 flops, two lockup latches, 10 hold buffers), removes 94 and moves none. The partitions,
their abstracts and the macros are release 1.1's (runs/eco_1_2.rst).

Known issue of releases 1.0 and 1.1, fixed in 1.2. With ``test_mode`` high, an ``hresetn``
asserted one ``hclk`` after a DECAY_DATA request rises can let the core store a word of
zeros at partition 0, channel 0, where the master wrote another word to another channel.
The reset sweep of ``eco/bench_sweep.patch`` shows it on release 1.1's RTL (run
``sweep-1.1``). In functional mode the fabric reset's synchronizer delays it past the
core's sample, and the sweep found no such store.

Release 1.2 is signed off. The release run was ``make signoff SIGNOFF_FLAGS=--release
THREADS=6`` on a clean checkout of commit ``4fe4b28`` (run ``release-5``, 101 minutes):
SIGNOFF PASS for ``rglru_part``, ``rglru_top`` and ``rglru_top_eco``, the four faults of
the project's checks caught, the record within 2% of the recording run
(``rel-1.2-record``), and every project check passing on the ECO's layout. The DEF and GDS
of the partition and of release 1.1's top are byte for byte those of release 1.1's release
run, and the ECO's those of the recording run (runs/eco_1_2.rst).

=================================  ==============================  ===============================
Figure                             Value                           Run
=================================  ==============================  ===============================
placed instances                   140,168 (4 x 30,046 + 19,984)   sign-off ``placement``
ECO cells added, removed, moved    193, 94, 0 (bound 266 added)    sign-off ``frozen``, ``goals``
setup, every mode, SS              +51.2 ps partition,             sign-off ``slack``
                                   +138.4 ps top
hold, every mode, FF               +5.3 ps partition, +6.0 ps top  sign-off ``slack``
flat timing, every mode            setup +41.9 ps, hold +5.5 ps    ``make flat-timing``
hold buffers, worst mode           1.51% partition, 2.63% top      ``make design-figures``
power on the workload              27.34 mW partition,             sign-off ``power``
                                   188.51 mW top
static drop at 1.25 x peak         2.24% VDD, 2.37% VSS (3%)       ``make ir-sum``
coverage, lines and branches       97.8 / 97.3% partition,         sign-off ``coverage``
                                   98.5 / 95.8% top
mutants, all and control           93.3 / 100% partition,          sign-off ``mutants``
                                   100 / 90% top
scan                               24 of 24 chains, 1.52% spread   ``make scan-sim chain-balance``
BIST through the TAP               20 of 20 macros pass            ``make bist-sim``
ports against release 1.1          8 of 12 runs equal, 4 differ    ``make port-compare-eco``
                                   from their first IDCODE read
=================================  ==============================  ===============================

Known weaknesses beyond release 1.1's:

* The same-cycle rule of a clear (the event wins) is not visible at the pins, so the bench
  cannot tell it from the other order; sign-off's equivalence and RTL checks hold the
  netlist to the RTL that gives it.
* Sign-off's mutant draw placed no mutant in the new logic.
* The port comparison stops judging a run at its first difference.
* The top's chains now spread 1.52% (985 to 1,000 flops), against 0.51% in release 1.1.

Rebuilding release 1.1 and 1.0. Release 1.1 rebuilds with ``make signoff`` from
``9b9e3b7`` or from ``c6ec6f2``, the last commit before release 1.2. At release 1.2's
commit its top is still built and signed off as ``rglru_top``, the ECO's start. Release
1.0 rebuilds from ``1e70b69`` or ``6cfddb5``.

Release 1.1
-----------

Release 1.1 takes area out of release 1.0 at equal function, timing and limits: the same
results at every port, bit for bit and cycle for cycle, on the released testbench, models,
tables and BIST procedure. The RTL was reopened for it, with the specification's Size
section as the reason, and is frozen again at commit ``5f33516``. The unit places 140,069
instances (4 x 30,046 + 19,885) against 166,182, 15.7% fewer, on smaller dies at both
levels (runs/area_recovery.rst, runs/release_1_1.rst).

Release 1.1 is signed off. The release run was ``make signoff SIGNOFF_FLAGS=--release`` on
a clean checkout of commit ``9b9e3b7`` (runs/fault_selection.rst): SIGNOFF PASS for
``rglru_part`` and ``rglru_top``, every project check passing, with DEF and GDS of both
levels byte for byte those of the recording run of ``2c37786``. Its first release run, on
``ebe09f8``, had failed on the partition's gate simulation of the ``macro_fault`` run,
because the bench and the macro models named a faulty macro by a piece of its RTL path,
which the flattened netlists of sign-off's gate simulation write differently. An entry of
``+stuck_macro`` now names consecutive instance levels, each of which may also end a
flattened level, so it selects the same macro in every view (tb/README.rst). The bench's
``tb/bench_pkg.sv`` and the three macro models changed for this, and the rest of the
testbench, the reference model, the tables and the BIST procedure are those of release 1.0.
``tap_ctrl`` has 7 cells more than in release 1.0 (199 against 192, with less area), the
one unit that did not shrink (signoff/pending).

=================================  ==============================  ===============================
Figure                             Value                           Run
=================================  ==============================  ===============================
placed instances                   140,069 (4 x 30,046 + 19,885)   sign-off ``placement``
die                                14,466.9 and 111,538.2 um2      sign-off ``goals``
setup, every mode, SS              +51.2 ps partition,             sign-off ``slack``
                                   +138.4 ps top
hold, every mode, FF               +5.3 ps partition, +6.0 ps top  sign-off ``slack``
flat timing, every mode            setup +41.9 ps, hold +5.5 ps    ``make flat-timing``
hold buffers, worst mode           1.51% partition, 2.65% top      ``make design-figures``
power on the workload              27.34 mW partition,             sign-off ``power``
                                   188.50 mW top
static drop at 1.25 x peak         2.24% VDD, 2.37% VSS (3%)       ``make ir-sum``
coverage, lines and branches       97.8 / 97.3% partition,         sign-off ``coverage``
                                   98.5 / 95.9% top
mutants, all and control           93.3 / 100% partition,          sign-off ``mutants``
                                   100 / 90% top
scan                               24 of 24 chains, 0.51% spread   ``make scan-sim chain-balance``
BIST through the TAP               20 of 20 macros pass            ``make bist-sim``
ports against release 1.0          12 of 12 bench runs equal       ``make port-compare``
=================================  ==============================  ===============================

The figures come from the release run on ``9b9e3b7`` (run ``release-4``), equal to those
of the recording run on ``2c37786`` (runs/release_1_1.rst). ``make port-compare`` ran on
``9b9e3b7``. Known weaknesses beyond release 1.0's:

* Hold at FF is +5.3 ps inside the partition and +5.5 ps in flat timing, just above the
  +5 ps that this release keeps.
* One partition mutant more survives (19, a low state bit of the write-back word), which
  the bench's runs, those of release 1.0, cannot see at the BF16 results (tb/README.rst).
* The top's width is set by its ring row, so it gains only from its band (doc/floorplan.rst).

Release 1.0
-----------

Release 1.0 is rebuilt and signed off again by ``make signoff SIGNOFF_FLAGS=--release`` on
a checkout of commit ``1e70b69``, the commit of its release run, or of ``6cfddb5``, its last
commit, which adds only documents. Its run records stay in runs/.

Release 1.0 is the first hand-off of Cootehill-RGLRU to chip integration and the test floor.
It is the frozen RTL (commit ``ee09732``) taken to GDS at both levels, with SIGNOFF PASS at
the release bars for ``rglru_part`` and ``rglru_top``, every project check passing, and the
hand-off views built from the signed-off databases. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit ``1e70b69`` (runs/release.rst):
SIGNOFF PASS for ``rglru_part`` (30 checks) and ``rglru_top`` (31 checks), every project
check passing, in 94 minutes.

Contents
~~~~~~~~

==============================  =============================================================
Item                            Where
==============================  =============================================================
RTL, one module per file        ``rtl/``, frozen at ``ee09732``
reference model, macro models   ``model/``, with the stuck-bit fault of the macro models
testbench, 13 runs              ``tb/`` (tb/README.rst), one run with faulty macros
constraints, four modes         ``constraints/`` (constraints/README.rst)
layout scripts                  ``flow/``, synthesis to GDS, with the top's hold ECO
sign-off configurations         ``signoff/``, with the locked limits and the release faults
hand-off views                  ``make handoff`` into ``build/handoff/`` (doc/handoff.rst):
                                GDS, LEF, Liberty SS TT FF, netlists, SPEF, SDC per mode,
                                chain files and pin lists of both levels
test floor                      chain files from ``make handoff``, BIST procedure in
                                ``tests/cases/bist/procedure.txt`` (doc/test.rst)
integration notes               doc/integration.rst
==============================  =============================================================

None of the views, netlists, GDS or SPEF is committed. ``make signoff`` builds them from a
clean checkout.

Figures
~~~~~~~

=================================  ==============================  ===============================
Figure                             Value                           Run
=================================  ==============================  ===============================
setup, every mode, SS              +54.9 ps partition,             partition sign-off;
                                   +106.6 ps top                   top run 8 (runs/top_signoff.rst)
hold, every mode, FF               +5.9 ps partition, +8.4 ps top  the same
flat timing, every mode            setup +45.3 ps, hold +6.1 ps    ``make flat-timing``, run 8
hold buffers, worst mode           3.30% partition, 3.38% top      ``make design-figures``, run 8
static drop at 1.25 x peak         1.98% VDD, 2.26% VSS (3%)       ``make ir-sum``, run 8
placed instances                   166,182 (4 x 34,904 + 26,566)   sign-off ``placement``
die                                15,022 and 113,549 um2          sign-off ``goals``
coverage, lines and branches       98.0 / 97.2% partition,         sign-off ``coverage``
                                   98.6 / 95.6% top
mutants, all and control           96.7 / 100% partition,          sign-off ``mutants``
                                   100 / 95% top
scan                               24 of 24 chains, 0.48% spread   ``make scan-sim chain-balance``
BIST through the TAP               20 of 20 macros pass            ``make bist-sim``
=================================  ==============================  ===============================

Known weaknesses
~~~~~~~~~~~~~~~~

* Hold margins at FF are small: +5.9 ps inside the partition at sign-off and +6.1 ps in
  flat timing, where hold inside a partition reads a little worse than alone.
* The macros have typical-only timing views, so every path through a macro and the macros'
  power are estimates. One set of RC rules serves the slow and the fast corner.
* The top's hold repair now stops at the ends that miss. What remains is real: 731 buffers
  on the west input pins (minimum input delay 0) and 914 on scan shift paths
  (runs/top_hold.rst).
* Skew at the partitions' port registers reaches -27.8 ps against the 45 ps that the
  re-derived budgets allow, more than the 30 ps first assumed (runs/port_skew.rst).
* One partition mutant and one top mutant survive, both BIST controls that no pin can see
  (tb/README.rst).
* The hand-off SDC files are exact for setup at SS and hold at FF, pessimistic for inputs
  and optimistic for outputs elsewhere, and not resolved at TT. The timing models leave out
  the clock-crossing bounds and carry no power. No chip-level tool has read the views, and
  the LVS netlist was read back but not compared with a layout (doc/handoff.rst).
* ASAP7 has no LVS deck here: sign-off traces the GDS's metal and vias to the cells' pins.
  Its DRC deck ran on a sample of the die's windows.
* Global route leaves 83 gcell edges one track over the reserve, all with free tracks;
  detailed route is clean.
* Only the N orientation of the block was signed off. The integration notes derive what
  the mirrored ones need.

Not run
~~~~~~~

Any check at the chip's level (eight copies side by side, the chip's bumps, package and
clock tree, coupling from chip wires), a dynamic drop analysis, electromigration, and
timing in the scan and BIST simulations.

Next release
~~~~~~~~~~~~

* Area recovery toward the requirements' estimate: the lane front end is 9,487 cells a
  lane against 5,000 planned (doc/spec.rst, section Size).
* A partition tree that brings its port registers to the top's arrival, and views that
  carry their latency, so that the skew allowance can return to 30 ps.
* More hold margin inside the partition, and corner-specific extraction once the kit gives
  it.
* Timing views of the macros at SS and FF, which would turn the macro paths' estimates
  into sign-off figures.
