Size breakdown
==============

We divided the signed-off layouts' cells by unit to correct the planned size, which was
about 119,000 placed instances (26,000 a partition, 15,000 at the top) against 168,660
built. The run was ``make size-breakdown`` at commit ``7964fa6``, on the synthesized
netlists, final DEFs and final netlists that the last sign-off runs of both levels judged
(the script compares their SHA-256 with the sign-off reports). It took 11 s on one
thread and ended::

   whole unit: 4 x 34,904 + 29,044 = 168,660 placed instances
   doc/spec.rst holds every table as generated
   size breakdown: PASS

The full tables, with each unit's parts, registers, shared cells and area, are in the
specification (Size). Below are the unit totals and the instances that layout adds.

Synthesized cells by unit
-------------------------

=========================  =======  ========================  =======
Partition unit             Cells    Top unit                  Cells
=========================  =======  ========================  =======
input                      648      ``op_sched``              6,638
lane front end             18,974   ``res_merge``             289
state loop                 10,239   ``kv_ring``               11,433
output                     406      ``ahb_regs``              300
control                    1,045    ``mbist_ctrl``            338
decay store and collars    752      ``tap_ctrl``              192
                                    synchronizers             211
total                      32,064   total                     19,401
=========================  =======  ========================  =======

Registers take their unit from their names, and logic cells from the endpoints their
output cone reaches, the majority unit where the cone spans several. Both levels sum
exactly to the netlist (32,064 and 19,401 cells, 4,767 and 5,873 registers) and to the
sign-off size figures. With the macros, the areas also equal those of the synthesis
summaries (7,440.6 and 24,824.5 um2), which we compared by hand.

Placed instances by kind
------------------------

===============================  =========  ========
Kind                             Partition  Top
===============================  =========  ========
synthesized cells                32,064     19,401
removed or merged by layout      -53        -58
hold buffers                     1,886      4,255
repair buffers                   547        3,631
logic rebuilt by timing repair   0          59
tie cells                        20         0
clock tree                       158        537
port buffers                     258        1,194
scan lockups                     24         25
placed instances                 34,904     29,044
sign-off placement figure        34,904     29,044
not counted: taps and end caps   2,144      4,616
not counted: fill and decap      46,207     74,409
===============================  =========  ========

Sign-off's ``placed_cells`` counts the DEF's instances with PLACED status other than fill
and decap. Taps, end caps, macros and partitions are FIXED, so they are outside it, and
the script's count equals it at both levels without any correction.

Cause of the departures
-----------------------

In the partition the lane front end is 9,487 cells a lane against the 5,000 planned, which
is 8,974 cells a partition above plan and more than the whole excess of 8,904. Its decay
(log a, exp, expm1 and the square root) is 10,340 cells. The rest of the partition is
2,910 cells under the estimate's share, and layout adds 2,840 instances.

At the top synthesis is 4,401 cells over the estimate and layout adds 9,643 more. The ring
is 11,433 cells: 4,027 in the pairs' 256-bit write and gather registers, 4,227 in the
collars and macro inputs, and 2,654 in its pin register and skid buffer. The scheduler's
skid buffer (3,343) and its distribution to the partitions (2,171) make up half of
``op_sched``. Of the 4,255 hold buffers, 2,522 sit on the west pin registers, because those
inputs arrive from 0 ps while the band's registers are clocked 340 to 370 ps after the
edge. Repair buffers (3,631) follow the long nets of the ring's macro inputs and the
distribution row.

Seen to fail
------------

The script was run once on each of three bad inputs in ``build/``, made from copies of
the real ones:

* A partition netlist with one inverter added whose output nothing reads, and a copy of
  the report that records that netlist's SHA-256::

     size breakdown: FAIL: rglru_part: 1 cells reach no register, macro or port, such as _spare_

* The same netlist against the real sign-off report::

     size breakdown: FAIL: rglru_part: sign-off's report has no input .../dangling.v

* The real netlist against a report whose ``synth_cells`` was raised by one::

     size breakdown: FAIL: rglru_part: synthesized totals do not sum: 32064 cells against sign-off's synth_cells of 32065

Each exited 1. Before the specification's Size section was written, ``make
size-breakdown`` failed on its document check, and make exited 2::

   size breakdown: FAIL: doc/spec.rst does not hold the tables as generated: rglru_part units, ...

Open and unchecked
------------------

* The only estimate by unit is the lane front end's 5,000 cells. The other departures are
  measured against level totals.
* A cell shared by units is counted once, in the unit that holds most of its endpoints.
  In the partition this puts the loop's rounding logic, which feeds the state word, the
  loop and the result, in stage 4 and state words (1,556 shared cells).
* 69 repair buffers at the top drive no pin in the final netlist. They are counted, as
  sign-off counts them, and are left in the frozen layout.
* Areas are the Liberty areas of the SS views. Area by unit was not computed for the
  placed cells, which repair also resized.
