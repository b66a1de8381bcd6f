Partition sign-off
==================

We ran the whole sign-off command on the routed partition twice. The first run failed five
checks, and the second, after the fixes below, failed only ``record``, which needs a run
with ``--record``.

First run
---------

::

   FAIL  structure    4 of 6 items passed
           fail latch: 24 latches not listed under [[allow]] what = "latch": scan_lockup_0_1, ...
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed2, ones: %Error: res_merge.sv:37: Assertion failed in rglru_tb.dut.u_res_merge.lockstep_valid
   FAIL  rtl          3 of 6 items passed
           fail registers: 1087 of 4929 registers' next states differ from the RTL: g_lane[0].u_lane.ctrl_clear[10], ...
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.453 % (at most 0.4), 3.17 mV at clkbuf_leaf_18_clk (50.49, 138.24)

Causes and fixes:

* ``structure``. The lockup latches that end each scan segment, and the ``test_mode`` port
  that no partition logic reads, are now listed with their reasons.
* ``gatesim``. From a random start state, the core's reset synchronizer can read high for
  its first cycles while the pin's reset is still on its way, and the RTL assertions then
  judged random partition state. They now apply only when the reset also read high eight
  cycles earlier.
* ``rtl``. Synthesis joins the two lanes' equal control pipelines and numbers the unpacked
  control arrays differently from the RTL reader, so registers paired wrongly. The lanes'
  registers are listed under ``[[retimed]]``. The placed netlist is proved equal to the RTL
  by the equivalence step, and sign-off's ``equiv`` proves the final netlist equal to the
  synthesis netlist.
* ``ir``. The worst drop sat on the M1 and M2 rails halfway between M5 straps. The M5 strap
  pitch went from 5.4 to 2.7 um.

Second run
----------

=============================  ==========  ==========
Figure                         First       Second
=============================  ==========  ==========
setup slack, func SS           +57.9 ps    +54.9 ps
hold slack, func FF            +5.9 ps     +5.9 ps
static drop, worst rail        0.453%      0.231%
clock skew                     8.4 ps      8.4 ps
clock slew at TT               26.5 ps     26.5 ps
coverage, lines / branches     pass        98.0% / 97.2%
mutants caught, all / control  pass        93.3% / 100%
utilization                    56.8%       56.8%
power (workload)               27.5 mW     27.5 mW
=============================  ==========  ==========

Every mode (func, bist, shift, capture) met setup and hold at the SS, TT and FF corners.
Paths through the state and decay macros rest on their typical-only views with 10%
derates, so those slacks and the macros' share of power and drop are estimates. DRC ran
on 36 of the die's 162 windows, as the command draws them.

The two surviving mutants are a BIST write enable stuck high in a collar's chip enable,
which no functional run can see, and one exponent bit stuck in the addend's infinity test,
which only an addend near 2^124 would show.

Outline goal and release
------------------------

The lock added the outline at RTL freeze as a goal (``die_area_um2`` at most 15,100 um2).
The partition's layout did not change, and its whole run (``--record``) passed with the
goal at 15,022 um2. The exponent-bit mutant above is now caught by a case of the ``fp``
run (addends with exponent field 251), so 29 of 30 mutants are caught; the collar's BIST
write enable is the one survivor (tb/README.rst).

The release run (``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout, commit
``1e70b69``) rebuilt the same layout and gave::

   PASS  faults       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rglru_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure equalled runs/signoff.csv. The planted fault (two neighbouring flops
swapped in the partition's chain file) made ``make scan-sim`` print ``shift part: SCAN
SHIFT FAIL``.
