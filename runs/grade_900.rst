Release 1.5: the 900 MHz grade
==============================

The grade is release 1.4's function laid out again in every layer for a core clock of
1.111 ns at SS, 0.63 V, 100 C. Its RTL is release 1.4's patched copy with the grade's own
patch, which changes only the IDCODE (0x3A1F_2001), and its outline is the 800 MHz grade's:
85.32 x 169.56 um for the partition and 376.92 x 295.92 um for the top. The flow is the
released one, run by a second make over the grade's build folder (``grade900/layout.mk``),
with the grade's settings laid over the released settings (``flow/rglru_part_900``,
``flow/rglru_top_900``).

Trial at 900 MHz
----------------

Run ``trial-900``: ``make synth-900`` and ``make place-part-900 place-top-900`` on the grade's
constraints, with scan flops, clock gates, spares, OCV and uncertainty at SS, and no setting
changed but the frozen outline. Synthesis took both levels at 1.111 ns with the released
script and libraries (LVT with SLVT allowed).

=====================  ==============  ==============  ==============  ==============
Figure                 part, 800 MHz   part, 900 MHz   top, 800 MHz    top, 900 MHz
=====================  ==============  ==============  ==============  ==============
synthesized cells      28,537          29,499          15,299          15,392
synthesized SLVT       10.5%           17.0%           1.1%            0.5%
placed instances       31,424          32,349          23,544          23,642
placed utilization     55.4%           55.9%           56.1% (band)    56.1% (band)
placed SLVT            11.2%           17.5%           8.0%            7.3%
placed WNS (ideal)     -11.1 ps        -10.6 ps        +62.4 ps        -6.1 ps
=====================  ==============  ==============  ==============  ==============

The 800 MHz columns are release 1.3's synthesis and placement, which release 1.4 keeps, as
its release run ``release-7`` built them, with the synthesized cells of the top taken from
release 1.4's patched RTL (``make synth-eco``). Synthesis at the shorter period spent the time on SLVT and sizing:
the partition has 3% more cells and 1.6 times the SLVT share, and the outline still holds
it at 55.9%.

Setup slack by class at placement (``make path-classes-900``, placement parasitics, ideal
clocks, func at SS):

============================  ========  =========================================
Class                         ps        worst path
============================  ========  =========================================
state loop stage 1            +5.4      beat control into the multiplier's sums
state loop stage 2            +28.6     carry-save sums into the product
state loop stage 3            +22.3     aligned addend into the leading-zero count
state loop stage 4            +29.0     leading-zero count into the state word
state loop, sum of 4 stages   +85.2
gates (sigmoids)              +14.9     sigmoid offset into its output
decay pipeline                -0.5      square-root offset into the root
scale pipeline                -10.6     decay significand into the scale product
state and decay macros        +410 or more
top: ring macro reads         +301.0    ring macro into its BIST collar
top: west inputs (500 ps)     +423.0    ``op_x`` into the operand register
top: result outputs (560 ps)  +261.6    result register to ``res_y``
top: stream outputs (625 ps)  +223.0    gather register to ``win_data``
top: scan pins, func          +207.7    ``scan_in`` into the first flop (half period)
top: partition pins           -6.1      lockup latch into ``u_part0``'s scan pin
============================  ========  =========================================

The port budgets leave the block 611, 551 and 486 ps of the period at the operand, result
and stream ports, and the stream port, the tightest, keeps 223 ps of them. Every loop stage
has positive slack before the tree, and the sum over the four stages is +85 ps, so the
loop needs no skew between its stages. The two small misses are feed-forward pipelines of
the front end and a scan hop, which timing repair after the tree closes in the 800 MHz
grade too (it started its placement at -11.1 ps).

Decisions for the closure run:

- No RTL change. No class of path is short by more than 11 ps at placement, so nothing
  needs logic moved between stages.
- No skew groups on the loop's stage registers. Every stage has slack of its own, so a
  useful-skew offset would only move margin from one stage to another and add shift hops
  between groups (review row S4).
- The threshold-voltage plan stays as synthesis chose it: 17.5% SLVT in the partition
  against about 25% in the plan and 32% in the limits, and 7.3% at the top.
- Sizing and placement stay the released flow's.

Closure
-------

Run ``route-900-1``: ``make gds-top-900`` on the trial's databases, the released clock tree,
routing, hold ECO of the top, fill and GDS. Both levels routed with no DRC violation. The
flow's own timing after routing:

===================  ==========  ==========  ====================  =============
Level                setup (ps)  hold (ps)   hold buffers          DRC
===================  ==========  ==========  ====================  =============
rglru_part           +30.3       +5.2        817, 1.34% of area    0
rglru_top            +64.1       +9.9        1,328, 2.74% of area  0
===================  ==========  ==========  ====================  =============

Setup slack by class on the routed partition: loop stages +88.5, +40.5, +30.3 and +117.5 ps
(sum +276.8 ps), sigmoids +49.9 ps, decay +37.9 ps and scale +37.3 ps. On the routed top the
stream outputs keep +239.2 ps, the results +273.6 ps, the west inputs +233.0 ps and the
scan pins +212.0 ps in func mode.

Run ``try-part-900-1``: ``signoff run signoff/rglru_part_900.toml --only`` timing,
electrical, clocks, sdc, constrained, exceptions, placement, routing, size, equiv, rtl,
structure and crossings on that partition. All 15 passed::

   figures: synth_cells=29496 die_area_um2=14467 core_area_um2=13921 cell_area_um2=4689.6
     wire_length_um=1.3021e+05 period_ns=1.111 setup_slack_ns=0.039265 hold_slack_ns=0.00502
   setup/func/SS 0.039265 ns (at least 0), g_lane[0].u_lane.u_loop.s2_aligned[0]$_DFF_P_/QN to ...
   hold/func/FF 0.00502 ns (at least 0), g_lane[0].u_lane.u_front.x_delay.g_stages.stage[8][5]$_DFF_P_/QN to ...
   min_period/func/SS 0.954 ns (at least 0), g_lane[0].u_lane.u_sram.u_mem/clk

The worst setup path is loop stage 3, +39.3 ps against +47.1 ps at 800 MHz, and the worst
hold +5.0 ps against +6.0 ps.

Runs ``signoff-part-900-1`` and ``signoff-top-900-1``: whole sign-off of both levels on
``route-900-1``. Every check of either level passed except ``record``, which had no row for
the grade yet, and at the top ``levels``, which reads the partition's verdict::

   SIGNOFF FAIL rglru_part_900 (not signed off): 28 passed; failed: record
   SIGNOFF FAIL rglru_top_900 (not signed off): 28 passed; failed: levels, record

=====================================  ====================  ====================
Figure                                 rglru_part_900        rglru_top_900
=====================================  ====================  ====================
setup slack, worst mode (SS)           +39.3 ps              +57.0 ps
hold slack, worst mode (FF)            +5.0 ps               +6.6 ps
power on the workload (TT, 900 MHz)    30.40 mW              210.40 mW
static drop, VDD and VSS               0.168%, 0.195%        1.694%, 1.939%
mutants, all and control               28 of 30, 20 of 20    30 of 30, 19 of 20
coverage, lines and branches           97.8%, 97.3%          98.5%, 95.8%
=====================================  ====================  ====================

The project's checks on the same layouts all passed but the design figures, whose new count
of clock-only cells on data paths read 2 in the partition against a limit of 0: two
``CKINVDCx16_ASAP7_75t_SL`` driving AND3 gates of data paths. They are not in the
synthesized or the placed netlist and first appear after the clock-tree stage, so timing
repair there sized two data-path inverters into clock inverters. The released flow bars no
clock cell from repair, and release 1.4's own top holds three such cells
(``rebuffer18356`` to ``rebuffer18358``), which its figures do not count.

Fix, run ``route-900-2``: the grade's settings add ``*CKINVDC*_ASAP7*`` to the list of cells
that placement and repair may not use, at both levels. The count is then 0 at both levels,
and the flow's timing moved little:

===================  ==========  ==========  ====================  =============
Level                setup (ps)  hold (ps)   hold buffers          DRC
===================  ==========  ==========  ====================  =============
rglru_part           +32.0       +5.6        937, 1.53% of area    0
rglru_top            +90.7       +10.1       1,557, 3.28% of area  0
===================  ==========  ==========  ====================  =============

The capture simulation of ``route-900-1`` compared 22,099 of the top's 23,701 captured bits,
since 1,602 flops captured an unknown value, against 70 in release 1.4. No compared bit
mismatched.

Run ``capture-x-1`` looked for the cause on the layouts of ``route-900-2``, whose capture
run leaves 808 flops unknown. They are the read registers behind the macros: 256 bits of
``gather_out`` in each of two ring pairs and 6 in a third, 128 bits of ``read_word`` in each
lane of ``u_part3``, 32 bits of its ``decay_q``, one collar fail flag, and
``u_mbist_ctrl.u_start_sync.meta``. Each register loads the macro's read data when its
enable flop (``read_done``, ``valid_d1`` or ``read_hold``) holds 1, and the macro models
read an unknown word after a cycle without a chip enable. The random scan load sets those
enable flops, so the count is a sum of whole registers that follows the seed and the chain
order. The same netlists and chains gave:

====  ======  ====  ======  ====  ======  ====  ======
seed  X       seed  X       seed  X       seed  X
====  ======  ====  ======  ====  ======  ====  ======
1     808     3     1,320   5     321     7     1,092
2     301     4     295     6     521     8     1
====  ======  ====  ======  ====  ======  ====  ======

The one flop left at seed 8 is the BIST start synchronizer's first stage, fed from the
``tck`` domain, whose flops are on no chain. Every run passed with no mismatch. The count
is therefore no figure to compare between grades, and the check does not tell an unknown
read register from any other unknown capture. This is listed as a weakness of the check
and the check is unchanged, because it is the 800 MHz grade's as released.

The 800 MHz grade
-----------------

The grade changes no file that the 800 MHz grade's layouts are built from. Two builds from
empty folders showed it: ``make gds-part abstract-part gds-top eco-top gds-eco`` on a clean
clone of ``8ee6a07`` (run ``check-800-1``) and the recording run below, on ``8155fcd``. Both
gave every layout and view of ``release-7`` byte for byte:

=========================================  ==================
File                                       SHA-256, first 16
=========================================  ==================
rglru_part/final/rglru_part.def            6679e75b8a414e84
rglru_part/final/rglru_part.gds            dcee617ff3e5e1ae
rglru_part/abstract/rglru_part.lef         86b914b8326ac131
rglru_part/abstract, slow Liberty          6b040f38d24ee5ff
rglru_part/abstract, typical Liberty       2e1c06d4dfd652bd
rglru_part/abstract, fast Liberty          1ba9cf797a6b3b4f
rglru_part/views, typical Liberty          6b12f7dc5fde32b5
rglru_top/final/rglru_top.def              29b25183110bef69
rglru_top/final/rglru_top.gds              8b27021d78926a9b
rglru_top_eco/final/rglru_top.def          aec28ac6db1863b3
rglru_top_eco/final/rglru_top.gds          f619682a8b7f5c15
=========================================  ==================

The full hashes are those of release 1.4's record (runs/eco_1_4.rst, section Recording run).

CI
--

Run ``ci-rehearsal-15-1``: ``.ci/run`` on a clean clone of ``8155fcd`` with an empty HOME,
beside the recording run. All 12 steps passed in 22 minutes: release 1.4's seven and the
grade's function group (its top's lock, design and bench and its partition's lock and
design), placement of the grade's partition, its floorplan check, its equivalence and the
early checks of its placed partition and synthesized top. The steps' own times were not
printed then; ``scripts/ci.sh`` prints them since.

Run ``ci-rehearsal-16-1``: the same on a clean clone of ``e632686``, while the release run
used six threads beside it. All 12 steps passed in 25 minutes:

==================  ======  ==================  ======
Step                s       Step                s
==================  ======  ==================  ======
function            643     function-900        120
function-eco        94      place-900           36
place               34      floorplan-900       2
equivalence         28      equivalence-900     26
synth-top           11      early-900           209
early               305
floorplan           5
==================  ======  ==================  ======

The grade's steps take 393 s, 6.5 minutes, and the early runs of sign-off (about 75 to 140
s each, five in all) and the function step's bench, coverage and mutants are most of the
rest. The grade's bench runs in CI through sign-off's ``bench`` check, which builds it in
its own way, and takes 120 s with the grade's lock and design checks. An earlier rehearsal with the machine otherwise idle
(``ci-rehearsal-15-1``) took 22 minutes for the same steps. No step was dropped.

Faults of the grade's configurations
------------------------------------

Sign-off plants the grade's five project faults only in a release run. Run ``faults-900-1``
planted each by hand ahead of it, in a clone of ``d2aa6bb`` with a copy of the recording
run's build, and ran the fault's command:

=============================  =====================================  ==========================
Fault                          command                                printed
=============================  =====================================  ==========================
swapped_partition_scan_flops   ``make scan-sim-900``                  shift part: SCAN SHIFT FAIL
unbalanced_chains              ``make chain-balance-900``             CHAIN BALANCE FAIL
swapped_scan_flops             ``make scan-sim-900``                  shift top: SCAN SHIFT FAIL
ring_head_reset.patch          ``make reset-sim-900``                 reset rtl: RESET X CHECK FAIL
stuck_state_bit.patch          ``make bist-sim-900 BIST_VCD=0``       bist pass: BIST FAIL
=============================  =====================================  ==========================

Each command exited with an error. On the clean files the same commands pass in the
recording run ``rec-1.5-900``. One trap came
out of it: the top's chain file is made from the partition's, so a partition chain file
newer than the top's makes the hand-off write the top's again from it, and a second fault
planted in the same copy read the first one's chain. Sign-off plants each fault in a copy
of its own, which this does not touch.

Recording run
-------------

Run ``rec-1.5-900``: ``make signoff-900 SIGNOFF_FLAGS=--record THREADS=8`` on ``d2aa6bb``
from an empty build, 70 minutes. It rebuilt the grade from synthesis, signed off both
levels and ran every project check on the grade's hand-off. Its layouts are those of
``route-900-2``, whose inputs it did not change. The 800 MHz grade's rows of
runs/signoff.csv stay as release 1.4 recorded them, since its layouts did not move::

   SIGNOFF PASS rglru_part_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rglru_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   longest 990, shortest 985, spread 0.51 % (limit 2 %)
   shift top: SCAN SHIFT PASS, simulator exit status 0
   capture top: SCAN CAPTURE PASS, simulator exit status 0
   reset netlist: RESET X CHECK PASS, simulator exit status 0
   IDCODE 3a1f2001, expected 3a1f2001
   bist pass: BIST PASS, simulator exit status 0, 96 s
   CLOCK CELL FAULT DETECTED, _17255_
   rail    partition %    top %      at peak x 1.25 %  limit %
   VDD           0.214    1.619                 2.292      3.0
   VSS           0.280    1.895                 2.718      3.0

The partition's VSS drop, 0.280% against a limit of 0.3%, has the least margin of any
figure. Both rails' worst points lie at (35.9, 132.6 um), beside ``clkbuf_2_0_0_clk`` of
the clock tree, and the grade's partition draws 11.6% more power than the 800 MHz one
through the same grid.

Against the 800 MHz grade
-------------------------

The 800 MHz column is ``release-8``'s, whose 800 MHz layouts are ``release-7``'s byte for
byte (the top is release 1.4's change), and the 900 MHz column is ``rec-1.5-900``'s. Slack is
sign-off's at SS for setup and FF for hold, flat timing is ``make flat-timing`` across both
levels, and func and bist, like shift and capture, time the same paths.

==========================================  ============================  ============================
Figure                                      800 MHz                       900 MHz
==========================================  ============================  ============================
``clk`` period                              1.250 ns                      1.111 ns
partition setup, func and bist              +47.1 ps                      +40.5 ps
partition setup, shift and capture          +4,614.7 ps                   +4,613.8 ps
partition hold, every mode                  +6.0 ps                       +5.5 ps
top setup, func and bist                    +135.0 ps                     +92.2 ps
top setup, shift and capture                +4,229.2 ps                   +4,189.6 ps
top hold, every mode                        +7.4 ps                       +8.0 ps
flat setup, func and bist                   +41.3 ps                      +33.2 ps
flat setup, shift and capture               +4,236.1 ps                   +4,196.2 ps
flat hold, every mode                       +6.0 ps                       +5.6 ps
power on the workload, partition            27.22 mW                      30.37 mW
power on the workload, top                  187.99 mW                     210.10 mW
static drop, partition (VDD, VSS)           0.149%, 0.168%                0.214%, 0.280%
static drop, top (VDD, VSS)                 1.651%, 1.724%                1.619%, 1.895%
summed drop at 1.25 x peak (VDD, VSS)       2.251%, 2.365%                2.292%, 2.718%
SLVT share of cells                         12.0% partition, 1.0% top     14.2% partition, 1.6% top
hold buffers, func and bist                 1.52% partition, 2.61% top    1.52% partition, 3.03% top
hold buffers, shift and capture             1.52% partition, 2.70% top    1.52% partition, 3.10% top
scan chains                                 24, 985 to 990 flops          24, 985 to 990 flops
utilization, routed                         56.4% partition, 56.5% band   57.1% partition, 56.7% band
cells (sign-off ``size``)                   28,508 partition, 15,287 top  29,467 partition, 15,379 top
placed instances                            142,091                       148,133
                                            (4 x 30,376 + 20,587)         (4 x 31,624 + 21,637)
==========================================  ============================  ============================

The grade's 11% shorter period cost the partition 6.6 ps of its worst setup slack and 3%
more cells at synthesis, which went into SLVT and sizing. The top lost 43 ps of setup and
keeps 92 ps. Its hold buffers on hold paths in func rose from 1,230 to 1,439, and 1,072 of
the grade's come from its input ports (``make hold-classes-900``). Power rose with the
clock, and the partition's drop with it, which stays under its limit with the least margin
of any figure.

Skew groups and shift hops
--------------------------

The grade has no skew groups (decisions above), so the chains are ordered by placement as
in the 800 MHz grade, and no chain crosses from one clock group to another: 0 shift hops and
no hold buffers for them (review row S4). Hold buffers on shift paths take 1.52% of the
partition's cell area and 3.10% of the top's (``make design-figures-900``), and the class
"scan: flop to next SI" holds 309 buffers at the top, 0.54% of its cell area
(``make hold-classes-900``).

Release run
-----------

Run ``release-8``: ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean checkout of
``e632686`` beside the lock, from an empty build. The 800 MHz grade signed off as in
``release-7``, and every project check of its hand-off passed, the size breakdown included::

   SIGNOFF PASS rglru_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rglru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rglru_top_eco: 32 passed; not applicable: antenna, rebuilt
   PASS  faults       7 of 7 items passed, 1726 s
   PASS  record       18 of 18 items passed, 0 s

Its 800 MHz layouts and views are those of ``release-7`` byte for byte: the eleven hashes
of the table above all matched. The grade's layouts matched ``rec-1.5-900``'s as well
(``rglru_part.def`` aebf6a47d5841166, ``rglru_part.gds`` fb775008349e4984,
``rglru_top.def`` a260c240c6df527b and ``rglru_top.gds`` 43b725d1583d879e, SHA-256 first
16, with the partition's LEF and views).

The grade's partition then failed one item, in the first fault that runs a chain check::

   ERROR faults       0 of 1 items passed, 0 s
        error swapped_partition_scan_flops: the command fails without the fault: make[3]: ***
        [flow/handoff.mk:55: build/900/handoff/work/rglru_part/final.sum] Error 1
        note: the project is over 3 GB, so its copies lack 255 built files of over 1 MB
   SIGNOFF FAIL rglru_part_900 (not signed off): 29 passed; failed: faults

With both grades built, the build holds 12 GB, and sign-off copies a built file of over
1 MB into a fault's copy only when the fault names it. The chain checks first make sure
that the hand-off's chain files come from the final layouts, which the copy lacked, so the
clean copy failed before the fault was planted. The hand-planted faults of ``faults-900-1``
and the record run had the whole 1.7 GB build in each copy and did not show it. The run was
stopped there, since the top's two chain faults would have failed the same way.

Fix: the three chain faults of the grade also name the final DEF, GDS, SPEF and database of
both levels under needs (``6683b15``). A copy of the recording run's build without its files
over 1 MB, with each fault's needs added, passed each of the five faults' commands clean,
and the three chain faults' commands failed once their faults were planted.

Run ``release-8-900``: ``make signoff-900 SIGNOFF_FLAGS=--release THREADS=8`` in the same
checkout, brought to ``6683b15``, and the same build, so that the grade's faults run with
the 12 GB build. Nothing was rebuilt, since no input of a layout had changed. The partition
signed off::

   PASS  faults       1 of 1 items passed, 66 s
        note: the project is over 3 GB, so its copies lack 249 built files of over 1 MB
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rglru_part_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's sign-off was then refused (``another run is using .../rglru_top_900``). Stopping
``release-8`` had ended its make but not the shell of the sign-off recipe, which had gone on
to start the top's sign-off of ``e632686``. Every process of both runs was stopped, and the
rest of the recipe, from the partition's power views on, was run as written in the same
checkout and build (``release-8-900``, second part)::

   SIGNOFF PASS rglru_top_900: 31 passed; not applicable: frozen, antenna, rebuilt
   PASS  faults       4 of 4 items passed, 86 s
   PASS  record       18 of 18 items passed, 0 s
   POWER ROUND TRIP PASS
   CHAIN BALANCE PASS
   shift top: SCAN SHIFT PASS, simulator exit status 0
   capture top: SCAN CAPTURE PASS, simulator exit status 0
   reset netlist: RESET X CHECK PASS, simulator exit status 0
   bist pass: BIST PASS, simulator exit status 0, 96 s
   BIST FAULT DETECTED, flags 5 10
   CLOCK CELL FAULT DETECTED, _17255_
   PASS ir_sum

The second part took 51 minutes and ended with exit status 0. Every figure equals
``rec-1.5-900``'s, flat timing included. So both grades are signed off: the 800 MHz levels
in ``release-8`` on ``e632686`` and the grade's in ``release-8-900`` on ``6683b15``, whose
only change to a file that sign-off reads was the faults' needs. No single ``make signoff``
has yet run both grades to the end at a release.
