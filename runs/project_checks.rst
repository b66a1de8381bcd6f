Project checks on the routed layouts
====================================

We ran the project's own checks on the partition's signed-off layout and on top run 8.
Each one is a target of ``make signoff``, which also runs them from a clean checkout
(runs/release.rst). The figures of the seventh top run, which these replace, stand in the
history of this file.

Flat timing
-----------

``make flat-timing`` reads the top's routed netlist and SPEF with the partition's routed
netlist and SPEF for each of the four copies (``read_spef -path``), one OpenSTA session per
mode and corner, with propagated clocks and 5% OCV.

=======  ======  ===========  ==========  ====================  ===================
Mode     Corner  Setup (ps)   Hold (ps)   Across partition      Violating endpoints
                                          pins, setup / hold
=======  ======  ===========  ==========  ====================  ===================
func     SS      +45.3        +21.9       +111.9 / +98.1        0
func     FF      +301.4       +6.1        +301.4 / +36.4        0
bist     SS      +45.3        +21.9       +111.9 / +98.1        0
bist     FF      +301.4       +6.1        +301.4 / +36.4        0
shift    SS      +4150.6      +21.9       +4486.9 / +98.1       0
shift    FF      +4514.6      +6.1        +4676.4 / +36.4       0
capture  SS      +4150.6      +21.9       +4486.9 / +98.1       0
capture  FF      +4514.6      +6.1        +4676.4 / +36.4       0
=======  ======  ===========  ==========  ====================  ===================

The worst setup path (+45.3 ps) lies inside a partition, as before. The least hold in
every mode is now +6.1 ps, inside a partition, where the seventh top had +4.7 ps on the
``clk`` to ``hclk`` synchronizer inputs in shift and capture. Paths that end in the top
have at least +10.0 ps of hold at FF.

Design figures
--------------

``make design-figures`` reads each level's routed database. Hold buffers are the cells that
``repair_timing -hold`` inserted (named ``holdN``), counted in a mode when their output
lies on a hold-timed path of that mode.

=====================================  =============  =============  =============
Figure                                 rglru_part     rglru_top      rglru_top
                                                      (run 7)        (run 8)
=====================================  =============  =============  =============
utilization                            56.8% (core)   57.4% (band)   56.8% (band)
SLVT share of cells (at most 32%)      11.3%          2.6%           2.8%
hold buffers inserted                  3.31%          8.75%          3.39%
hold buffers, func and bist (< 10%)    3.30%          8.63%          3.30%
hold buffers, shift and capture        3.30%          8.70%          3.38%
=====================================  =============  =============  =============

``make hold-classes`` gives the top's hold buffers by class (runs/top_hold.rst). The skew
at the partitions' port registers is judged against the 45 ps that the re-derived port
budgets allow (runs/port_skew.rst): at SS it is +2.4 to +21.1 ps into the partitions and
-27.8 to -2.8 ps out of them.

Drop summed over the levels
---------------------------

``make ir-sum`` prices BIST from the activity of ``make bist-sim`` on the routed netlists
(OpenSTA at the typical corner, as sign-off prices the workload) and adds the macros'
power as sign-off gives it. BIST comes out below prefill at both levels, so the peak is
prefill with the ring streaming. The BIST run's activity now ends when BIST is done, so
its window is 3.23 us against 3.98 us before.

==========  ===========  ==========
Level       Prefill mW   BIST mW
==========  ===========  ==========
rglru_part  27.50        23.06
rglru_top   189.40       170.57
==========  ===========  ==========

====  ===========  =========  ===================  =======
Rail  Partition    Top        Sum at 1.25 x peak   Limit
====  ===========  =========  ===================  =======
VDD   0.160%       1.426%     1.982%               3.0%
VSS   0.231%       1.580%     2.263%               3.0%
====  ===========  =========  ===================  =======

The drop split measured is 0.23% for the partition against its 0.4% share and 1.58% for
the top against its 2.0%.

BIST and scan on the routed netlists
------------------------------------

``make bist-sim`` follows the tester's procedure file (tests/cases/bist/procedure.txt) and
passed with all 20 flags clear, done 3,231 ns after the start. Its fault run, with stuck
read bits in ring macro 5 and the state macro of lane 2, reported exactly flags 5 and 10.
On the same netlists:

================  ===================================================================
Check             Result
================  ===================================================================
chain-balance     24 chains of 1,032 to 1,037 flops, spread 0.48% (limit 2%)
scan-sim          partition 4,791 and flat top 24,972 elements, 0 mismatches
capture-sim       partition 4,767 and flat top 24,851 flops, 0 unload mismatches
reset-sim         RTL and flat routed netlist, no control output or macro select unknown
================  ===================================================================

Seen to fail
------------

* ``flat-timing`` on the sixth top layout (-4.2 ps of hold in shift at FF), with a 1 ns
  clock in func, and with an SDC line that matches no pin.
* ``design-figures`` with the hold-buffer limit given as 5%, and with the port skew
  allowance given as 25 ps (runs/port_skew.rst).
* ``ir-sum`` with the limit given as 2.0%, with an unparsed BIST power line, and with the
  partition's report given as the top's.
* ``bist-sim`` with ``tdo`` forced unknown and with ``rst_n`` never released (before the
  procedure file), with flags 12 and 13 swapped in the procedure file, and with every state
  macro's bit 0 of word 0 stuck at 0. The fault run with the wrong expected flags.
* ``chain-balance`` with 40 flops taken out of chain 0 (4.54% spread), ``scan-sim`` with
  two neighbouring flops swapped in the top's and in the partition's chain file, and
  ``reset-sim`` with the ring's command head left without reset (``ce_in`` and ``we_in``
  unknown in 1,091 samples). These four, and the stuck state-macro bit, are sign-off faults
  of the release runs (``[[fault]]`` in signoff/).

Not run: timing in the BIST and scan simulations, which have no delays.
