Project checks on the routed layouts
====================================

We ran the project's own checks on the routed layouts that gave SIGNOFF PASS (the
partition's layout and the top's seventh run). Each one is a target of ``make signoff``.
``make signoff`` on a clean checkout of commit ``8e38c89`` then rebuilt the same layouts
(identical DEF and netlists), gave SIGNOFF PASS at both levels and the same figures from
every check below.

Flat timing
-----------

``make flat-timing`` reads the top's routed netlist and SPEF with the partition's routed
netlist and SPEF for each of the four copies (``read_spef -path``), one OpenSTA session per
mode and corner, with propagated clocks and 5% OCV.

=======  ======  ===========  ==========  ====================  ===================
Mode     Corner  Setup (ps)   Hold (ps)   Across partition pins  Violating endpoints
=======  ======  ===========  ==========  ====================  ===================
func     SS      +45.3        +21.9       +120.7 / +97.7        0
func     FF      +310.6       +6.1        +310.6 / +35.9        0
bist     SS      +45.3        +21.9       +120.7 / +97.7        0
bist     FF      +310.6       +6.1        +310.6 / +35.9        0
shift    SS      +4155.3      +14.7       +4495.7 / +97.7       0
shift    FF      +4514.5      +4.7        +4685.6 / +35.9       0
capture  SS      +4155.3      +14.7       +4495.7 / +97.7       0
capture  FF      +4514.5      +4.7        +4685.6 / +35.9       0
=======  ======  ===========  ==========  ====================  ===================

The worst setup path (+45.3 ps) lies inside a partition. The same timer on the partition
alone with the flow's SPEF gives the same figure, and sign-off's own extraction gives
+54.9 ps, so the flow's SPEF is about 10 ps more pessimistic there. Flattening itself
moved nothing by more than a picosecond.

On the layout of the sixth top run, the check failed::

   shift    fast    4518.0       0.0     -4.2      -8.0         2             0   ...  FAIL (negative slack)

   Startpoint: u_kv_ring.bist_fail[7]$_DFF_P_ (clk)
   Endpoint: u_ahb_regs.u_bist_sync.meta[9]$_DFF_P_ (hclk)
         -4.2   slack (VIOLATED)

These are ``clk`` to ``hclk`` synchronizer inputs, timed only in shift and capture, where
both clocks come from the tester's waveform. Sign-off read the same path at +0.7 ps and the
flow at +7 ps. Global route now repairs those clock pairs with 10 ps more hold margin, and
the path reads +4.7 ps.

Design figures
--------------

``make design-figures`` reads each level's routed database. Hold buffers are the cells that
``repair_timing -hold`` inserted (named ``holdN``), counted in a mode when their output
lies on a hold-timed path of that mode.

=====================================  =============  =================================
Figure                                 rglru_part     rglru_top
=====================================  =============  =================================
utilization                            56.8% (core)   57.4% (band)
SLVT share of cells (at most 32%)      11.3%          2.6%
hold buffers inserted                  3.31%          8.75%
hold buffers, func and bist (< 10%)    3.30%          8.63%
hold buffers, shift and capture        3.30%          8.70%
=====================================  =============  =================================

At the partitions' port registers in func mode, the mean insertion delay is 335 ps at the
top's launching registers and 347 ps at the partitions' input registers at SS (202 and
217 ps at FF). Capture less launch lies between +3.3 and +21.4 ps into the partitions and
between -29.9 and -2.9 ps out of them at SS. On the earlier layout the outgoing skew
reached -35.9 ps, beyond the 30 ps that the partition's port budgets assume
(constraints/README.rst); setup across the boundary still had +142 ps.

Drop summed over the levels
---------------------------

``make ir-sum`` prices BIST from the activity of ``make bist-sim`` on the routed netlists
(OpenSTA at the typical corner, as sign-off prices the workload) and adds the macros'
power as sign-off gives it. BIST comes out below prefill at both levels, so the peak is
prefill with the ring streaming.

==========  ===========  ==========
Level       Prefill mW   BIST mW
==========  ===========  ==========
rglru_part  27.50        22.97
rglru_top   189.79       169.52
==========  ===========  ==========

====  ===========  =========  ===================  =======
Rail  Partition    Top        Sum at 1.25 x peak   Limit
====  ===========  =========  ===================  =======
VDD   0.160%       1.457%     2.020%               3.0%
VSS   0.231%       1.600%     2.289%               3.0%
====  ===========  =========  ===================  =======

The drop split measured is 0.23% for the partition against its 0.4% share and 1.60% for
the top against its 2.0%.

BIST and scan on the routed netlists
------------------------------------

``make bist-sim`` passed with all 20 flags clear (done 3,980 ns after the start), and its
fault run reported exactly the two forced macros (flags 5 and 10). Scan shift, capture and
the four-state reset passed on the same netlists (doc/test.rst).

Seen to fail
------------

* ``flat-timing`` on the sixth top layout (above), with a 1 ns clock in func, and with an
  SDC line that matches no pin.
* ``design-figures`` with the hold-buffer limit given as 5%.
* ``ir-sum`` with the limit given as 2.0% (2.289% on VSS), with an unparsed BIST power
  line, and with the partition's report given as the top's (no partition power in it).
* ``bist-sim`` with ``tdo`` forced unknown and with ``rst_n`` never released; the fault run
  with the wrong expected flags.

Not run: timing in the BIST and scan simulations, which have no delays.
