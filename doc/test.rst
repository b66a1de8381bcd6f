Scan chains and memory BIST
===========================

The unit has 24 scan chains that run through the top and all four partitions, and a
March C- memory BIST controller for its 20 macros that is started and read through the
TAP. Every register is a scan flop (``SDFHx*``) except the TAP's own, which stay off the
chains. The partitions take ``scan_en`` and ``test_mode`` through unregistered buffer
trees, so the whole unit shifts and captures on the same edges.

Chain structure
---------------

Chain i runs as follows:

* from ``scan_in[i]`` through top segment i, which ends on a ``DLLx1`` lockup latch
* through segment i of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3`` in that
  order, each of which ends on its own lockup latch
* into one top flop on ``clk`` next to the north pins, which drives ``scan_out[i]``

Within each segment the flops are ordered by placement. The order therefore changes with
every layout run. The placement flow records it in ``place/chains.txt`` of each level, and
``make handoff`` traces the chains as built from the final layouts into the chain files
described below, which the checks read.

The scan flops have a QN output only, and each flop feeds the next one's SI from QN, so
the chain inverts once per flop. A lockup latch does not invert. A chain with an odd
number of flops therefore returns ``scan_in`` inverted at ``scan_out``.

Lengths
-------

The lengths below are those of release 1.4's layouts, release 1.3's partitions and its top
with the change in metal (traced by ``make handoff``). Release 1.3's chains were the same
but for chain 5, which had 242 top flops and 986 in all. Segments within a level differ by
one flop at most, and the top's segment of chain 5 by two.

===========================  =========  =============  =======  =======
Chains                       Top flops  Partition      Total    Inverts
                                        flops (each)
===========================  =========  =============  =======  =======
0, 3, 9, 12, 18              241        186            985      yes
6, 15, 21                    241        187            989      yes
5                            243        186            987      yes
1, 7, 11, 14, 16, 20, 22     242        186            986      no
2, 4, 8, 10, 13, 17, 19, 23  242        187            990      no
===========================  =========  =============  =======  =======

The top's count includes the end flop. The longest chain is 0.51% longer than the
shortest, against the 2% limit (1.52% in release 1.2). The unit holds 23,701 scan flops on
the chains (5,801 in the top and 4,475 in each partition) and 121 lockup latches. Release
1.4's refused flag is the spare flop ``spare_23_sdfh_1``, which keeps its name. It sits on
chain 5 just ahead of ``u_op_sched.op_proto_err``, on the same ``clk`` leaf, so it needs no
lockup latch. Every other spare flop and latch is on no chain.

Lockup latches
--------------

A ``DLLx1`` is transparent while its clock is low, so it holds the value of the flop
before it through the next rising edge. This gives the next flop half a shift period of
hold margin where the clock changes or the chain leaves a level, which matters because
the top and each partition have their own clock trees. A latch is placed:

* at the end of every segment, in the top and in each partition, clocked like the last
  flop of the segment
* at each change of clock inside a top segment: chain 23 at position 115, from ``clk`` to
  ``hclk``

No latch follows the end flop, so ``scan_out`` changes on the rising edge of ``clk``.

Chain file
----------

``make handoff`` writes ``build/handoff/LEVEL/LEVEL_chains.txt`` for each level from its
final database. The trace starts at ``scan_in[i]`` and follows the net, through any
buffers, to the one SI pin of a scan flop, D pin of a lockup latch or ``scan_in`` pin of a
partition that it feeds. It goes on from the flop's QN or the latch's Q until it reaches
``scan_out[i]``. It stops with an error on a net that feeds no such pin or more than one, on
an inverter in a link, and when a scan flop of the level is on no chain. The top's file is
flat, and each partition's segment in it is taken from the partition's file with
``u_partN/`` before every instance.

Lines that start with ``#`` are comments. Each chain has a header line, followed by its
elements in shift order from ``scan_in``::

   chain 0 scan_in[0] scan_out[0] length 1032 latches 5 inverts no
   0 0 flop u_op_sched.pin_x[4]$_DFFE_PP_ SDFHx1_ASAP7_75t_L clk rise yes

The header names the scan pins and gives the length in flops (the shift cycles of a full
load), the number of lockup latches and whether ``scan_out`` returns ``scan_in`` inverted.
An element line has eight fields:

=========  ============================================================================
Field      Meaning
=========  ============================================================================
chain      0 to 23
position   place in shift order, 0 at ``scan_in``
kind       ``flop``, or ``latch`` for a lockup latch
instance   instance path, with ``/`` between levels
cell       library cell
clock      clock port of the file's level that reaches the clock pin
edge       ``rise`` for a flop that captures on the rising edge, ``low`` for a latch
           that is transparent while its clock is low
inverts    ``yes`` where the element's output is the complement of its scan input
           (QN of every ``SDFH``), ``no`` for a latch
=========  ============================================================================

``scripts/scan_sim/scan_chains.py`` refuses a file whose header does not match its
elements, and a top file whose partition segments differ from the partition's file. The
shift check takes each element's expected value from the ``inverts`` column.

Shift and capture
-----------------

The tester drives ``clk`` and ``hclk`` from one 100 MHz waveform. Every scan pin has half
the period as its budget.

=============  ======  ==========  ====================================================
Pin            Shift   Capture     Note
=============  ======  ==========  ====================================================
test_mode      1       1           bypasses the core's reset synchronizer
scan_en        1       0           low for exactly one capture pulse
rst_n          1       1           with ``test_mode`` high it resets the core directly
hresetn        1       1           resets the fabric directly, in every mode
trst_n         0       0           holds the TAP, whose flops are off the chains
scan_in        data    don't care  changed in the low phase of ``clk``
scan_out       data    data        changes after the rising edge of ``clk``
=============  ======  ==========  ====================================================

A full load takes 990 shift cycles. Because of the inversion, the bit for flop n of a
chain (counted from ``scan_in``, starting at 0) is applied inverted when n is odd. On
unload, flop n of a chain of L flops reaches ``scan_out`` after L - 1 - n shift edges and
is seen inverted when L - n is odd.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n`` resets the
controller, the instruction register and the BIST start asynchronously, and the instruction
register then holds IDCODE. Only an Update-DR of MBIST_CTRL with 1 that goes on to
Run-Test/Idle starts BIST, so a TAP reset by ``trst_n`` or by TMS, with ``tck`` running or
parked, leaves the core alone. ``tdo`` changes on the falling edge of ``tck``.

===========  ====  ===========  ============================================================
Instruction  Code  DR length    Data register
===========  ====  ===========  ============================================================
IDCODE       0001  32           0x4A1F_1001 (0x4A1F_2001 in the 900 MHz grade)
MBIST_CTRL   1000  1            Update-DR with 1 starts BIST
MBIST_STAT   1001  22           bit 0 busy, bit 1 done, bits 21:2 fail flags of the 20 macros
BYPASS       1111  1            bypass
others             1            bypass
===========  ====  ===========  ============================================================

Memory BIST
-----------

BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on all 20
macros at once at the core clock of 800 MHz. The procedure is:

1. Run ``clk`` at 800 MHz with ``test_mode`` and ``scan_en`` low. ``rst_n`` must be high,
   because a start is ignored while it is asserted.
2. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
3. Load MBIST_CTRL (1000) into the instruction register, shift a 1 into its data
   register and pass Update-DR to Run-Test/Idle. The unit stops accepting operands and ring commands,
   lets the traffic in flight finish, and then starts.
4. Wait at least 2,600 ``clk`` cycles in Run-Test/Idle, then load MBIST_STAT (1001) and
   read its 22 bits. Done (bit 1) must be set and busy (bit 0) clear.
5. The macros pass when every fail flag is 0. Flags 0 to 7 are the ring macros 0 to 7,
   flags 8 to 15 the state macros of lanes 0 to 7, and flags 16 to 19 the decay macros of
   partitions 0 to 3.

The same status can be read over AHB at offset 0x020. March C- leaves every word at 0, so
after BIST the decay stores must be loaded again and every sequence must start with
``op_clear``.

The 900 MHz grade runs the same procedure with ``clk`` at 900 MHz. BIST takes the same
number of ``clk`` cycles, so the wait of step 4 holds at both speeds.

BIST procedure file
-------------------

The tester's sequence of release 1.6 is ``repair/bist_procedure.txt`` for the 800 MHz grade
and ``repair/bist_procedure_900.txt`` for the 900 MHz grade, copies of release 1.3's
``tests/cases/bist/procedure.txt`` with only the IDCODE line (``4A1F1001`` and ``4A1F2001``)
and, in the grade's, the clock of the comment changed.
The bench's ``macro_fault`` run and ``bist-sim`` on the routed netlists both read the
release's file and follow it step by step, so the file is exactly the sequence that passed.

The file is plain text with one step a line. Fields are separated by blanks, ``#`` starts a
comment, and blank lines are ignored. Codes are binary, most significant bit first. Data are
hexadecimal and are shifted in and out least significant bit first. Every step starts and
ends in Run-Test/Idle, except ``reset``, which may start in any state.

===========  ====================  ==========================================================
Step         Fields                Action
===========  ====================  ==========================================================
ir_length    BITS CAPTURE          length of the instruction register and the value that
                                   Capture-IR must give
reset        CYCLES                CYCLES ``tck`` cycles with ``tms`` high, then one with
                                   ``tms`` low into Run-Test/Idle
ir           NAME CODE             Shift-IR of CODE; NAME is the instruction's name
dr           BITS IN OUT MASK      Shift-DR of BITS bits with IN; the bits set in MASK must
                                   read as in OUT
wait         CYCLES                CYCLES ``tck`` cycles in Run-Test/Idle
result       BITS IN OUT MASK      Shift-DR of the BIST status; OUT is the value of a good
                                   part under MASK
flag         NUMBER BIT TEXT       a failing macro NUMBER sets BIT of the result as well;
                                   TEXT names the macro
===========  ====================  ==========================================================

The committed file resets the TAP with five ``tck`` cycles, checks IDCODE, writes 1 to
MBIST_CTRL, waits 250 ``tck`` cycles (5 us) and reads MBIST_STAT once. A good part reads
0x000002, which is done with no fail flag. Failing macro n adds bit 2 + n. On the routed
netlists BIST ends 2,585 ``clk`` cycles (3.23 us) after the Update-DR of MBIST_CTRL, and the
status is read 5.74 us after it, so the wait leaves a margin of about 1.5 times the BIST run
at 800 MHz.

Files by IDCODE
~~~~~~~~~~~~~~~

Each speed grade and each top layout has chains of its own, which hold the flops in another
order and with other lengths, and an IDCODE of its own. The test floor must take the chain
files and the BIST procedure of the IDCODE that the part reads. Parts of releases 1.4 and
1.5 keep the hand-off of those releases, which commit ``c4fecea`` builds:

=============  ========  =======  ==================================================  ==================================
IDCODE         Grade     Release  Chain files                                         BIST procedure
=============  ========  =======  ==================================================  ==================================
0x4A1F_1001    800 MHz   1.6      ``build/handoff/LEVEL/LEVEL_chains.txt``            ``repair/bist_procedure.txt``
0x4A1F_2001    900 MHz   1.6      ``build/900/handoff/LEVEL/LEVEL_chains.txt``        ``repair/bist_procedure_900.txt``
0x3A1F_1001    800 MHz   1.4      the same paths at ``c4fecea``                       ``eco/bist_procedure.txt``
0x3A1F_2001    900 MHz   1.5      the same paths at ``c4fecea``                       ``grade900/bist_procedure.txt``
=============  ========  =======  ==================================================  ==================================

The two procedures differ only in the IDCODE line and a comment, so a part run with the
other grade's procedure fails the IDCODE step before BIST starts. The grade's sources carry
its procedure as ``build/900/src/tests/cases/bist/procedure.txt``, which the grade's bench
and ``make bist-sim-900`` read.

Checks
------

We run six checks of our own beside the sign-off command. The shift, capture and BIST
checks run the routed netlists in four states from X with no timing, using cell models that
``scripts/scan_sim/cell_models.sh`` writes from the kit's slow-corner Liberty files at run
time. The top runs flat, with all four partitions as their routed netlists. The macros
use the models in ``model/macros``.

===================  ==================================================================
Target               What it checks
===================  ==================================================================
``chain-balance``    Reads the top's chain file and fails when the longest chain has more
                     than 2% more flops than the shortest.
``scan-sim``         Shifts a random pattern of twice the longest chain through every
                     chain, on the partition alone and on the flat top. Every ``scan_out``
                     bit is compared after each edge, and at eight random points every
                     flop and lockup latch is read and compared with the value that the
                     chain file's order predicts. A chain file that does not match the
                     netlist therefore fails as well as a broken link.
``capture-sim``      Loads every chain, drops ``scan_en`` for one capture edge, samples
                     the D pin of every flop just before that edge, and unloads. Each
                     unloaded bit must equal the sampled D of its flop. The run also
                     counts the partition flops whose D and SI differed at the edge, and
                     fails if there are none, since only those show that the partitions
                     captured on the same edge as the top.
``reset-sim``        Runs ``rglru_top`` from X, first as RTL and then as the flat routed
                     netlist, with ``tck`` running while ``trst_n`` is low, ``rst_n`` low
                     for 16 ``clk`` cycles and ``hresetn`` for 8 ``hclk`` cycles, both
                     from time 0. It then repeats each reset alone. ``op_ready``,
                     ``kv_ready``, ``res_valid`` and ``win_valid`` are checked from 8
                     ``clk`` cycles after ``rst_n`` falls, ``hreadyout`` and ``hresp`` from
                     6 ``hclk`` cycles, ``tdo`` from 2 ``tck`` cycles, and ``ce_in`` and
                     ``we_in`` of all 20 macros in every ``clk`` cycle from the same point
                     as the core outputs. Any unknown value fails the run.
``bist-sim``         Runs the routed netlists of ``rglru_top`` and its four partitions
                     from X, with every reset at its minimum length and ``test_mode`` and
                     ``scan_en`` low. Through the TAP pins alone it runs the steps of the
                     BIST procedure file. It passes when IDCODE is the procedure's, every
                     Capture-IR gives 0001, the status read after the wait shows done, not
                     busy and all 20 fail flags 0, and no sampled ``tdo`` bit is unknown.
                     The end of BIST is also taken from the pins, where both ready signals
                     rise again, and closes ``bist.vcd``, which covers the BIST run for
                     power analysis (``BIST_VCD=0`` leaves it out).
``bist-sim-fault``   Repeats the run with bit 200 of word 200 of ring macro 5 and bit 77 of
                     word 130 of the state macro of lane 2 stuck at 1 in the macro models.
                     It passes only when BIST fails with exactly flags 5 and 10 set and
                     nothing else wrong.
===================  ==================================================================

The chain files default to the traced ones under ``build/handoff/LEVEL``, which these
targets bring up to date first, and the netlists to the routed ones under
``build/LEVEL/final``. They can be pointed elsewhere
with ``SCAN_PART_CHAINS``, ``SCAN_TOP_CHAINS``, ``SCAN_PART_NETLIST``,
``SCAN_TOP_NETLIST``, ``BIST_PART_NETLIST`` and ``BIST_TOP_NETLIST``, and the BIST runs
to another procedure file with ``BIST_PROCEDURE``. A run also fails when the simulator
exits with an error, which includes an assertion of the design that fires.

Every check has a ``-900`` target (``make chain-balance-900`` and so on) that runs it on the
900 MHz grade's routed netlists under ``build/900``, with the grade's chain files from
``build/900/handoff``, its RTL copy in ``build/900/src/rtl`` and its BIST procedure. The
reset and BIST runs then drive ``clk`` at 1.111 ns, which the simulation scripts take from
``CLK_PERIOD_NS``, so that the BIST activity is that of the faster clock. ``hclk`` and
``tck`` keep 2.5 ns and 20 ns, and shift and capture keep the tester's waveform. The results
go to ``build/900/testsim``.

Each check was seen to fail on a bad input that is not kept in the repository:

* ``chain-balance`` with 26 flops taken out of chain 7 (spread 2.57%)
* ``scan-sim`` with two neighbouring flops of partition chain 5 swapped in the chain file,
  and with the SI pin of the first flop of partition chain 0 tied low
* ``scan-sim`` on the traced files, with the top flops at positions 10 and 11 of chain 5
  swapped in a copy of the top's file (``SCAN_TOP_CHAINS`` pointed at it): the flat top run
  failed with 12 element mismatches in 8 snapshots, and the partition run passed
* the chain trace on the partition's database before stitching (chain break after
  ``scan_in[0]``)
* ``capture-sim`` with a register inserted on the ``scan_en`` pin of ``u_part0`` (2,277
  unload mismatches)
* ``reset-sim`` with an RTL copy in which the ``kv_ready`` register is never reset
* ``bist-sim`` with ``tdo`` forced unknown for 400 ns, and with ``rst_n`` held low so
  that the start is ignored and the time-out ends the run (both with the earlier polling
  sequence), and with a procedure file whose wait is 100 ``tck`` cycles, where the status
  is read while BIST is still busy

Results
-------

On the routed netlists of release 1.4, release 1.3's partition and the top with the change
in metal (run ``eco-checks-1``, runs/eco_1_4.rst):

=================================  ===========================================================
Run                                Result
=================================  ===========================================================
chain balance                      pass, 985 to 990 flops, 0.51%
shift, partition (24 chains)       pass, 4,499 elements compared in 8 snapshots, no
                                   ``scan_out`` mismatch
shift, flat top (24 chains)        pass, 23,822 elements compared in 8 snapshots, no
                                   ``scan_out`` mismatch
capture, partition                 pass, 4,475 flops, 2,163 with D and SI different at the
                                   edge, none captured X
capture, flat top                  pass, 23,701 flops, 8,703 partition and 2,955 top flops
                                   with D and SI different, 70 captured X and were not
                                   compared
reset, RTL (patched)               pass
reset, routed netlists             pass
BIST through the TAP, routed       pass, IDCODE 0x3A1F_1001, all 20 flags 0, done 3,231 ns
                                   after the start
BIST fault run, routed             pass, BIST failed with exactly flags 5 and 10
=================================  ===========================================================

The checks read the chain files that ``make handoff`` traced from the same layouts.

Note that an RTL ``if (!rst_n)`` with an unknown reset takes the else branch, so the RTL
run can be optimistic. The netlist run does not have that weakness, which is why both are
run.

What these checks leave out:

* Timing. The simulations have no delays, so shift hold across the partition boundary
  and at the lockup latches is covered by the shift-mode timing at both corners, not here.
* Capture values. The capture check takes the expected value from each flop's own D pin,
  so it shows that every flop captured on the one edge and unloaded intact, not that the
  logic computed the right value.
* BIST timing, a start in the first cycles after reset, BIST with traffic in flight and
  the AHB view of the BIST status. The bench's ``bist`` run starts BIST with traffic in
  flight and reads the status over AHB, on the RTL and in sign-off's gate simulation. Its
  ``macro_fault`` run follows the procedure file with stuck bits in three macros, on the
  RTL and on the synthesized and final netlists of both levels. The same entries select
  the same macros in every view (testbench notes, "Faulty macros"). The first release run
  of release 1.1 failed there, because an entry was then a piece of the RTL path, and the
  flattened partition netlists of sign-off's gate simulation write their macros under
  other names (``u_g_lane[0].u_lane.u_sram.u_mem``), so no partition macro took its fault.
  An entry's levels may now also end a flattened level.
