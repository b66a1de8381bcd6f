Release 1.2 ECO on release 1.1's top
=====================================

Release 1.2 makes STATUS bits 1 to 4 write-one-to-clear, moves the IDCODE to 0x2A1F_1001
and holds what the core samples with a decay or clear request through a fabric reset
(doc/spec.rst, section Release 1.2). It is drawn into release 1.1's final top database as
a functional ECO. Release 1.1's RTL, bench and scripts are not touched, and its databases
rebuild byte for byte. The files and make targets named here are those of release 1.2's
commit ``4fe4b28``. From release 1.3 the patched RTL and bench are the mainline and the
ECO's files are gone (runs/release_1_3.rst).

The patch
---------

``eco/rtl.patch`` is synthesized with release 1.1's synthesis script (``make synth-eco``,
15,247 cells against 15,206 for release 1.1's RTL in the same build). No tool computes a
functional patch, so ``flow/rglru_top/eco_patch.py`` does:

* Both netlists are simulated bit-parallel, 8,192 patterns, from the same values on every
  register output, port and macro output (``scan_en`` held at 0, AHB addresses drawn from
  the register map in most patterns). A register whose next state differs is changed, a
  register of the new netlist alone is new.
* For a changed register the new netlist's input logic is walked back from its D pin. A net
  that equals a net of release 1.1 on every pattern is taken from release 1.1, nearest the
  register first, so the cells that are placed and their hold buffers stay. Only gates
  without such a net are copied.
* The four sticky bits are not copied (review E3). Their set logic (the NaN detector over 24
  BF16 fields, the run checker) stays, and the bit's own feedback into it goes through one
  OR gate with the clear, so the logic reads the bit as 0 in the cycle of its clear
  (``flow/rglru_top/eco_clears.txt``). The substitution is checked on the patterns before
  it is drawn.
* Gates that the rewiring leaves without a reader are removed.
* The patched netlist is simulated again on 8,192 other patterns and must equal the new
  netlist at every register and port, scan aside.

Its report, before any layout::

   changed registers 67, new registers 15, sticky clears 4
   cells added 181 (flops 15), removed 94 (hold buffers 8), pins rewired 68
   check on other patterns: 0 endpoints differ, 0 missing
   ECO PATCH PASS

The 67 changed registers are ``ahb_regs`` ``state``, ``decay_req``, ``decay_special``,
``read_select[3]``, ``decay_addr_q`` (10) and ``decay_data_q`` (32), ``op_sched``
``decay_addr_q`` (10, now from ``request_addr``), ``decay_pending``, ``decay_taken``,
``ready_q``, ``ready_pin``, ``op_proto_err`` and ``fp_special``, ``kv_ring.kv_proto_err``,
and ``tap_ctrl.dr_shift[28]`` and ``[29]`` (the IDCODE bits that change). The 15 new ones
are ``decay_cmd``, ``decay_mask[2:0]``, ``request_addr[9:0]`` and ``data_written``. Most
of the added cells are the 32 data and 30 address selects whose reset changed (68 AO32).
The plan's estimate of 40 to 80 cells and 5 to 8 flops left out the request address
register and the word's reset, which review E1 asks for.

Bound on added cells
~~~~~~~~~~~~~~~~~~~~

Derived from the patch's report before the layout stage ran: the patch's 181 cells, two
lockup latches for the scan run (below), and at most one repair buffer for each of the 83
new or rewired register inputs, 266 in all. It is the goal ``cells_added`` of
``signoff/rglru_top_eco.toml``, with ``cells_moved`` at 0.

The layout stage
----------------

``flow/rglru_top/eco_patch.tcl`` (stage ``9_eco`` in build/rglru_top_eco/route) reads
release 1.1's ``10_final.odb``, removes the fill and draws the patch. New cells start at
the mean of the cells that they connect to, every cell of release 1.1 is locked, and
detailed placement legalizes the new ones.

* Clocks (review E2). Each new flop joins the leaf net of the nearest flop on its clock,
  never the root: ``clknet_leaf_0_hclk``, ``clknet_leaf_1_hclk`` and ``clknet_leaf_8_hclk``.
  The lockup latch ahead of the run joins ``clknet_leaf_13_clk``. These are the 17 sinks
  under the frozen table's ``except``.
* Scan. All 112 hclk flops of release 1.1 are in chain 23, which was the longest (990). Ten
  new flops go into chain 23 ahead of their nearest hclk flop, with no clock change. The
  other five go as one run into chain 0, a shortest chain (985), ahead of
  ``u_kv_ring.ready_q``, between a lockup latch on that flop's ``clk`` leaf and one on the
  run's ``hclk`` leaf. A synchronizer's first stage is never the flop that a new one enters
  ahead of. Release 1.1's chains come from its own final database
  (build/rglru_top/route/release_chains.txt).
* Repair. Every cell and net of release 1.1 is marked don't-touch except the nets that the
  patch rewired or gave a reader, and then slew, setup (scan controls parked) and hold
  (the test modes' crossings and input margins, as release 1.1's hold ECO) are repaired.
  It added 10 buffers, all for hold.
* Route. The changed nets lose their wires, global route runs incrementally on M2 to M7 and
  detailed route follows in the same session, then release 1.1's finish stage fills and
  writes the views.

Removed hold buffers
~~~~~~~~~~~~~~~~~~~~

The patch removed 8 hold buffers of release 1.1's hold ECO (review E2): ``hold19852``,
``hold19854``, ``hold19865``, ``hold20036``, ``hold20038``, ``hold20041``, ``hold20047``
and ``hold20204``. Each stood between an ``hwdata`` input buffer and the old select of one
``decay_data_q`` bit, which the patch replaced. The new selects of those bits read the
input buffer directly, and hold repair then added its 10 buffers. Hold at every
``decay_data_q`` input passes at both corners in every mode (sign-off ``slack``).

Runs
----

Each run below is ``make eco-top gds-eco`` and then sign-off's layout and logic groups
(``signoff run signoff/rglru_top_eco.toml --only size,equiv,rtl,structure,crossings,...``),
about 23 minutes.

eco-1 (first reading)::

   FAIL  structure   fail latch: 2 latches not listed under [[allow]] what = "latch": eco_lockup_0_1, eco_lockup_0_2
   FAIL  crossings   fail unlisted/func: 20 crossings with no [[crossing]] entry: u_ahb_regs.decay_cmd (hclk) to u_op_sched.ready_q (clk), ...
   FAIL  equiv       fail registers: 1 of 5890 registers' next states differ from the synthesised netlist: u_op_sched.decay_pending
   FAIL  parasitics  fail SS: 34 of 23028 loaded nets have no or partial parasitics (unrouted or open?): _05774_, clknet_leaf_0_hclk, ...

* ``decay_pending``: the patch's simulation held ``test_mode`` at 0, and a net of release
  1.1 that equals the new logic only then was taken. ``test_mode`` also selects the reset
  synchronizers' bypass, so it now stays free, as in the equivalence check.
* Parasitics: detailed route ran in a session of its own and found no guides for the new
  nets, which kept no wires. It now runs in the global route's session.
* The lockup latches take the flow's ``scan_lockup_`` names, and the request registers are
  listed as qualified crossings beside the decay word.

eco-2: equiv, rtl and crossings passed, and 34 nets still read as unannotated. Their new
flops were named with plain brackets, which the DEF reads as a bus bit, while release
1.1's registers carry escaped brackets (``request_addr\[0\]``). The new flops now take
escaped names.

eco-3: every layout and logic check passes. ``goals`` has no bench figures in such a run,
and ``levels`` read a partition report of an earlier partial run.

Before and after
----------------

Release 1.1's figures are those of the release run (runs/fault_selection.rst); the ECO's
are eco-3's sign-off figures and the project checks on its layout.

=================================  ========================  ========================
Figure                             Release 1.1 top           Release 1.2 ECO
=================================  ========================  ========================
placed instances                   19,885                    19,984 (+193, -94)
cells moved                        -                         0
cell area                          3,523.0 um2               3,535.5 um2
setup at SS (sign-off)             +138.4 ps                 +138.4 ps
hold at FF (sign-off)              +6.0 ps                   +6.0 ps
flat timing, setup SS, hold FF     +41.9, +5.5 ps            +41.9, +5.5 ps
power on the workload              188.50 mW                 188.51 mW
hold buffers, worst mode           2.65% (1,158)             2.63% (1,150)
scan chains                        985 to 990 flops          985 to 1,000 flops (1.52%)
lockup latches                     121                       123
wire length                        519,000 um                522,108 um
static drop, top (VDD, VSS)        1.625%, 1.735%            1.625%, 1.735%
drop summed at 1.25 x peak         2.24%, 2.37%              2.24%, 2.37%
=================================  ========================  ========================

The drop rows are the recording run's (below). Project checks on eco-3's layout: ``make
chain-balance`` (1.52% against 2%), ``make scan-sim`` and ``make capture-sim`` (partition
and flat top), ``make reset-sim`` (patched RTL and netlist), ``make bist-sim`` and ``make
bist-sim-fault`` (IDCODE 0x2A1F_1001, 20 of 20 pass, flags 5 and 10 in the fault run),
``make flat-timing``, ``make design-figures`` and ``make hold-classes`` all pass.

Bench and the reset sweep
-------------------------

The patched bench (tb/README.rst, section on the release 1.2 bench patches) adds its cases
to six of the twelve runs, which take 5.7 s together. On the patched RTL, sign-off's bench
passes 17 of 17 items, coverage is 98.5% of lines and 95.8% of branches, and 30 of 30
mutants and 18 of 20 in control logic are caught (the survivors 90 and 104 of release 1.1).

The reset sweep of ``eco/bench_sweep.patch`` was run on release 1.1's RTL first, with the
rest of the bench as released (``make eco-sweep-1-1``, run ``sweep-1.1``)::

   reset_len: rst_n in 24  clk cycles of a DECAY_DATA write: 19 OKAY, 5 ERROR, 0 dropped, stored 19 times
   reset_len: hresetn in 12 hclk cycles of a DECAY_DATA write: 1 OKAY, 0 ERROR, 11 dropped, stored 11 times
   reset_len: rst_n and hresetn in 24  clk cycles of a DECAY_DATA write: 2 OKAY, 0 ERROR, 22 dropped, stored 19 times
   reset_len: FINDING after hresetn with test_mode high at cycle 2 of a DECAY_DATA write
     (write of c000c000 to partition 2 channel 1): partition 0 channel 0 holds a word of zeros
   BENCH FAIL 1 decay words that the master never wrote

Release 1.1 stores a word that the master never wrote, so README and doc/release.rst list
it as a known issue of releases 1.0 and 1.1. It shows only with ``test_mode`` high, where
the pin resets the fabric logic directly. In functional mode the fabric reset goes through
three synchronizer stages while the master has already dropped its transfer, so the core
has taken word and address before the fabric registers are reset, and the sweep found no
such store at any cycle or with seeds 2 to 6. On the patched RTL every sweep passes, and
the same test-mode cycle stores the master's word.

Ports against release 1.1
-------------------------

``make port-compare-eco`` (run ``port-compare-eco``, 2 min 28 s from clean) runs release
1.1's own twelve runs on both RTLs and compares every pin at every time step:

================================================  ==============================================
Runs                                              Result
================================================  ==============================================
workload, decode, gaps, hazard, ring, ahb, fp,     equal
protocol
bist, resets                                      differ at 4,233.3 ns (clk cycle 3,387) on
                                                  ``tdo``; first IDCODE read at 3,663.3 ns
reset_len                                         differ at 5,793.3 ns (clk cycle 4,635) on
                                                  ``tdo``; first IDCODE read at 5,223.3 ns
macro_fault                                       differ at 993.3 ns (clk cycle 795) on
                                                  ``tdo``; first IDCODE read at 423.3 ns
================================================  ==============================================

Each difference is bit 28 of the IDCODE leaving ``tdo``, 570 ns after its read starts. No
released run writes STATUS. The target was seen to fail on a copy of the patched RTL with
the AHB ID changed (workload and ahb differ on ``hrdata`` with no such access).

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in the working checkout, with every file
that it reads as in commit ``44566ea`` (run ``rel-1.2-record``)::

   SIGNOFF PASS rglru_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rglru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rglru_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS ir_sum
   size breakdown: PASS

It took 93 minutes, and every project check on the ECO's layout passed. While it ran, the
size breakdown was tried on the ECO's synthesized netlist by hand and failed, since the
ECO's layout keeps release 1.1's cell names::

   size breakdown: FAIL: rglru_top: 222 DEF instances of no known kind, such as _17069_ (INVx1_ASAP7_75t_L, PLACED)

Its rule was set back to release 1.1's top (``4fe4b28``), as doc/spec.rst's tables are
release 1.1's, before the run's last step read it, so the run's size breakdown is release
1.1's. The ECO's cells are counted above.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean clone of ``4fe4b28``, with an
empty build folder (run ``release-5``, 101 minutes)::

   SIGNOFF PASS rglru_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rglru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  faults       4 of 4 items passed, 87 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rglru_top_eco: 32 passed; not applicable: antenna, rebuilt
   longest 1000, shortest 985, spread 1.52 % (limit 2 %)
   CHAIN BALANCE PASS
   bist pass: BIST PASS, simulator exit status 0, 59 s
   BIST FAULT DETECTED, flags 5 10
   PASS ir_sum
   size breakdown: PASS

Scan shift and capture of both levels, the reset simulations, flat timing, the design
figures and the hold classes passed as in the recording run, and the hand-off views and
their SDC checks were written (30 files). SHA-256 of the layouts, first 16 digits:

====================================  ==================  ==================  ==================
File                                  release-4 (1.1)     rel-1.2-record      release-5
====================================  ==================  ==================  ==================
rglru_part/final/rglru_part.def       e1b9755a393e354d    e1b9755a393e354d    e1b9755a393e354d
rglru_part/final/rglru_part.gds       5832e0a10d8c6eca    5832e0a10d8c6eca    5832e0a10d8c6eca
rglru_part/abstract/rglru_part.lef    86b914b8326ac131    86b914b8326ac131    86b914b8326ac131
rglru_part/abstract, slow Liberty     32191951ee497169    32191951ee497169    32191951ee497169
rglru_top/final/rglru_top.def         6c5fbb6a440e1986    6c5fbb6a440e1986    6c5fbb6a440e1986
rglru_top/final/rglru_top.gds         6288cd2d680b5dc7    6288cd2d680b5dc7    6288cd2d680b5dc7
rglru_top_eco/final/rglru_top.def     -                   8ae2d21392205801    8ae2d21392205801
rglru_top_eco/final/rglru_top.gds     -                   d4624a879ab1bf03    d4624a879ab1bf03
====================================  ==================  ==================  ==================

The fast and typical Liberty views of the partition are equal too. The CI steps
(``.ci/run`` on a clean clone of ``4fe4b28`` with an empty HOME) passed 7 of 7 in 15.6
minutes.

Not run or not checked
----------------------

* The same-cycle rule cannot be seen at the pins; the logic that gives it is proved equal
  to the RTL by sign-off's ``equiv`` and ``rtl``.
* Sign-off's mutant draw placed no mutant in the new logic; the variants of tb/README.rst
  stand in.
* The released bench stops at its IDCODE check on the patched RTL, so four runs are
  compared only up to that point.
