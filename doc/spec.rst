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

The lanes of a partition work in lockstep on the same beat, so one beat control pipeline
(``rglru_beat_ctrl``) carries valid, the load, clear and write-back flags, the sequence
and the channel group for both of them. A beat's channel position is not carried: every
beat is in its own phase, so the position at any stage follows from the phase counter.
Registers that only copy another alternate in polarity (``rglru_delay``), since the kit's
flip-flops have only an inverted output.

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

* Decay writes and status clears go from ``hclk`` to ``clk`` by one four-phase request and
  acknowledge handshake. What the core takes with a request (command, mask, decay word and
  address) sits in fabric registers without a reset that load only while the request and
  the acknowledge are both low, so it is held from the request's rise until the
  acknowledge falls. The core reads it only while its synchronized request is high. From
  release 1.4 the core's refused flag goes back the same way: it is held while the
  acknowledge is high, and the fabric reads it only while its synchronized acknowledge is
  high.
* Core status and BIST status go to ``hclk`` and ``tck`` through two-flop synchronizers.
  The fail flags are read only while done is set, when they are stable.
* The BIST start goes from ``tck`` to ``clk`` through a two-flop synchronizer. The TAP
  holds it high for one ``tck`` cycle (16 ``clk`` cycles at 800 MHz and 18 at 900 MHz),
  and the core takes only its rise.

Resets
------

``rst_n`` and ``hresetn`` are active low. ``rst_n`` goes through a three-stage synchronizer
on ``clk``, which synchronizes assertion as well as release, so every register of the core
enters and leaves reset on the same edge. The second stage drops the ready outputs one
cycle before the third stage resets the logic, so no port accepts a transfer while the
logic behind it is in reset. With ``test_mode`` high the synchronizer is bypassed.
Partitions take a registered synchronous reset from the top.

``hresetn`` has no synchronizer. AHB-Lite asserts HRESETn asynchronously and releases it on
an ``hclk`` edge, so the pin is timed as an AHB-Lite input and is the synchronous reset of
the fabric registers. They leave reset at the first ``hclk`` edge after the release, which
is the edge that samples the master's first address phase, and are reset at the first edge
at which the pin is low. In between, ``hreadyout`` is forced high by the pin itself, and the
request registers and the request load only while the pin is high, so nothing that the bus
drives after the fall reaches the core.

ASAP7's scan flops have no asynchronous reset, so every register but the TAP's has a
synchronous reset or none. ``trst_n`` resets the TAP controller, the instruction register
and the BIST start asynchronously, as IEEE 1149.1 requires, and those flops stay off the
scan chains. Every clock gate is held open while its domain's reset is asserted.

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
* a decay write against a BIST start, BIST and its drain, and the first write after BIST
  (decay writes, refused with ERROR from release 1.4)
* entering or leaving BIST with traffic in flight (drain first, ports closed)
* protocol errors on ``op_first``, ``op_last`` and channel order (discarded and flagged)
* NaN, infinity and subnormal inputs (arithmetic)
* a STATUS clear against a new event, a decay write, BIST and its drain, and either reset
  (clearing status bits)

Status clearing and the decay request
-------------------------------------

STATUS bits 1 to 4 are write-one-to-clear. The registers that the core samples
with a decay request are held from the request's rise until the acknowledge falls,
whatever the fabric reset does in between, so a fabric reset during a request can never
turn it into a write that the master did not make. The interface document gives the
behaviour at the pins. Both came in release 1.2 and are part of the design from release
1.3 on (doc/release.rst). The registers involved are:

==============================  =====================================================
Register                        Role
==============================  =====================================================
``ahb_regs.state``              holds the data phase of a STATUS write until the
                                handshake ends
``ahb_regs.decay_cmd``          1 for a clear and 0 for a decay write
``ahb_regs.decay_mask[2:0]``    the bits 3 to 1 to clear
``ahb_regs.request_addr[9:0]``  the decay address that the core takes
``ahb_regs.decay_data_q``       the decay word, no fabric reset, loads only with the
                                request and acknowledge low
``ahb_regs.data_written``       DECAY_DATA reads 0 until a word is written
``ahb_regs.decay_special``      cleared by a STATUS write
``op_sched.op_proto_err``       cleared by the core's clear
``op_sched.fp_special``         cleared by the core's clear
``kv_ring.kv_proto_err``        cleared by the core's clear
``op_sched.decay_taken``        acknowledges a clear in the first cycle it is seen
==============================  =====================================================

The clear reaches each sticky bit through its own feedback: the bit's set logic is left as
it is, and the bit reads itself as zero in the cycle of its clear. An event in that cycle
therefore leaves the bit set.

Refused decay writes (release 1.4)
----------------------------------

Release 1.4 changes one behaviour of the register port, and the TAP IDCODE, by a metal-only
change of release 1.3's layout. In releases 1.0 to 1.3 the scheduler sends no decay write
while ``bist_req`` is high, so a DECAY_DATA write that met BIST held its AHB data phase
through the drain and the whole March C- run, about 2,600 ``clk`` or 1,300 ``hclk`` cycles.
From release 1.4 the core acknowledges at once, without sending it to the store, a decay
write request that it sees in any cycle in which ``bist_req`` is high, the first cycle in
which it sees the request included, and marks it refused. The fabric answers ERROR,
DECAY_ADDR does not advance and nothing is stored, as for a write cut short by a core reset.
A write sent before ``bist_req`` rises completes and is answered OKAY, a write first seen
after ``bist_req`` falls is taken as any other, and a STATUS clear is taken in any state as
before. The interface document gives the behaviour at the pins (sections Decay writes and
Memory BIST). The registers involved are:

==============================  =====================================================
Register                        Role
==============================  =====================================================
``op_sched.decay_refused``      the refused flag, no reset, beside the acknowledge
``op_sched.decay_taken``        the acknowledge, raised at once in any cycle in
                                which a waiting write is seen with ``bist_req``
                                high, as for a clear
``ahb_regs.abort``              set by a refused acknowledge, so the write ends
                                with ERROR and DECAY_ADDR stays
==============================  =====================================================

The flag needs no synchronizer of its own. It loads only while the acknowledge is low, so
it is written at the ``clk`` edge at which the acknowledge rises, from the same cycle's
terms, and it is held until the acknowledge falls. The fabric reads it only in
DECAY_WAIT_ACK, at the edge after the one at which its synchronized acknowledge first reads
high: at least two ``hclk`` periods after the flag settled, and before the acknowledge can
fall, since the acknowledge falls only after the core has seen that same edge drop the
request. The flag is thus data qualified by the existing four-phase handshake, as the
decay word is in the other direction, and the existing bound of one ``clk`` period on paths
from ``clk`` to ``hclk`` times it. The AHB ID register is unchanged.

The data phase of a decay write or a clear is counted in ``hclk`` cycles from the first
cycle after the address phase up to and including the cycle at whose end ``hreadyout`` is
sampled high. Both synchronizers of the handshake have two flops, ``clk`` is 1.25 ns and
``hclk`` 2.5 ns, and the clocks are asynchronous, so each crossing adds up to one cycle of
its destination clock. The terms are:

* two ``hclk`` cycles, DECAY_LOAD (or CLEAR_LOAD) and REQUEST_HOLD, at whose end the
  request rises;
* phi, from that edge to the first ``clk`` edge that samples the request, with
  0 < phi <= 1.25 ns, and one more ``clk`` edge to the synchronizer's output; the core
  first sees the request in the cycle after it, s1;
* m ``clk`` cycles from s1 to the cycle in which the core takes the request, at whose end
  the acknowledge rises, 2.5 ns + phi + 1.25 ns * m after the request;
* the first ``hclk`` edge after that, which samples the acknowledge, one edge more to the
  synchronizer's output and one to DECAY_WAIT_RELEASE, where the request falls;
* phi and two ``clk`` edges for the fall: the acknowledge falls phi after the next ``hclk``
  edge, and in every phase the edge after that samples it;
* one edge to the synchronizer's output, and the cycle after it, in which the released
  acknowledge is seen and ``hreadyout`` is sampled high, with one more for ERROR_SECOND
  (the release cycle is then the first cycle of the ERROR response).

A write answered OKAY then takes N = 9 + floor((2.5 ns + phi + 1.25 ns * m) / 2.5 ns)
cycles, and one answered ERROR N + 1. The longest N comes with phi = 1.25 ns: a ``clk``
edge falls on the ``hclk`` edge that raises the request and misses it, and with an odd m
the acknowledge then rises on an ``hclk`` edge and misses it too.

* A clear is taken in s1 (m = 0): 10 cycles in every phase, BIST and its drain included.
* A write first seen with ``bist_req`` high is refused in s1 (m = 0): 11 cycles, ERROR,
  in every phase.
* A write with nothing in the scheduler is captured in s1 and sent in s2, once
  ``decay_pending`` is set (m = 1): 10 cycles, or 11 with phi = 1.25 ns.
* A write behind operands at full rate waits for the drain, m <= 17: at most 19 cycles, 18
  unless phi = 1.25 ns.
* A write still waiting for the drain when ``bist_req`` rises is refused in that cycle,
  which is no later than the cycle in which it would have been sent (m <= 17): at most 20
  cycles, ERROR.

The drain gives m <= 17. ``drained`` needs ``ready_q`` low and the pin register and both
skid entries empty, and a write is sent only once ``decay_pending`` is set, from s2 on.
The scheduler takes its last operand at the end of s1, so at most three beats are left at
s2, in the pin register, the skid head and the skid tail. Beats leave in order, each in
the cycle whose phase equals its position, so each leaves at most four cycles after the one
before. A load (``op_first`` without ``op_clear``) also waits while a write-back of its word
is among the ``HAZARD_WINDOW`` = ``PART_WRITE_DELAY`` - ``PART_READ_DELAY`` = 7 pending
entries: after the last beat of a word leaves in cycle d, a load of that word leaves at
d + 9 at the earliest, the first cycle of phase 0 after d + 7. The longest drain has the
last beat of a word leave in s0, a discarded beat after it, a load of the same word in the
skid head, held to s9, and two beats of position 0 that each open a run, leaving from the
tail and the pin register in s13 and s17. The scheduler is drained in s18 and sends the
write there: m = 17. A last beat in s1 leaves room for only two beats behind it (m = 14),
one in s-1 or earlier gives m <= 16, and a drain with no hazard hold m <= 13. Traffic that
keeps the run rules never has two beats of position 0 behind a held load and drains sooner.

The margins: at m = 17 and phi = 1.25 ns the acknowledge rises 25.0 ns after the request,
on an ``hclk`` edge, and the bounds of 19 and 20 cycles hold up to m = 18, one ``clk``
cycle more than the drain can take. A clear or a refusal in s1 raises the acknowledge at
most 3.75 ns after the request, one ``clk`` period before the edge that would add a cycle.
Without BIST a DECAY_DATA write holds the bus for at most 19 ``hclk`` cycles, and with BIST
for at most 20, against about 1,300 in release 1.3.

Resets and the BIST start (release 1.6)
---------------------------------------

Release 1.6 is a new layout of the top in both grades, with the reset and TAP logic below.
The partitions and their layouts are release 1.3's (800 MHz) and release 1.5's (900 MHz).
The interface document gives the behaviour at the pins (sections Decay writes, Memory BIST
and Resets). The registers and gates involved are:

==============================  =====================================================
Register or gate                Role
==============================  =====================================================
``tap_ctrl.bist_start``         high for the one ``tck`` cycle after an Update-DR of
                                MBIST_CTRL with 1 that goes on to Run-Test/Idle,
                                cleared at once by ``trst_n``
``mbist_ctrl`` start detector   a rise of the synchronized start, once three settle
                                cycles after the core's reset have loaded its
                                reference
``ahb_regs`` REQUEST_HOLD       the cycle between the request registers' load and
                                the request, which rises only if ``hresetn`` is
                                still high
``ahb_regs.hreadyout``          high in the cycle in which the released acknowledge
                                is seen, which ends the data phase a cycle earlier
``ahb_regs`` registers          reset by the ``hresetn`` pin at the next ``hclk`` edge
``ahb_regs.load_request``       the request registers load only with the pin high
``ahb_regs`` status copies      two-flop synchronizers that ``hresetn`` does not clear
``op_sched.decay_taken``        also acknowledges, as refused, a write seen in reset
``rglru_top.hreadyout``         forced high while the pin is low, outside test mode
``tap_ctrl`` data register      captures IDCODE 0x4A1F_1001, or 0x4A1F_2001 in the
                                900 MHz grade (version field 4)
==============================  =====================================================

A level that stays high for a whole ``tck`` period is seen by the core's synchronizer at
16 or 18 ``clk`` edges, so no start can be missed, and a start that ``trst_n`` cuts short
was made by an Update-DR. The start's flop is cleared asynchronously, so it is known from
the first moment of a power-up ``trst_n`` whether ``tck`` runs or not, and a clear is a fall
that the core ignores. The start also needs TMS low in Update-DR, so a TMS reset that passes
Update-DR starts nothing. The core's synchronizer is held at 0 in reset, and the settle
cycles load the reference from it, so a start that is already high at the core's first
edge out of reset only loads the reference. A start that rises later is taken.

The ``hresetn`` pin reaches the fabric registers and one gate before ``hreadyout``. Both are
timed as AHB-Lite paths (1,125 ps outside the block at each end, with hold), which leaves the
pin-to-``hreadyout`` path 2,500 - 1,125 - 1,125 - 35 = 215 ps inside the block. The release
is synchronous, so every fabric register leaves reset at the same edge. The fall is not, and
inside the block it reaches each register after a path delay of its own, which can be
longer than that of the master's ``hwdata`` (a fall about 0.2 ns before the edge that ends
the first data-phase cycle could otherwise raise the request over a word of zeros). The
request registers therefore load at the end of the first data-phase cycle, and the request
rises one cycle later from REQUEST_HOLD, only if the pin is still high at that edge. A
request then always goes with registers that loaded a whole ``hclk`` period before the fall,
while the master still drove its word. The data phase ends in the cycle in which the
released acknowledge is seen instead of the cycle after it, so the handshake's length is
unchanged.

A decay write that the fabric sends while the core is in reset, because its copy of STATUS
bit 0 lags the core by its synchronizer, is refused by the core in its first cycle of reset
or of seeing the request, as a write during BIST is. The fabric therefore waits for the
acknowledge of every request and answers as its refused flag says, and no ERROR answer goes
with a stored word. The changes add no cycle to any handshake, so the data-phase bounds above
stand.

Size
----

The unit was planned at about 119,000 placed instances: 26,000 in each partition and
15,000 at the top. Release 1.0 placed 34,904 instances in each partition and 26,566 at the
top, 166,182 in all, and the plan was corrected to that. Release 1.1 took area out at equal
function, timing and limits (Area recovery, below) and placed 140,069 in all, 15.7% fewer.
Release 1.3 places 30,376 in each partition and 20,587 at the top, 142,091 in all, of which
1,546 are spare cells (247 a partition and 558 at the top). Release 1.4 keeps every one of
those instances and wires nine of the top's spares into its logic, so 1,537 remain spares.
Release 1.6 lays the top out again: 20,745 instances, 558 of them free spares, and 142,249 in
all with the partitions of release 1.3.
``LANES`` stays at 2. One lane
would bring a partition to about 16,500 cells, but the unit would lose four of its 20
macros and could no longer take a token of a 2,048-channel layer every 256 cycles.

=========  ======  ========  ===========  ===========  ===========  ==========  ==========
Level      Copies  Estimate  Release 1.0  Release 1.1  Synthesized  Placed      All copies
                             placed       placed       (1.3)        (1.3)       (1.3)
=========  ======  ========  ===========  ===========  ===========  ==========  ==========
partition  4       26,000    34,904       30,046       28,534       30,376      121,504
top        1       15,000    26,566       19,885       15,235       20,587      20,587
unit               119,000   166,182      140,069                               142,091
=========  ======  ========  ===========  ===========  ===========  ==========  ==========

The placed count is the placement figure of sign-off: every instance of the final DEF
except the macros, the partitions, the taps and end caps (all four FIXED), and the fill
and decap cells. The spare cells are FIXED too, and sign-off counts them. Taps and end caps
add 2,113 instances in a partition and 4,662 at the top. They are outside both the
estimate and the count.

Area recovery
~~~~~~~~~~~~~

Release 1.1 takes area out at equal function, timing and limits. These are the changes
planned, each with the cells it was expected to save at the time it was planned. The
record of what each one gave, and of what was dropped, is runs/area_recovery.rst.

* Register polarity. The kit's flip-flops have only an inverted output, and synthesis
  keeps each register's polarity, so a register copied into another costs an inverter.
  Delay lines alternate in polarity (``rglru_delay``), and registers that drive a port, a
  partition pin, a macro or another register hold the complement where that removes the
  inverter. Expected: most of the 1,782 inverters between two flip-flops in the partition
  and about 2,000 of the 5,668 behind flip-flops at the top.
* Shared beat control. One control pipeline drives both lanes of a partition, which work
  in lockstep. Expected: about 600 cells a partition (270 registers with their inverters
  and resets).
* State words. Each lane would keep the state words of a run in rings of four that turn
  with the phase, in place of held words with a select and an enable for each position.
  Expected: a few hundred cells a partition. It saved 579 but raised the partition's power
  above release 1.0's, and was taken back.
* Ring collars. The compare against the solid background is an AND or an OR of the read
  word in place of an XOR for each bit. Expected: about 700 cells at the top.
* Synthesis at high effort. Expected: 2 to 4%.
* Hold at the partition's macros. The macros are clocked 40 ps ahead of their drivers, as
  at the top, and hold repair mends only the ends that miss its margin. Expected: most of
  the 803 hold buffers on the macro inputs and some of the others.
* Repair at the top. The router's crosstalk cures on nets over the partitions (1,313
  buffers) are turned off, and the timing-driven placement keeps none of its buffers.
  Expected: 1,000 to 2,500 instances.
* Outlines. Both are derived again from the new cell area at 56%. The top's width is then
  set by the ring row (doc/floorplan.rst), so its die shrinks only with its band.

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
on the layouts of release 1.3, whose whole sign-off is recorded in runs/release_1_3.rst. It reads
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
input                    pin and beat registers                                    431        362      69       1     111.1    1.5%
lane front end           input and operand delays                                1,008        938      70       2     279.0    3.5%
lane front end           gates (two sigmoids)                                    3,417        206   3,211       0     433.2   12.0%
lane front end           decay (log a, exp, expm1, square root)                  9,995        734   9,261       0   1,328.3   35.0%
lane front end           scale (i x, s i x)                                      2,746        244   2,502       0     373.4    9.6%
lane front end           a and its NaN and clear select                            196        128      68       0      43.4    0.7%
lane front end           all                                                    17,362      2,250  15,112       2   2,457.3   60.8%
state loop               entry pad and stage 1 (partial products, compression)   3,454        416   3,038       1     508.5   12.1%
state loop               stage 2 (product carry-propagate, exponent compare)     1,118        280     838       0     172.4    3.9%
state loop               stage 3 (alignment, addition)                           2,075        198   1,877       0     250.5    7.3%
state loop               stage 4 and state words (rounding, load, write-back)    2,870        576   2,294   1,076     392.4   10.1%
state loop               all                                                     9,517      1,470   8,047   1,077   1,323.8   33.4%
output                   BF16 rounding and result registers                        270        107     163       0      44.4    0.9%
control                  reset, phase and beat control                             332        223     109       2      74.1    1.2%
decay store and collars  decay writes, BIST bus, collars and macro inputs          622         63     559       2      69.4    2.2%
total                                                                           28,534      4,475  24,059   1,084   4,080.2  100.0%
=======================  =====================================================  ======  =========  ======  ======  ========  ======

Placed instances by kind:

==============================  =========  ========
Kind                            Instances  Area um2
==============================  =========  ========
synthesized cells                  28,534
removed or merged by layout          -243
hold buffers                          864      70.4
repair buffers                        247      30.3
logic rebuilt by timing repair        285      31.9
tie cells                              20       0.9
clock tree                            139      32.4
port buffers                          259      24.0
scan lockups                           24       5.2
spare cells                           247      29.8
placed instances                   30,376
sign-off placement figure          30,376
not counted: taps and end caps      2,113
not counted: macros                     3
not counted: fill and decap        39,431
==============================  =========  ========

Hold and repair buffers by unit, from the final netlist:

=======================  ============  ==============
Unit                     Hold buffers  Repair buffers
=======================  ============  ==============
input                             154               2
lane front end                     82               4
state loop                         25              65
output                              1               1
control                             5               4
decay store and collars           357              43
scan path                         240             128
total                             864             247
=======================  ============  ==============

Top
~~~

Synthesized cells by unit, of release 1.6's netlist. The eight ring macros (22,015.1 um2)
belong to ``kv_ring`` and are not counted, nor are the four partitions. The placed
instances are those of release 1.6's layout (run ``rec-1.6``, ``make size-breakdown``), in
which no spare cell is in use.

=============  ====================================  ======  =========  =====  ======  ========  ======
Unit           Part                                   Cells  Registers  Logic  Shared  Area um2   Share
=============  ====================================  ======  =========  =====  ======  ========  ======
op_sched       pin register and ready                   821        400    421       7     176.3    5.4%
op_sched       skid buffer                            2,201        796  1,405     182     389.4   14.5%
op_sched       run tracking, phase and hazards          166         79     87       4      32.1    1.1%
op_sched       dispatch and distribution              1,174      1,050    124      47     314.1    7.7%
op_sched       decay writes and quiesce                 170         54    116      38      25.5    1.1%
op_sched       all                                    4,532      2,379  2,153     278     937.4   29.8%
res_merge      result registers                         289        139    150       0      47.6    1.9%
kv_ring        pin register and skid buffer           1,890        779  1,111      45     361.4   12.4%
kv_ring        pairs (command and gather registers)   4,041      2,160  1,881       8     824.0   26.6%
kv_ring        pointers, sweep and stream flags         519         65    454      14      49.6    3.4%
kv_ring        BIST bus, collars and macro inputs     2,923         45  2,878       3     272.1   19.2%
kv_ring        all                                    9,373      3,049  6,324      70   1,507.1   61.7%
ahb_regs       register port and decay handshake        311         69    242      15      43.5    2.0%
mbist_ctrl     March C- controller                      179         37    142       0      23.8    1.2%
mbist_ctrl     partition BIST bus registers             141         64     77      13      23.1    0.9%
mbist_ctrl     all                                      320        101    219      13      46.9    2.1%
tap_ctrl       TAP controller and registers             194         46    148       0      27.4    1.3%
synchronizers  reset and status synchronizers           179        105     74       1      33.9    1.2%
total                                                15,198      5,888  9,310     377   2,643.8  100.0%
=============  ====================================  ======  =========  =====  ======  ========  ======

Placed instances by kind:

==============================  =========  ========
Kind                            Instances  Area um2
==============================  =========  ========
synthesized cells                  15,198
removed or merged by layout           -21
hold buffers                        1,383     104.8
repair buffers                      2,064     214.3
logic rebuilt by timing repair         12       1.2
clock tree                            330      60.2
port buffers                        1,196      85.8
scan lockups                           25       5.7
spare cells                           558      67.0
placed instances                   20,745
sign-off placement figure          20,745
not counted: taps and end caps      4,662
not counted: macros                     8
not counted: partitions                 4
not counted: fill and decap        70,574
==============================  =========  ========

Hold and repair buffers by unit, from the final netlist:

=============  ============  ==============
Unit           Hold buffers  Repair buffers
=============  ============  ==============
op_sched                436             458
res_merge                 0             179
kv_ring                 453             933
ahb_regs                 44              12
mbist_ctrl                0              56
tap_ctrl                  1               2
synchronizers            52              56
scan path               397             368
total                 1,383           2,064
=============  ============  ==============

Departures from the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition is 4,376 instances above its estimate, and the lane front end accounts for
most of it:

* The lane front end is 17,362 cells, 8,681 a lane against the 5,000 a lane planned. The
  decay alone is 9,995 cells (log a, exp and expm1, and the square root with its 17 x 17
  multiplier), and the two sigmoids are 3,417. Their tables and widths give the reference
  model's results bit for bit, so the size comes from the function, not from timing.
* The rest of the partition synthesizes to 11,172 cells, below the 16,000 that the
  estimate leaves for it. The state loop is 9,517 of them.
* Layout adds 1,842 instances (6.5% over synthesis): 864 hold buffers and 247 spare cells
  among them.

The top is 5,587 instances above its estimate. Synthesis gives 235 of that and layout
5,352:

* ``kv_ring`` is 9,372 cells. The pairs' write bus and gather registers are 4,040 cells
  with 2,160 registers, and the gather's three-way select still takes an inverter behind
  most of its registers. The collars' select and compare are 2,915.
* ``op_sched`` is 4,506 cells, with 2,378 registers in the pin register, the two-entry skid
  buffer, the dispatch register and the distribution to the partitions.
* Repair buffers are 1,974, most of them on the band's long nets into the ring and the
  partitions. Port buffers are 1,196, hold buffers 1,277, spare cells 558 and the clock
  tree 328.

Against release 1.1 the units that release 1.2's function changed are larger:
``ahb_regs`` has 327 cells against 286 (the held request registers, the clear's command and
mask, the data phase of a STATUS write), ``op_sched`` 4,506 against 4,492 and ``tap_ctrl``
201 against 199 (the IDCODE's version field). ``tap_ctrl`` had already grown from 192 cells
in release 1.0 to 199 at high effort (signoff/pending). The other units are within a few
cells of release 1.1's.
