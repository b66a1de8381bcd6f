Release 1.4 ports against release 1.3
=====================================

Release 1.4 answers a DECAY_DATA write (0x014) that meets a BIST run with ERROR at once,
where release 1.3 holds its data phase until BIST ends, and its IDCODE is 0x3A1F_1001 in
place of 0x2A1F_1001. Every other value at the pins must stay as in release 1.3.
``make port-compare-eco`` runs release 1.3's twelve bench runs (tb/ as released, the
plusargs of design.json) on ``rtl/`` and on the patched copy from ``make eco-sources``,
traces every pin of ``rglru_top`` in Verilator and compares both traces value by value at
every time step. The comparison is release 1.2's (commit ``4fe4b28``, described in the run
record Release 1.2 ECO on release 1.1's top, section Ports against release 1.1), with the
STATUS writes of that release replaced by DECAY_DATA writes during BIST.

Allowed differences
-------------------

A run may differ only from its first allowing event on. Up to the first difference both
traces are equal, so the events are found in release 1.3's trace:

* IDCODE read: the first tck edge into Shift-DR with IDCODE in the instruction register.
  The TAP is followed from tms, tdi and trst_n.
* DECAY_DATA write during BIST: the address phase of a word write to 0x014 while
  ``u_mbist_ctrl.bist_req`` is high, where it must stay high at the next three hclk edges.
  The pins show when the TAP starts BIST but not when it ends, so the bench wrapper
  traces ``bist_req`` beside the pins. The core decides on the write about five clk cycles
  after its address phase, and a write whose BIST ends sooner goes through in both
  releases, so it is not counted.

A write just ahead of the BIST start can still be refused but is not counted, so such a
run fails and must be looked at by hand. A run also fails if it differs with no event in
its trace or before its first one, if a trace cannot be read or lacks a port, or if either
bench gives no BENCH verdict within 600 s. Cycles below count the rising edges of ``clk``
from time 0 in release 1.3's trace.

Run
---

Run ``port-compare-1.4``, with ``rtl/``, ``tb/`` and ``eco/rtl.patch`` as in commit
``4be73cb`` and an empty output folder::

   make port-compare-eco

It took 12 minutes 18 seconds, nearly all of it the two Verilator builds side by side at
two threads each, while other jobs ran on the machine. Run again with both benches built,
it took 10 seconds and gave the same lines. The traces are kept in build/port_trace_eco
(610 MB), with one JSON result a run under ``compare/``::

   bist: differs from clk cycle 3387 (4233.314 ns): tdo 0 -> 1; allowed by the IDCODE read at clk cycle 2931 (3663.314 ns) (2 IDCODE read(s), first at clk cycle 2931 (3663.314 ns); bench 1.3 PASS, 1.4 FAIL)
   12 runs: 8 equal, 4 differ after a DECAY_DATA write during BIST or an IDCODE read, 0 fail
   PORT COMPARE PASS

============  ======================================  ========================================
Run           Result                                  Allowing event
============  ======================================  ========================================
workload      equal                                   none in the trace
decode        equal                                   none in the trace
gaps          equal                                   none in the trace
hazard        equal                                   none in the trace
ring          equal                                   none in the trace
ahb           equal                                   none in the trace
bist          differs from cycle 3,387 (4,233.3 ns)   IDCODE read at cycle 2,931 (3,663.3 ns)
fp            equal                                   none in the trace
protocol      equal                                   none in the trace
resets        differs from cycle 3,387 (4,233.3 ns)   IDCODE read at cycle 2,931 (3,663.3 ns)
reset_len     differs from cycle 4,635 (5,793.3 ns)   IDCODE read at cycle 4,179 (5,223.3 ns)
macro_fault   differs from cycle 795 (993.3 ns)       IDCODE read at cycle 339 (423.3 ns)
============  ======================================  ========================================

Each difference is bit 28 of the IDCODE leaving ``tdo``, 570 ns (28.5 tck periods) after
the read enters Shift-DR. No released run writes DECAY_DATA during BIST. The bench passes
all twelve runs on release 1.3, and on release 1.4 it fails the four runs that read the
IDCODE, since it expects the old value. These verdicts are shown and not judged::

   BENCH FAIL IDCODE read 3a1f1001, expected 2a1f1001
   BENCH FAIL BIST procedure, step 3: read 000000003a1f1001, expected 000000002a1f1001 under mask 00000000ffffffff

The first line is that of ``bist``, ``resets`` and ``reset_len``, the second that of
``macro_fault``.

Seen to fail
------------

Run ``port-compare-1.4-bad-id`` compared a scratch copy of the patched RTL whose AHB ID
register reads 0x5247_4C56 in place of 0x5247_4C55, with ``PORT_ECO_RTL`` naming the copy
and ``PORT_ECO_OUT`` a scratch folder::

   workload: differs from clk cycle 20553 (25690.873 ns): hrdata 52474c55 -> 52474c56; FAIL: no DECAY_DATA write during BIST, no IDCODE read in the trace (bench 1.3 PASS, 1.4 FAIL)
   ahb: differs from clk cycle 49 (60.873 ns): hrdata 52474c55 -> 52474c56; FAIL: no DECAY_DATA write during BIST, no IDCODE read in the trace (bench 1.3 PASS, 1.4 FAIL)
   resets: differs from clk cycle 2725 (3405.873 ns): hrdata 52474c55 -> 52474c56; FAIL: before the first IDCODE read at clk cycle 2931 (3663.314 ns) (bench 1.3 PASS, 1.4 FAIL)
   12 runs: 6 equal, 3 differ after a DECAY_DATA write during BIST or an IDCODE read, 3 fail
   PORT COMPARE FAIL
   make: *** [eco/eco.mk:64: port-compare-eco] Error 1

In the other three runs that read the IDCODE, the first difference is still the IDCODE
on ``tdo``, so the change is allowed there. The comparison step alone also stopped on a
release 1.4 trace cut in the middle of a line (``not a value change``) and on one without
``hrdata`` (``no trace of hrdata``).

The decay event on a scratch bench
----------------------------------

Because no released run writes DECAY_DATA during BIST, the event was tried on a scratch
copy of the checkout whose ``bist`` run skips its first IDCODE check and writes DECAY_DATA
once after the ports stop accepting (run ``port-compare-1.4-decay``, runs ``bist`` and
``ahb``)::

   bist: differs from clk cycle 6715 (8393.373 ns): hresp 0 -> 1; allowed by the DECAY_DATA write during BIST at clk cycle 6697 (8370.873 ns) (1 DECAY_DATA write during BIST(s), first at clk cycle 6697 (8370.873 ns); 1 IDCODE read(s), first at clk cycle 17379 (21723.314 ns); bench 1.3 PASS, 1.4 FAIL)

Release 1.4 answered ERROR 18 clk cycles after the address phase, while release 1.3 held
the write until 12,628.4 ns and answered OKAY after BIST.

Not checked
-----------

* The released runs have no DECAY_DATA write near a BIST start, so a run that fails on
  an uncounted write has not been met.
* After its first difference a run is not compared further. The four runs that read the
  IDCODE are compared up to bit 28 of the IDCODE on ``tdo``, and release 1.4's bench stops
  at its IDCODE check.
