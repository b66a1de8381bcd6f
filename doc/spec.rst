Cootehill-RGLRU specification
=============================

Cootehill-RGLRU is the recurrence unit of our inference accelerator. It runs the recurrent
layers of hybrid language models, which alternate real-gated linear recurrences with local
sliding-window attention. Eight state lanes keep an FP32 state for each of 256 channels of
four resident sequences, and a window ring keeps the keys and values of the attention
layers' last 256 tokens. We build it on ASAP7 for 800 MHz at the slow corner (SS, 0.63 V,
100 C) as a top level ``rglru_top`` with four identical hardened partitions ``rglru_part``.

What is seen at the ports and registers is in the interface document (doc/interface.rst),
the partition's own ports in doc/partition.rst, the arithmetic and its error bounds in
doc/arithmetic.rst, and the floorplan's sizes in doc/floorplan.rst.

Levels
------

=========  ==============  ======  ======================================================  ========
Level      Module          Copies  Contents                                                Estimate
=========  ==============  ======  ======================================================  ========
top        ``rglru_top``   1       operand scheduler, result merge, window ring, AHB-Lite    15,000
                                   registers, MBIST controller, TAP
partition  ``rglru_part``  4       two state lanes, decay store, three BIST collars          26,000
=========  ==============  ======  ======================================================  ========

``LANES`` is a parameter of ``rglru_part`` with a default of 2, which no instance
overrides. Global lane k is lane l of partition p, with k = 2p + l. At two lanes the unit
makes eight state updates a cycle and takes one token of a 2,048-channel layer every 256
cycles.

Data flow
---------

Operand beats enter on the west edge. ``op_sched`` registers them, checks the run
protocol, aligns each beat to the state loop's phase, applies the hazard rule and sends the
beat to all four partitions at once through a registered distribution pipeline along the
south strip of the band. Each partition registers the beat at its north pins, reads the
decay store once for both lanes, and passes x, g_r, g_i and L through the lane's front end
(sigmoids, decay and scale), which gives a and u in FP32. The state loop then forms
h = a h + u for the beat's channel and rounds h to BF16. The four partitions return their
results in the same cycle, and ``res_merge`` drives them out on the east edge.

Ring writes and sweep requests enter on the west edge too. ``kv_ring`` stores a token as
eight chunks of 256 bits, chunk m in macro m. The macros stand in four pairs, and both the
write bus and the gather pipeline pass the pairs from west to east with one register at
each pair. A sweep reads each pair one cycle after the pair to its west, so the beats leave
the last pair in order, one chunk a cycle.

Lane pipeline
-------------

==========  ================================================================================
Unit        Work
==========  ================================================================================
input       partition pins registered, decay store read (one read for both lanes)
front end   two sigmoids, log a, exp and expm1, square root, i x and s (i x); fixed latency
            ``FRONT_LATENCY``, stage by stage in doc/arithmetic.rst
state loop  four stages: Booth partial products and compression, product carry-propagate
            and exponent compare, alignment and addition, normalization and rounding
output      BF16 rounding and the output register
==========  ================================================================================

The state loop is a ring of four stages with one slot for each channel position. A beat
enters only in the cycle whose phase (cycle count modulo 4) equals its channel position, so
each state's multiply-add has exactly four cycles to return to its own input. The top's
scheduler aligns beats to that phase, and the lane carries no ready signal. The loop and
its phase counter are never clock gated, because a held ring would lose its alignment with
the phase.

The state macro's read data is valid for one edge only, so each lane registers the word it
reads. Reads and write-backs use two fixed, different phases of the rotation, so a decode
run's read never meets the previous run's write-back. The choice between the loaded word,
the clear value and the loop's own result sits after rounding in the fourth stage, not
ahead of the multiplier.

Fixed delays, in cycles from the beat at the partition pin, are in ``rglru_pkg``
(``PART_READ_DELAY``, ``PART_WRITE_DELAY``, ``PART_RESULT_DELAY``). The scheduler derives
its hazard window from them.

Memories
--------

===================  =====  ===========  ==========  ==========================================
Macro                Count  Level        Use         Word layout
===================  =====  ===========  ==========  ==========================================
fakeram_256x128      8      rglru_part   lane state  4 x FP32, address 64 s + g
fakeram7_256x32      4      rglru_part   log decay   lane 0 in bits 15:0, lane 1 in 31:16
fakeram7_256x256     8      rglru_top    ring        chunk m of a token in macro m, address =
                                                     token slot
===================  =====  ===========  ==========  ==========================================

The kit's macro models OR a write into the old word. We simulate with models of our own
(model/macros/), which store the written word and otherwise behave like the kit's: a
deselected edge makes ``rd_out`` unknown, and a write edge returns the old word. Every
macro sits behind a wrapper and a BIST collar of our own.

Clocks and modes
----------------

======  ==========  =======  =======  =======  =======
Clock   Port        func     bist     shift    capture
======  ==========  =======  =======  =======  =======
clk     ``clk``     1.25 ns  1.25 ns  10 ns    10 ns
hclk    ``hclk``    2.5 ns   2.5 ns   10 ns    10 ns
tck     ``tck``     20 ns    20 ns    20 ns    20 ns
======  ==========  =======  =======  =======  =======

In func and bist the three clocks are asynchronous. In shift and capture ``clk`` and
``hclk`` come from one tester waveform and are timed as synchronous, because chains cross
between them through lockup latches. Every clock has 35 ps of setup and 10 ps of hold
uncertainty, and timing applies 5% OCV. ``test_mode`` is 1 in shift and capture, and
``scan_en`` is 1 in shift. BIST is entered by a TAP instruction with ``test_mode`` at 0.

Crossings:

* Decay writes go from ``hclk`` to ``clk`` by a four-phase request and acknowledge
  handshake, with address and data held stable while the request is high.
* Core status and BIST status go to ``hclk`` and ``tck`` through two-flop synchronizers.
  The fail flags are read only while done is set, when they are stable.
* The BIST start goes from ``tck`` to ``clk`` as a toggle through a two-flop synchronizer.

Resets
------

``rst_n`` and ``hresetn`` are active low. Each goes through a three-stage synchronizer in
its own domain, which synchronizes assertion as well as release, so every register of the
domain enters and leaves reset on the same edge. The second stage drops the ready outputs
one cycle before the third stage resets the logic, so no port accepts a transfer while
the logic behind it is in reset. With ``test_mode`` high the synchronizers are bypassed.
Partitions take a registered synchronous reset from the top. ASAP7's scan flops have no
asynchronous reset, so every other register has a synchronous reset or none. ``trst_n``
resets the TAP controller and instruction register asynchronously, as IEEE 1149.1 requires,
and those flops stay off the scan chains. Every clock gate is held open while its domain's
reset is asserted.

Each reset's minimum length and its effect alone are given in the interface document.
The core reset must cover its three synchronizer stages, the register to the partitions,
the partition's pin register and the longest control pipeline that a synchronous reset
clears, which is under 16 cycles.

Test
----

* Scan has 24 chains. Chain i runs from ``scan_in[i]`` through top segment i, then segment i
  of ``u_part0`` to ``u_part3``, and ends on one top flop on ``clk`` near the north pins,
  which drives ``scan_out[i]``. Segments within a level differ by at most one flop.
* A lockup latch (``DLLx1``) ends every segment and stands at each change of clock within
  the top. Flops are ordered by placement within each segment.
* ``scan_en`` and ``test_mode`` reach every scan flop and clock gate through unregistered
  buffer trees, so that the partitions switch from shift to capture in the same cycle as
  the top.
* MBIST runs March C- at 800 MHz on all 20 macros at once. The controller's bus reaches the
  partitions' macros through ``bist_*`` ports registered at both ends. Each collar compares
  its own reads and keeps a sticky fail flag.

Floorplan
---------

A partition is an upright rectangle of about 2:1 with its signal pins on the short north
edge. The two state macros stand in the south-west and south-east corners against the
south edge with their pins facing inward, and each lane's loop and multipliers sit beside
its own macro. The decay macro sits near the middle of the north part, where the inputs of
both lanes start.

The top places the four partitions in one row along the south edge, ``u_part0`` to
``u_part3`` from west to east, with channels of at most 10 um. A band across the north holds
the top logic and the ring. The ring macros stand in the east of the band as four facing
pairs along the north edge. ``op_sched`` sits at the west end of the band by the operand
pins, ``res_merge`` at the east end by the result pins, and ``ahb_regs``, ``tap_ctrl`` and
``mbist_ctrl`` in the west under the north pins. Sizes are derived in doc/floorplan.rst.

Power
-----

The partition uses M1 and M2 followpins and M5 and M6 straps, with its supply pins on M6.
The top adds M7 straps that land on the partitions' M6 pins and an M8 and M9 mesh under
VDD and VSS bumps on a 50 um grid. The drop limit is 3% per rail at 1.25 times peak power,
split as 0.4% for the partition and 2.0% for the top, which sum to 2.4% (3% / 1.25). Peak
is the higher of full prefill with the ring streaming and BIST on all 20 macros, with 6, 4
and 1.5 mW per 256x256, 256x128 and 256x32 macro at 800 MHz.

The top's drop analysis must load each partition's M6 supply pins with that partition's
whole power (its cells and its three macros) for both peaks, since the partitions cover
nearly half of the die and draw their current through the top's M7 to M9. A run in which a
partition draws no current fails. The levels' drops are summed, scaled to 1.25 times the
higher peak, and held to 3%.

Hazards
-------

The interface document settles each of these:

* state read after write between runs on one word (hazards on the state memory)
* decay-store writes against beat reads (taken as bubbles, ordered at the scheduler)
* ring writes against a sweep on one macro, and an overwrite of a slot the sweep has not
  read (ring commands)
* AHB accesses to core resources while the core is in reset (ERROR response)
* entering or leaving BIST with traffic in flight (drain first, ports closed)
* protocol errors on ``op_first``, ``op_last`` and channel order (discarded and flagged)
* NaN, infinity and subnormal inputs (arithmetic)

Size
----

The unit was planned at about 119,000 placed instances: 26,000 in each partition and
15,000 at the top. The signed-off layouts hold 34,904 placed instances in each partition
and 26,566 at the top, 166,182 in all, and that is now the planned size. ``LANES`` stays
at 2. One lane would bring a partition to about 16,500 cells, but the unit would lose four
of its 20 macros and could no longer take a token of a 2,048-channel layer every 256
cycles. The RTL is frozen, so the plan is corrected to the design.

=========  ======  ========  ===========  ==========  ==========
Level      Copies  Estimate  Synthesized  Placed      All copies
=========  ======  ========  ===========  ==========  ==========
partition  4       26,000    32,064       34,904      139,616
top        1       15,000    19,401       26,566      26,566
unit               119,000                            166,182
=========  ======  ========  ===========  ==========  ==========

The placed count is the placement figure of sign-off: every instance of the final DEF
except the macros, the partitions, the taps and end caps (all four FIXED), and the fill
and decap cells. Taps and end caps add 2,144 instances in a partition and 4,616 at the
top. They are outside both the estimate and the count.

We divide the cells by these rules:

* A register belongs to the unit of its RTL instance, read from its hierarchical name.
* A logic cell belongs to the unit of the endpoints its output cone reaches: registers,
  macro input pins, output ports and, at the top, the partitions' input pins. When the
  cone reaches more than one unit, the cell goes to the unit that holds most of those
  endpoints, and a tie goes to the unit listed first. The Shared column counts such cells.
* Macros and partitions are not cells, as in the synthesized count of sign-off.
* Cells that layout adds are sorted by their names (``hold*``, ``rebuffer*``,
  ``load_slew*``, ``input*``, ``clkbuf_*`` and so on). In the final netlist the hold and
  repair buffers take a unit by the same cone rule, and the scan-in and scan-enable pins
  and the lockup latches count as a unit of their own (scan path).

The tables below are generated by ``make size-breakdown`` (``scripts/size_breakdown.py``)
on the layouts of the partition's whole run on the frozen RTL and of top run 8. It reads
the synthesized netlists, the final DEFs and the final netlists of the signed-off layouts,
and ``make signoff`` runs it at the end of every whole sign-off (README, Targets and
measured results). The script checks each netlist and DEF against
the SHA-256 recorded in its level's sign-off report, checks that the units sum to the
netlist's own totals and to the figures of sign-off, and fails when this section does not
hold its tables exactly as generated.

Partition
~~~~~~~~~

Synthesized cells by unit. The two lanes are counted together. The three macros
(3,095.9 um2) belong to the decay store and collars and are not counted.

=======================  =====================================================  ======  =========  ======  ======  ========  ======
Unit                     Part                                                    Cells  Registers   Logic  Shared  Area um2   Share
=======================  =====================================================  ======  =========  ======  ======  ========  ======
input                    pin and beat registers                                    648        362     286      32     120.5    2.0%
lane front end           input and operand delays                                1,886        942     944       2     318.4    5.9%
lane front end           gates (two sigmoids)                                    3,648        206   3,442       0     455.9   11.4%
lane front end           decay (log a, exp, expm1, square root)                 10,340        734   9,606       0   1,346.5   32.2%
lane front end           scale (i x, s i x)                                      2,840        244   2,596       2     379.2    8.9%
lane front end           a and its NaN and clear select                            260        128     132       0      46.5    0.8%
lane front end           all                                                    18,974      2,254  16,720       4   2,546.5   59.2%
state loop               entry pad and stage 1 (partial products, compression)   3,612        416   3,196       2     516.9   11.3%
state loop               stage 2 (product carry-propagate, exponent compare)     1,188        280     908       0     176.2    3.7%
state loop               stage 3 (alignment, addition)                           2,321        198   2,123       0     261.4    7.2%
state loop               stage 4 and state words (rounding, load, write-back)    3,118        576   2,542   1,556     408.5    9.7%
state loop               all                                                    10,239      1,470   8,769   1,558   1,362.9   31.9%
output                   BF16 rounding and result registers                        406        107     299       0      55.0    1.3%
control                  reset, phase and lane beat control                      1,045        511     534      10     180.3    3.3%
decay store and collars  decay writes, BIST bus, collars and macro inputs          752         63     689       0      79.4    2.3%
total                                                                           32,064      4,767  27,297   1,604   4,344.7  100.0%
=======================  =====================================================  ======  =========  ======  ======  ========  ======

Placed instances by kind:

==============================  =========  ========
Kind                            Instances  Area um2
==============================  =========  ========
synthesized cells                  32,064
removed or merged by layout           -53
hold buffers                        1,886     165.4
repair buffers                        547      58.4
tie cells                              20       0.9
clock tree                            158      37.0
port buffers                          258      21.9
scan lockups                           24       5.2
placed instances                   34,904
sign-off placement figure          34,904
not counted: taps and end caps      2,144
not counted: macros                     3
not counted: fill and decap        46,207
==============================  =========  ========

Hold and repair buffers by unit, from the final netlist:

=======================  ============  ==============
Unit                     Hold buffers  Repair buffers
=======================  ============  ==============
input                             335               4
lane front end                    102             191
state loop                        274             167
output                              0              13
control                            13              10
decay store and collars           803              48
scan path                         359             114
total                           1,886             547
=======================  ============  ==============

Top
~~~

Synthesized cells by unit. The eight ring macros (22,015.1 um2) belong to ``kv_ring``
and are not counted, nor are the four partitions.

=============  ====================================  ======  =========  ======  ======  ========  ======
Unit           Part                                   Cells  Registers   Logic  Shared  Area um2   Share
=============  ====================================  ======  =========  ======  ======  ========  ======
op_sched       pin register and ready                   805        399     406       3     163.7    4.1%
op_sched       skid buffer                            3,343        796   2,547     954     427.2   17.2%
op_sched       run tracking, phase and hazards          167         79      88       2      32.1    0.9%
op_sched       dispatch and distribution              2,171      1,050   1,121      43     357.7   11.2%
op_sched       decay writes and quiesce                 152         53      99      17      24.5    0.8%
op_sched       all                                    6,638      2,377   4,261   1,019   1,005.1   34.2%
res_merge      result registers                         289        139     150       0      47.6    1.5%
kv_ring        pin register and skid buffer           2,654        778   1,876     304     379.7   13.7%
kv_ring        pairs (command and gather registers)   4,027      2,160   1,867       9     823.5   20.8%
kv_ring        pointers, sweep and stream flags         525         65     460      12      49.6    2.7%
kv_ring        BIST bus, collars and macro inputs     4,227         45   4,182     817     352.3   21.8%
kv_ring        all                                   11,433      3,048   8,385   1,142   1,605.0   58.9%
ahb_regs       register port and decay handshake        300         54     246      39      37.5    1.5%
mbist_ctrl     March C- controller                      189         37     152       0      24.5    1.0%
mbist_ctrl     partition BIST bus registers             149         64      85      21      23.5    0.8%
mbist_ctrl     all                                      338        101     237      21      47.9    1.7%
tap_ctrl       TAP controller and registers             192         46     146       1      27.9    1.0%
synchronizers  reset and status synchronizers           211        108     103       2      38.4    1.1%
total                                                19,401      5,873  13,528   2,224   2,809.4  100.0%
=============  ====================================  ======  =========  ======  ======  ========  ======

Placed instances by kind:

==============================  =========  ========
Kind                            Instances  Area um2
==============================  =========  ========
synthesized cells                  19,401
removed or merged by layout           -58
hold buffers                        1,815     132.1
repair buffers                      3,593     346.9
logic rebuilt by timing repair         59       6.0
clock tree                            537      65.3
port buffers                        1,194      86.3
scan lockups                           25       5.8
placed instances                   26,566
sign-off placement figure          26,566
not counted: taps and end caps      4,616
not counted: macros                     8
not counted: partitions                 4
not counted: fill and decap        76,158
==============================  =========  ========

Hold and repair buffers by unit, from the final netlist:

=============  ============  ==============
Unit           Hold buffers  Repair buffers
=============  ============  ==============
op_sched                509             927
res_merge                 0             213
kv_ring                 285           1,884
ahb_regs                 57               4
mbist_ctrl                0              76
tap_ctrl                  2               2
synchronizers            35             164
scan path               927             253
no load                   0              70
total                 1,815           3,593
=============  ============  ==============

Departures from the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is 8,904 instances above its estimate, and the lane front end accounts for
all of it:

* The lane front end is 18,974 cells, 9,487 a lane against the 5,000 a lane planned
  (Lane arithmetic, Front-end pipeline), or 8,974 above plan. The decay alone is 10,340
  cells (log a, exp and expm1, and the square root with its 17 x 17 multiplier), and the
  two sigmoids are 3,648. The size comes from the structure of these functions, not from
  timing pressure.
* The rest of the partition synthesizes to 13,090 cells, below the 16,000 that the
  estimate leaves for it. The state loop is 10,239 of them.
* Layout adds 2,840 instances (8.9% over synthesis). Of the 1,886 hold buffers, 803 are
  on the paths into the three macros, 359 on the scan path and 335 at the pin registers.

The top is 14,044 instances above its estimate. Synthesis gives 4,401 of that and layout
9,643:

* ``kv_ring`` is 11,433 cells. Each of the four pairs registers the 256-bit write bus and
  the 256-bit gather pipeline, which makes 4,027 cells with 2,160 registers. The eight
  collars, which select the BIST bus against the functional inputs and compare 256-bit
  reads, take 4,227 more with the macro inputs. The ring's pin register and two-entry skid
  buffer are 2,654.
* ``op_sched`` is 6,638 cells. Its two-entry skid buffer of 398-bit beats takes 3,343, and
  the dispatch register with the distribution registers of the four partitions 2,171
  (1,050 registers).
* Hold buffers are 1,815. Of these, 731 serve input pins, most of them the west pin
  registers of ``op_sched`` and ``kv_ring``: the inputs have a minimum delay of 0 from the
  mean clock arrival and share no clock path with it, so each bit needs about 10 ps at FF.
  927 more are on the scan path (runs/top_hold.rst). Before the top's hold repair was
  changed (top run 7) they were 4,255.
* Repair buffers are 3,593. They follow the long nets of the band: 1,884 in the ring,
  most of them on its macro inputs, and 927 in the scheduler, most of them on the
  distribution to the partitions. 70 of them drive no pin in the final netlist.
* Port buffers are 1,194, one on every output bit and on 735 of the 743 input bits, and
  the clock tree is 537 cells.
