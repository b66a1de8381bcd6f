Lane arithmetic
===============

Each lane turns one beat (x, g_r, g_i in BF16 and the channel's log decay L in BF16) into
the decay a and the scaled input u of the state update h = a h + u. The front end
``rglru_lane_front`` computes a and u in fixed point with piecewise-quadratic tables, and the
state loop adds them to the state with one FP32 fused multiply-add. The reference model
``rglru_model_pkg`` computes the same bits with integer arithmetic, and the testbenches compare
bit for bit.

The front end computes:

* r = sigmoid(g_r) and i = sigmoid(g_i)
* q = -log2(a) = 8 r abs(L) log2(e), so a = 2^-q
* s = sqrt(1 - 2^-2q), which is sqrt(-expm1(2 log a)) without cancellation as a approaches 1
* u = s (i x), or u = i x and a = +0 on a clear beat

Number formats
--------------

=================  ===================  ===============================================
Value              Format               Notes
=================  ===================  ===============================================
x, g_r, g_i, L     BF16                 subnormals are read as zero of their sign
i                  U1.16                exactly 1.0 and 0.0 can occur
rho = r log2(e)    U1.16                the recurrence gate's table carries log2(e)
Q = rho (1.m_L)    25-bit integer       exact, q = Q 2^(e_L - 147)
q (for a)          U7.22                saturates at 128
q (for s)          1.16 and exponent    Q normalized, exponent e_q
w = 2^(1 - f)      U2.23                f is the fraction of q, w is a's significand
sqrt(q), K(q)      U1.16
s                  1.16 and exponent    s <= 1
i x                25-bit integer       exact, then normalized to 1.24
a, u               FP32                 never subnormal
=================  ===================  ===============================================

Table evaluation
----------------

Every table segment holds three signed coefficients and is evaluated the same way. With d the
offset of the input inside the segment (DW bits) and dh its top DW2 bits:

.. code-block:: text

   t1 = c1 + ((c2 * dh) >>> DW2)
   y  = c0 + ((t1 * d) >>> (DW + GUARD))

Shifts round toward minus infinity. ``model/gen_tables.py`` fits each segment by least squares
on Chebyshev nodes, rounds the coefficients, evaluates every offset in integers and moves c0 to
centre the error. It writes ``rtl/rglru_tables_pkg.sv``, which the RTL and the model both read,
so the table must be regenerated, never edited.

Approximations
--------------

=============  =================================  ========  ==============  ================  ==============
Table          Function and input                 Segments  Coefficients    d, dh, guard      Output
=============  =================================  ========  ==============  ================  ==============
SIGMOID_I      sigmoid(-t), t = abs(g)            28        17, 18, 18      7, 7, 3           U1.16
SIGMOID_R      log2(e) sigmoid(-t)                28        17, 19, 18      7, 7, 3           U1.16
EXP            2^(1 - f), f in [0, 1)             32        26, 23, 16      17, 12, 3         U2.23
SQRT           sqrt(v), v in [1, 4)               16        18, 17, 12      12, 9, 3          U1.16
K              K(q) below 1, s(q) from 1 on       40        18, 17, 13      12, 9, 3          U1.16
=============  =================================  ========  ==============  ================  ==============

Coefficient widths are in bits, signed. The tables hold about 7.7 kbit together.

Sigmoid. The segment comes from the BF16 exponent and the top mantissa bits, so the
input is used exactly and needs no conversion. Exponents from -15 to 3 have their own segments:
one segment per octave below 0.5, and 2, 2, 4, 4 and 2 segments for the octaves from 0.5
to 16. Below 2^-15 the output is 1/2, and from 16 on it is 0 or 1. A negative g takes the table
value, a positive one takes 1 minus it (log2(e) minus it for the recurrence gate).

Decay. q is truncated to 22 fraction bits. The top 5 bits of its fraction f pick one of 32
segments of 2^(1 - f), and a = w 2^(-n-1) for the integer part n. w is clamped to [1, 2] and
used as a's significand without further rounding. a is flushed to +0 when its exponent falls
below the normal range.

Scale. s is sqrt(q) K(q), where K(q) = sqrt((1 - 2^-2q) / q) is smooth and close to
sqrt(2 ln 2) for small q. Below 2^-15 we use that constant. From q = 1 on, K curves too
much for few segments, so the K table holds s itself there and the square root is forced to 1.
``gen_tables.py`` splits each octave of q until the segment error is below 2^-15.3. From
q = 8 on, s is 1, because 1 - s is then below 2^-17. The product sqrt(q) K(q) is truncated
to a 17-bit significand.

Scaled input. i x is exact and fits in 24 bits, so a clear beat gives it without rounding.
Otherwise its top 17 bits are multiplied by the 17-bit significand of s and the product is
rounded to nearest even.

Measured error
--------------

``model/check_bounds.py`` runs the bit-exact algorithm in Python (the same code that writes the
unit-test vectors) and fails if a bound below is exceeded. The sigmoid is checked exhaustively
over every finite BF16 input. The others use 200,000 random decays (30% of them between
-2.5e-4 and -2.5e-6), sweeps over every L at three values of rho, and 50,000 random beats.

==============  ===============================================  ==========  =======
Name            Error                                            Measured    Bound
==============  ===============================================  ==========  =======
sigmoid_abs     abs(r - sigmoid(g)), both gates                  2^-14.08    2^-13.5
exp_abs         abs(a - 2^-q), q from the table value of r       2^-22.00    2^-21.5
exp_rel         relative, where a >= 2^-120                      2^-21.88    2^-21.5
s_rel           abs(s - sqrt(1 - 2^-2q)) / s                     2^-14.67    2^-14.3
u_rel           abs(u - s i x) / abs(s i x), s exact             2^-14.44    2^-14.3
clear_rel       abs(u - i x) / abs(i x) on a clear beat          0           2^-24
a_slow_abs      abs(a - exp(8 sigmoid(g_r) L)), -2^-10 <= L < 0  2^-21.05    2^-20.5
==============  ===============================================  ==========  =======

The sigmoid bound is absolute, so the relative error of a small gate grows as 2^-14 / i.
A gate below 1/2 therefore gives u a relative error above 2^-14 against exact math.
For the same reason, a far from 1 with a small r carries the relative error of r into q.
Results below 2^-125 are left out of the relative figures, since they flush to zero.

Special values
--------------

NaN takes priority, then a clear beat, then the rules below.

===========================================  =========================  =========================================
Input                                        a                          u
===========================================  =========================  =========================================
NaN in x, g_r, g_i or L                      0x7FC00000                 0x7FC00000
clear (no NaN)                               +0                         i x, rounded once
g_r or g_i = +inf, -inf                      r or i is 1 or 0           as below
g_r <= -16 (r = 0)                           1.0                        +-0 (s = 0)
L = +-0, subnormal, or L > 0 (incl. +inf)    1.0                        +-0 (s = 0)
L = -inf (also with r = 0), or q >= 128      +0                         s = 1, u = i x rounded from 17 bits
a below 2^-126                               +0
x = +-0 or subnormal                                                    zero with the sign of x
x = +-inf                                                               +-inf, NaN if i = 0 or (no clear) s = 0
u below 2^-126                                                          zero with the sign of x
===========================================  =========================  =========================================

A positive L lies outside the decay store's contract. We treat it as 0 (no decay), since a
decay above 1 would grow the state without bound. i is 0 exactly for g_i <= -16. The sign
of u is always the sign of x.

State update and output rounding
--------------------------------

``fma32(a, h, u)`` is the IEEE 754 binary32 fused multiply-add with one rounding to nearest
even, with these rules:

* A subnormal input is read as a zero of its sign.
* Any NaN input, inf times 0, or inf - inf gives 0x7FC00000.
* A result whose magnitude after rounding, with an unbounded exponent, is below 2^-126 becomes
  a zero of the result's sign. Overflow gives infinity.
* An exact zero sum of nonzero terms gives +0.
* When a h and u are both zero, the result is -0 only if both are negative.

``update`` is ``fma32(a, clear ? +0 : h_old, u)``. ``bf16(h)`` rounds the FP32 pattern to
nearest even. NaN gives 0x7FC0, a carry out of the largest finite value gives infinity, and a
subnormal FP32 input gives a zero of its sign.

Front-end pipeline
------------------

``rglru_pkg::FRONT_LATENCY`` is 13. Inputs are taken at one clock edge and a and u appear at
the outputs 13 edges later. The datapath has no reset and no valid, so the partition delays its
control alongside.

The decay chain needs only ten of the thirteen cycles. The spare cycles are spent on g_r and L
as raw BF16 words right after the input registers, where the data is narrowest, and g_i and x
wait as raw words until i x is formed.

=====  =============================================================  ==================
Stage  Logic ending in this stage's registers                         Module
=====  =============================================================  ==================
1      input registers, NaN detect                                    ``rglru_lane_front``
2-4    g_r and L delayed                                              ``rglru_lane_front``
5      sigmoid segment select, c1 + c2 dh for r                       ``rglru_sigmoid``
6      c0 read, sum and sign fold, giving rho                         ``rglru_sigmoid``
7      Q = rho (1.m_L), 17 x 8 bits                                   ``rglru_decay``
8      q shifted to U7.22, Q normalized, saturation and s = 1         ``rglru_decay``
9      table reads for 2^(1 - f), sqrt and K, three linear terms      ``rglru_decay``
10     c0 reads and three sums (w, sqrt(q), K), i from its sigmoid    ``rglru_decay``, ``rglru_sigmoid``
11     a packed, s = sqrt(q) K (17 x 17 bits) normalized, i x         ``rglru_decay``, ``rglru_scale``
12     s (i x) (17 x 17 bits), or i x on a clear beat                 ``rglru_scale``
13     u rounded, special values, a with NaN and clear                ``rglru_scale``, ``rglru_lane_front``
=====  =============================================================  ==================

The input gate's sigmoid runs in stages 9 and 10. Every table stage registers the segment
index rather than c0, and reads c0 in the next stage beside the multiplier.

Synthesis alone at the slow corner (LVT, SS, 0.63 V, 100 C) with 35 ps of uncertainty gives:

=============  ========  =========  ==========  ======
Version        Clock     Cells      Registers   Area
=============  ========  =========  ==========  ======
previous       1,250 ps  14,042     1,780       1,697
previous       1,150 ps  14,241     1,780       1,715
current        1,250 ps  9,791      1,106       1,149
current        1,150 ps  9,990      1,106       1,160
=============  ========  =========  ==========  ======

Every run meets its clock, and synthesis trades the spare time for area, so the slack it
reports (1 to 8 ps) is near zero at any period. The 1,150 ps result leaves about 100 ps for
the scan flops. The count is still about twice the 5,000 cells planned for a lane front end.
By module, the decay holds 5,500 cells, the two sigmoids 1,000 each, the scale 1,550 and the
operand delays 1,100. Even at a 2,000 ps clock the lane front end takes 8,961 cells, so the
remainder is structure rather than timing pressure. The next step is to replace sqrt(q) K(q)
and its 17 x 17 multiplier with one table of s by octave of q.

Verification
------------

* ``python3 model/check_bounds.py`` checks the bounds above. ``--bound s_rel=-15`` shows it
  fail.
* ``tb/unit/front/make_vectors.py`` writes vectors from exact rational arithmetic for
  ``fma32`` and ``bf16``, and from the Python algorithm for ``front``. ``tb_model`` checks the
  SystemVerilog model against them.
* ``tb_lane_front`` drives a new beat into ``rglru_lane_front`` every cycle and compares a and u
  with the model. It runs those vectors (directed specials, near-1 decays and clear beats first)
  and then 200,000 random beats.
