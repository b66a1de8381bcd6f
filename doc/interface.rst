Interface
=========

The recurrence unit is seen through five port groups on three clocks. Operands and
ring traffic arrive from the projection engine on the west edge, results and the
window stream leave on the east edge, and the AHB-Lite port, the TAP and the scan pins
sit on the north edge. All timing below is in cycles of the clock named for the group.

Ports of rglru_top
------------------

=================  =====  ======  ======  ===================================================
Port               Dir    Width   Clock   Use
=================  =====  ======  ======  ===================================================
clk                in     1               core clock, 800 MHz
rst_n              in     1               core reset, active low
hclk               in     1               fabric clock, 400 MHz
hresetn            in     1       hclk    fabric reset, active low, released on an hclk edge
op_valid           in     1       clk     operand beat offered
op_ready           out    1       clk     operand beat accepted when valid and ready
op_seq             in     2       clk     resident sequence
op_chan            in     8       clk     channel within each lane (4g + k)
op_first           in     1       clk     first beat of a run
op_last            in     1       clk     last beat of a run
op_clear           in     1       clk     with op_first, start a new sequence
op_x               in     128     clk     input x, BF16, lane k in bits 16k+15:16k
op_gr              in     128     clk     recurrence gate pre-activation, BF16
op_gi              in     128     clk     input gate pre-activation, BF16
kv_valid           in     1       clk     ring command offered
kv_ready           out    1       clk     ring command accepted when valid and ready
kv_cmd             in     2       clk     ring command (table below)
kv_data            in     256     clk     chunk data of a ring write
res_valid          out    1       clk     result beat
res_seq            out    2       clk     sequence of the result
res_chan           out    8       clk     channel of the result
res_y              out    128     clk     state h rounded to BF16, lane k in bits 16k+15:16k
win_valid          out    1       clk     window stream beat
win_first          out    1       clk     first beat of a sweep
win_last           out    1       clk     last beat of a sweep
win_data           out    256     clk     chunk m of the current token in beat m
hsel .. hresp      AHB-Lite       hclk    register port, 32-bit data, 12-bit address
-----------------  -------------  ------  ---------------------------------------------------
tck                in     1               TAP clock, 50 MHz
tms, tdi           in     1       tck     sampled on the rising edge
tdo                out    1       tck     changes on the falling edge
trst_n             in     1               TAP reset, active low, asynchronous
scan_en            in     1               shift enable
test_mode          in     1               scan test mode
scan_in            in     24      clk     chain inputs
scan_out           out    24      clk     chain outputs
=================  =====  ======  ======  ===================================================

Results and the window stream have no backpressure. The receivers take every beat.
``op_valid`` and ``kv_valid`` may fall before their beat is accepted. A beat is taken only
at a ``clk`` edge at which valid and ready are both high.

Operand runs
------------

An operand beat carries one channel position of one token for all eight lanes. The
channel index is ``op_chan`` = 4g + k, where g is the four-channel group and k the
position in it. The state word of sequence s and group g lives at address 64s + g of
each lane's state memory, channel 4g + k in bits 32k+31 to 32k.

Beats arrive as runs. A run covers T >= 1 tokens of one group of one sequence. Each token
is four beats with k = 0, 1, 2, 3 in order. The first beat of the run has ``op_first``
and the last beat (k = 3 of the last token) has ``op_last``. ``op_clear`` is read only
on a beat with ``op_first``.

* ``op_first`` without ``op_clear`` continues the stored state of the word.
* ``op_first`` with ``op_clear`` starts the sequence: for each channel of the first
  token h = i * x, and the stored state is not read.
* ``op_last`` writes the four states back to the state memory.

Decode uses runs of one token (four beats) over groups 0 to 63. Prefill uses runs of
many tokens on one group. Every accepted beat that is not discarded (see protocol errors)
gives exactly one result beat, in the order of acceptance, with the same ``res_seq`` and
``res_chan``. The latency from acceptance to ``res_valid`` is 27 cycles when the beat meets
no wait in the scheduler. Beats accepted into the scheduler's skid buffer can wait there for
phase alignment (up to 3 cycles), a hazard hold (up to ``PART_WRITE_DELAY`` -
``PART_READ_DELAY`` cycles) or a decay write, and their results come that much later, still
in order.

Throughput. The unit accepts one beat a cycle while beats arrive in channel order with
no gaps. A beat enters the state loop only in the cycle whose phase (cycle count modulo
4) equals its channel position k. After a gap the scheduler realigns, which can cost up
to three cycles of ``op_ready`` low. At full rate a 2,048-channel layer takes 256 cycles
a token.

Arithmetic
----------

For each beat and lane, with x, g_r, g_i in BF16 and the channel's log decay L (BF16,
L <= 0) from the decay store:

* r = sigmoid(g_r), i = sigmoid(g_i)
* log a = 8 r L, a = exp(log a)
* s = sqrt(-expm1(2 log a))
* u = s (i x)
* h = a h + u, one FP32 fused multiply-add rounded to nearest even
* with ``op_first`` and ``op_clear``, h = i x (+0 when i x is zero)
* y = h rounded to BF16, nearest even

The approximations and their error bounds are given in the specification's arithmetic
section. The reference model (model/rglru_model_pkg.sv) computes the same bits.
Subnormal inputs and results are flushed to zero. NaN and infinity propagate as in
IEEE 754 and set the sticky ``fp_special`` status bit when they appear in
``op_x``, ``op_gr`` or ``op_gi`` of an accepted beat.

Hazards on the state memory
---------------------------

A run whose first beat loads a word (``op_first`` without ``op_clear``) reads the state
memory a fixed number of cycles after acceptance, and a run's ``op_last`` writes the word
back a fixed, later number of cycles after acceptance.

* If the run follows a run on the same word directly (the previous accepted beat was that
  run's ``op_last``), it continues from the state loop and reads nothing. The result is
  exactly as if the two runs were one.
* Otherwise, if a write-back of the same word is still in flight, the scheduler holds the
  run's first beat (``op_ready`` low) until the write has completed, and the run then
  reads the written word.

Both cases give the same bits as the reference model, which applies the runs in order.

Protocol errors on operands
---------------------------

The scheduler checks every accepted beat. A beat that breaks a rule below is discarded: it
gives no result, changes no state and sets the sticky ``op_proto_err`` status bit.

* ``op_first`` on a beat whose position k is not 0.
* ``op_last`` on a beat whose position k is not 3.
* A beat without ``op_first`` while no run is open.
* A beat without ``op_first`` whose sequence or group differs from the open run's, or whose
  position is not the one after the previous beat's.

A beat with ``op_first`` and k = 0 that breaks no rule above opens a new run. If a run was
still open, that run is abandoned (its state is not written back) and ``op_proto_err`` is set.

Ring commands
-------------

========  =======  ===================================================================
kv_cmd    Name     Effect
========  =======  ===================================================================
0         WRITE    ``kv_data`` is chunk m of the token at the head, m = 0 to 7 in order
1         SWEEP    stream the window, oldest token first
2         RESTART  empty the window (head and fill count to 0)
3         (none)   discarded, sets ``kv_proto_err``
========  =======  ===================================================================

The ring holds 256 tokens. Chunks 0 to 3 are the token's 128 FP8 keys and chunks 4 to 7
its 128 FP8 values. After chunk 7 the token is complete, the head advances and the fill
count rises by one, to at most 256. A write into a full ring replaces the oldest token.

Commands take effect in the order in which they are accepted. The port holds up to three
of them (a pin register and a two-entry skid buffer), and ``kv_ready`` is low while it is
full.

A sweep streams the tokens present when it takes effect, oldest first, as 8 beats of 256
bits each (chunk m in beat m). ``win_first`` marks the sweep's first beat and ``win_last``
its last. A sweep takes 8 cycles a token. Its first beat leaves 9 cycles after acceptance,
counted as the operand latency is, when no command waits ahead of it in the port.

* A SWEEP or RESTART that arrives while a sweep is streaming is accepted and waits in the
  port, with the commands behind it, until the last read of that sweep. A waiting SWEEP then
  sends its first beat in the cycle after the last beat of the previous sweep, and a waiting
  RESTART empties the window at that last read.
* SWEEP and RESTART take effect only at a token boundary (chunk counter at 0). One that
  reaches the head of the port in the middle of a token is discarded and sets
  ``kv_proto_err``, so the port never blocks the rest of the token.
* A SWEEP of an empty window is discarded and sets ``kv_proto_err``.
* A discarded command sets ``kv_proto_err`` when it reaches the head of the port, which can
  be hundreds of cycles after it was accepted. A STATUS clear made in between is then
  followed by the bit being set again.
* WRITE during a sweep is allowed. A chunk whose macro is being read by the sweep in that
  cycle waits one cycle. A write into a slot that the sweep has not read yet waits until
  the sweep has read that slot, so a sweep streams exactly the tokens present at its
  start.

AHB-Lite registers
------------------

Only 32-bit accesses (``hsize`` = 2) are supported. Any other size gets an ERROR response
and changes nothing. Unmapped addresses read as 0 and ignore writes. Writes to ID and BIST
are ignored and answered OKAY.

=======  ==========  =====  =====  ================================================================
Offset   Name        Type   Reset  Contents
=======  ==========  =====  =====  ================================================================
0x000    ID          RO            0x5247_4C55
0x004    STATUS      RO,    0      bit 0 core in reset (RO), bit 1 op_proto_err, bit 2
                     W1C           kv_proto_err, bit 3 fp_special, bit 4 decay_special (bits 1 to
                                   4 write-one-to-clear)
0x010    DECAY_ADDR  RW     0      bits 9:0, partition in bits 9:8, channel in bits 7:0
0x014    DECAY_DATA  RW     0      decay word of partition p, lane 2p in bits 15:0 and lane 2p+1
                                   in bits 31:16; a write stores the word and then increments
                                   DECAY_ADDR (wrapping at 1,024), or is refused with ERROR
                                   while BIST is busy or the core is in reset; a read returns the
                                   last word written
0x020    BIST        RO     0      bit 0 busy, bit 1 done, bits 27:8 fail flags of the 20 macros
=======  ==========  =====  =====  ================================================================

STATUS bit 0 reads 1 while the fabric sees the core in reset. Bits 1 to 3 are set in the core
clock domain and cleared by ``rst_n``. ``decay_special`` is set in the fabric domain when a
DECAY_DATA write holds a NaN or infinity, and is cleared by ``hresetn``. Each of bits 1 to 4 is
also cleared by writing 1 to it (release 1.2), as the next section describes.

Fail flag numbering: flags 0 to 7 are the ring macros 0 to 7, flags 8 to 15 the state
macros of lanes 0 to 7, and flags 16 to 19 the decay macros of partitions 0 to 3.

Clearing status bits
~~~~~~~~~~~~~~~~~~~~

A STATUS write clears every bit among 1 to 4 that it writes as 1. A 0 leaves a bit as it is,
bit 0 ignores the write, and bits 31 to 5 are ignored.

* The write always takes at least one wait state. ``decay_special`` is cleared in the data
  phase.
* If any of bits 3 to 1 is written as 1 and the fabric side does not see the core in reset,
  the mask is carried to the core by the decay write handshake, with a command bit of its
  own, so the decay word and DECAY_DATA are left as they are. The data phase is held
  (``hreadyout`` low) until the handshake has completed, acknowledge released included. A
  STATUS read after the write therefore returns 0 in every cleared bit, unless an event has
  set it again since.
* The core takes the clear in the first ``clk`` cycle in which it sees the request, in any
  state, and applies it in that cycle. It takes no operand bubble and does not wait for the
  BIST drain or for BIST.
* The response is OKAY in every case. A STATUS write with another ``hsize`` gets ERROR and
  changes nothing, as any other access of that size.

Where requests meet, the outcome is:

* An event that sets a bit in the ``clk`` cycle in which the core applies its clear leaves
  the bit set. An event in a later cycle sets it again after the clear.
* A STATUS write while the fabric sees the core in reset sends no request and ends OKAY.
  Bits 1 to 3 stay clear, since the reset holds them, and ``decay_special`` is cleared if it
  is written as 1.
* If ``rst_n`` is asserted while a clear waits for the core, the write ends OKAY, and the
  reset clears bits 1 to 3.
* If ``hresetn`` is asserted during a clear's handshake, the core applies the clear once or
  not at all, and the reset clears ``decay_special``.
* A clear during the BIST drain or during BIST is applied at once and changes nothing in
  BIST or in the drain.
* A clear and a decay write back to back are served in order. Each waits until the other's
  handshake has completed, acknowledge released.
* The first STATUS write after ``rst_n`` or ``hresetn`` ends behaves as any other, once the
  port accepts it (see Resets).

A repeated clear is harmless. The fabric's copies of bits 0 to 3 and of the BIST register
come through two-flop synchronizers that ``hresetn`` does not clear. A STATUS or BIST read
right after ``hresetn`` therefore returns what the core held two to three ``hclk`` cycles
before, as any other read does, and the fabric never acts on a copy that the reset has
cleared. A STATUS read after ``hresetn`` tells the master whether a clear cut short by the
reset was applied.

Decay writes
~~~~~~~~~~~~

A DECAY_DATA write is carried into the core clock by the request and acknowledge handshake
that also carries a clear. The AHB data phase is extended (``hreadyout`` low) until the
handshake has completed, acknowledge released included. The core takes the word as a bubble
in the operand stream: when it sees the request it stops accepting operands (``op_ready``
low), lets every beat accepted before the request leave the scheduler, and then sends the
word to the decay store. A beat accepted after the write's acknowledge therefore reads the
new value, and a beat accepted before it reads the old value. The write is answered OKAY and
DECAY_ADDR advances by one. A write to DECAY_DATA while the fabric sees the core in reset
gets an ERROR response and changes nothing, DECAY_DATA and ``decay_special`` included.

The core refuses decay writes while BIST is busy and while it is in reset. BIST is busy
from the start's arrival in the core, through the drain before March C- and the run itself,
until done rises. The fabric sees busy (bit 0 of the BIST register) and the core's reset
(STATUS bit 0) through synchronizers, so it can send a write after either has begun. A
write that the core has not sent and that it sees in any ``clk`` cycle in which BIST is
busy or the core is in reset, the first cycle in which it sees the request included, is
acknowledged at once without being sent to the store, and the acknowledge carries a refused
flag. The fabric answers ERROR, DECAY_ADDR does not advance, and nothing is stored. A
DECAY_DATA read then returns the refused word, and a NaN or infinity in it sets
``decay_special``. In releases 1.0 to 1.3 the core sent no decay write while BIST
was busy, so the write's data phase lasted through the drain and the whole March C- run,
about 2,600 ``clk`` or 1,300 ``hclk`` cycles, and held the bus that long, since AHB-Lite has
no split or retry. A STATUS clear is not refused. The core takes it in any state, BIST, its
drain and its own reset included.

Where a decay write meets BIST or a reset, the outcome is decided in the core. Unless
``hresetn`` drops the transfer, a write that the core has sent to the store is answered OKAY,
and a write that it has refused is never stored and is answered ERROR:

* A write that the core has sent to the store before BIST becomes busy completes and is
  answered OKAY. The drain before March C- waits for it as for a beat, and March C- then
  leaves its word at 0 with every other.
* A write still waiting for the operand drain when BIST becomes busy is refused in that
  cycle, also when the core would have sent it in that very cycle. A write first seen while
  BIST is busy is refused in the first cycle in which the core sees it.
* A write first seen after BIST ends is taken as any other. The first write after BIST ends
  waits for the operands accepted since, is stored at the address that DECAY_ADDR holds
  (refused writes have not moved it), is answered OKAY and advances DECAY_ADDR. March C- has
  left every word that the master has not written since at 0.
* If ``rst_n`` is asserted while a write waits for the core, the core refuses it in its
  first cycle in reset, and the write ends with ERROR and nothing stored. A write that the
  core has already sent to the store completes and is answered OKAY. A refused write whose
  acknowledge is up completes its handshake and ends with ERROR, whatever ``rst_n`` does,
  since neither the acknowledge nor the refused flag is reset with the core. ``rst_n`` also
  ends BIST, so a write first seen after the core leaves reset is taken as any other.
* If ``hresetn`` is asserted during a write's handshake, the transfer is dropped. The core
  stores the word once if it sent it before it saw the request fall, and otherwise not at
  all, and it never stores a refused write. The fabric raises no new request until the old
  acknowledge has fallen.
* If both resets are asserted together, the transfer is dropped, and the core stores a word
  that it had already sent, or nothing.

The data phase is counted in ``hclk`` cycles from the first cycle after the address phase
up to and including the cycle at whose end ``hreadyout`` is sampled high, so a transfer
with no wait state takes 1. The longest data phases, for every phase of ``clk`` against
``hclk``, with neither reset asserted during the transfer, are:

====================================================================  ========  =======
Transfer                                                              Response  Longest
====================================================================  ========  =======
DECAY_DATA write, no operands in the scheduler                        OKAY      11
DECAY_DATA write, operands at full rate on the west pins              OKAY      19
DECAY_DATA write first seen while BIST is busy, drain included        ERROR     11
DECAY_DATA write still waiting for the drain when BIST becomes busy   ERROR     20
DECAY_DATA write while the fabric sees the core in reset              ERROR     2
STATUS write that sends a clear, BIST and its drain included          OKAY      10
STATUS write that sends no clear                                      OKAY      2
====================================================================  ========  =======

Without BIST a DECAY_DATA write therefore holds the bus for at most 19 ``hclk`` cycles, and
with BIST for at most 20, against about 1,300 in releases 1.0 to 1.3. The specification's
section Refused decay writes derives these figures from the synchronizers and the operand
drain.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n`` resets the
controller to Test-Logic-Reset and the instruction register to IDCODE and clears the BIST
start, asynchronously.

===========  ====  ======  ==================================================================
Instruction  Code  Length  Data register
===========  ====  ======  ==================================================================
IDCODE       0001  32      0x4A1F_1001, or 0x4A1F_2001 in the 900 MHz grade (0x3A1F_1001
                           and 0x3A1F_2001 in releases 1.4 and 1.5)
MBIST_CTRL   1000  1       Update-DR with 1 starts BIST
MBIST_STAT   1001  22      bit 0 busy, bit 1 done, bits 21:2 fail flags of the 20 macros
BYPASS       1111  1       bypass
others             1       bypass
===========  ====  ======  ==================================================================

The instruction register captures 0001 in Capture-IR. ``tdo`` is driven on the falling
edge of ``tck`` in Shift-IR and Shift-DR.

Memory BIST
-----------

A start from MBIST_CTRL runs March C- on all 20 macros at once at the core clock. An
Update-DR of MBIST_CTRL with 1 that goes on to Run-Test/Idle starts BIST. The TAP then
drives its start high for one ``tck`` cycle, and the core takes only a rise of it, through a
two-flop synchronizer. A start that rises while the core is in reset, or before the core's
first ``clk`` edge out of reset, is ignored, and so is one made while BIST is busy. A TMS
reset that passes Update-DR (from Shift-DR, for example) starts nothing.

On a start the scheduler stops accepting operands and ring commands (``op_ready`` and
``kv_ready`` low), lets every beat, write-back, decay write already sent to the store, ring
write and sweep in flight finish, and then the controller takes the macros. The fail flags
are cleared at the start and set by any read that differs from the expected pattern. When
the test ends, busy falls, done rises, and the ports accept traffic again. March C- leaves
every word of every macro at 0, so after BIST the decay stores must be loaded again, every
sequence must start with ``op_clear``, and the window is empty (fill count 0).

From the start until done rises, the drain included, a DECAY_DATA write is refused with
ERROR and stores nothing (release 1.4, see Decay writes), so no write holds the bus through
BIST. A STATUS clear is taken at once throughout. The master therefore loads the decay
stores only after it has seen done, in bit 1 of the BIST register or of MBIST_STAT. A write
made after done is read as 1 is taken as any other.

Resets
------

==========  ============  =====================================================================
Reset       Min length    Effect of this reset alone
==========  ============  =====================================================================
rst_n       16 clk        core and partitions: runs, ring pointers, BIST, sticky core status;
                          ``op_ready`` and ``kv_ready`` fall one cycle before the logic behind
                          them is reset; results and stream stop; memory contents are kept
hresetn     8 hclk        AHB registers and the fabric side of the decay handshake, directly
                          from the pin; a decay write or clear in flight is either completed
                          by the core or not taken, never taken twice
trst_n      1 tck         TAP controller, instruction register and BIST start, asynchronously
==========  ============  =====================================================================

``rst_n`` is asserted asynchronously and reaches the core through a synchronizer of three
stages on ``clk``, which synchronizes its assertion as well as its release. With
``test_mode`` high the synchronizer is bypassed and the pin resets the core logic directly.
``hresetn`` has no synchronizer. AHB-Lite asserts it asynchronously and releases it on an
``hclk`` edge, and the block times it as an AHB-Lite input. The fabric logic is reset at the
first ``hclk`` edge at which the pin is low and leaves reset at the first edge after the
release. The first transfer after a reset may be offered in the first cycle after the port's
ready is seen high.

* ``hreadyout`` is high from the fall of ``hresetn`` and throughout the reset, and the port
  takes an address phase from the first cycle after ``hresetn`` rises, with any AHB-Lite
  interconnect.
* What the core samples with a request (command, mask, decay word and address) loads only
  while ``hresetn`` is high, and is held from the request's rise until the acknowledge has
  fallen, whatever ``hresetn`` does in between. Nothing that the bus drives after the fall of
  ``hresetn`` starts a request or changes these registers. The request rises one ``hclk``
  cycle after the registers load, at the end of the second data-phase cycle, and only if
  ``hresetn`` is still high at that edge. A DECAY_DATA write or a STATUS clear whose second
  data-phase cycle ends after the fall therefore sends nothing, whatever the path delays of
  ``hresetn`` and ``hwdata`` inside the block. If the fall comes after that edge, the
  handshake decides the outcome. A decay write is stored once, with the master's word at the
  master's address, or not at all, and a clear is applied once or not at all. This holds as
  long as the master's bus outputs change no more than one ``hclk`` period before the fall
  of ``hresetn`` reaches the block.
* A DECAY_DATA write that the core has sent to the store completes its handshake even if
  ``rst_n`` is asserted right after, and the word is stored. The core sends no decay write
  in the cycle before its logic is reset, and it refuses a write that it sees while in reset
  (see Decay writes). The response to a write always follows the acknowledge and its
  refused flag.
* ``trst_n`` clears the BIST start asynchronously and the core reacts to a rise of it
  alone, so an Update-DR of MBIST_CTRL with 1 followed by Run-Test/Idle is the one way to
  start BIST. Neither ``trst_n`` (with ``tck`` running or parked, at power-up or later) nor
  a TMS reset nor the flops' power-up values can start it, provided that ``trst_n`` is
  asserted at power-up, as IEEE 1149.1 expects where there is no power-on reset. No order
  between the resets is required, and ``tck`` may be parked.

Memory BIST takes the macros only when nothing is in flight, a decay write already sent to
the store included. A DECAY_DATA write that the core sees while BIST is busy, during the
drain before March C- too, is refused with ERROR and stores nothing (release 1.4, see Decay
writes). In releases 1.0 to 1.3 such a write waited, and its data phase could last for the
whole BIST run (about 2,600 ``clk`` cycles). When BIST starts, a half-written ring token is
dropped, and an operand run left open stays open.
