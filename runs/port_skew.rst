Skew at the partitions' port registers
======================================

Every path between the top and a partition is one wire between a top register and a
partition register. The partition's port budgets (250 ps a side) took the skew between
the two registers as 30 ps. ``make design-figures`` measured more than that on the
layouts of top runs 6 and 7::

   skew slow, capture less launch, out of partitions  -35.9 to ...   (run 6)
   skew slow, capture less launch, out of partitions  -30.2 to -2.5 ps (151 paths)   (run 7)

Cause
-----

The top's tree balances each partition's clock pin by the latency that the partition's
timing view gives, and the partition's port registers came out about 12 ps later than
the top's port registers on average. At SS the top's port registers had a mean
insertion delay of 335 ps and the partitions' 347 to 350 ps, with a spread of about
15 ps on each side. The capture register of a path out of a partition is then up to
30 ps earlier than its launch register, which costs setup. Into the partitions the sign
is the other way, which costs hold at the top. We did not trace how much of the 12 ps
comes from the view's latency and how much from the top's tree.

Decision
--------

We kept the partition's tree and re-derived the budgets from the measured insertion
delay (constraints/README.rst, section Partition budgets). The budgets now allow 45 ps
of skew either way, the worst seen (35.9 ps) plus about 10 ps for the next rebuild of
the top's tree. With it the outside time is 208 ps on the input side and 146 ps on the
output side, both within the 250 ps budget, so the partition's constraints and layout
stay as they are. Rebuilding the partition's tree to pull its port registers early would
have meant a new partition layout and new views for a margin that setup across the
boundary already has (+111.9 ps at SS in flat timing). Hold across the boundary is
closed at the top and checked by flat timing, where the real skew is seen.

``make design-figures`` now reports both directions against the 45 ps allowance at each
corner and fails above it. Seen to fail: with ``FIGURES_PORT_SKEW_LIMIT=25`` on the run 8
layout the row for the slow corner out of the partitions reads ``-27.8 to -2.8 ps ...
25 ps FAIL``, and ``design-figures`` fails on any row that reads FAIL.

Figures
-------

Flat func mode on the signed-off layouts, ``make design-figures``:

=======================================  ====================  ====================
Figure                                   run 7                 run 8
=======================================  ====================  ====================
insertion SS, top registers to parts     335.0 ps              335.7 ps
insertion SS, partition input registers  346.8 ps              346.8 ps
skew SS, into partitions                 +3.6 to +21.9 ps      +2.4 to +21.1 ps
skew SS, out of partitions               -30.2 to -2.5 ps      -27.8 to -2.8 ps
skew FF, into partitions                 +7.4 to +25.2 ps      +8.0 to +23.5 ps
skew FF, out of partitions               -26.9 to -4.8 ps      -25.4 to -5.4 ps
setup across the partitions' pins (SS)   +120.7 ps             +111.9 ps
hold across the partitions' pins (FF)    +35.9 ps              +36.4 ps
=======================================  ====================  ====================
