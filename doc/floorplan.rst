Floorplan and placement
=======================

The partition and the top are floorplanned from their synthesized netlists by the scripts
under ``flow/``. Sizes are not typed in. Each floorplan script measures the netlist, counts
every flop that the scan swap will replace at the area of its scan twin, and derives the
outline from the utilization target. Once the RTL is frozen, the measured outline is written
into ``core_size`` in the level's ``settings.tcl`` and stays fixed.

Utilization is cell area (taps included, fill and decap excluded) plus macro area over core
area. At the top it is taken over the band above the partitions, since the partitions and
their channels hold no top cells.

Stages
------

Every stage starts from the database that the stage before it saved, and writes its own
database and a DEF beside it in ``build/LEVEL/place/``.

=================  ==================================================================
Database           Work
=================  ==================================================================
``1_floorplan``    outline, tracks, macros, pins, taps
``2_pdn``          power grid, supply connection check
``3_scan_swap``    every plain flop becomes its scan twin
``4_gpl``          spare cells, timing-driven global placement, constraint check
``5_scan_stitch``  24 chains ordered by location, lockup latches, ``chains.txt``
``6_placed``       buffer trees and design repair, legalization, ``placed.txt``
=================  ==================================================================

``make place-part``, ``make place-top`` and ``make abstract-part`` run them. A stage runs
again only when the content of one of its inputs changes. ``make check-floorplan`` holds
the placed partition to the targets below, and ``make ir-early`` runs the early drop
analysis of the top's grid.

Spare cells
-----------

Both levels carry spare cells for a later change in metal only. A cluster holds two
``SDFHx1``, one ``DLLx1``, four ``INVx1``, two ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, one each of ``AOI22x1``, ``OAI22x1``, ``AO32x1`` and ``XOR2x1``, and a
``TIELOx1`` and a ``TIEHIx1`` of its own, 2.29 um2 in all. Every input is tied to the
cluster's TIELO net ``spare_N_low`` (the flops' clock, scan enable and scan input too),
every output stays open, and the cells are named ``spare_N_KIND_M``, fixed and don't-touch.
The flow places them at the start of ``4_gpl`` (``flow/common/spares.tcl``), after the
macros, pins, taps and grid, so that the placer works around them.

* Places are chosen greedily, each where a cluster covers the most row area that no
  cluster covers yet, until every row lies within ``spare_reach`` (25 um) of a cluster.
  The rows are sampled every 3 um on every eighth row.
* The clusters that start in ``spare_rich_region`` (the top's band west of 55 um, around
  ``ahb_regs``, ``tap_ctrl``, ``mbist_ctrl`` and the head of ``op_sched``) share
  ``spare_rich_totals`` evenly: at least 16 flops, 70 AO32, two latches and four inverters
  in all, a change of release 1.2's size. Each puts what it holds beyond a plain cluster on
  the free row stretch nearest to it.
* The placement gate, the scan stitch and the chain checks leave out ``spare_*`` by name.

The partition has 13 clusters and the top 26, 8 of them in the west end. The floorplan
check below holds them to these rules, and the hand-off notes give the inventory by region.

Partition
---------

The partition stands upright at about 2:1 with its short north edge facing the top.

* The two state macros (16.72 x 84 um) stand in the south-west and south-east corners,
  flush with the south edge, so that no short row is left beside them. Their pins are on
  their west edge, so the west macro is mirrored and both face the lanes between them.
* The decay macro (8.36 x 42 um) is centred across the partition and centred in height on
  the north part, between the tops of the state macros and the north edge. Both lanes'
  pipelines start there.
* Every macro has a 2 um keep-out on all sides, cut out of the rows before taps go in.
* All signal pins are on M5 on the north edge. The clock is at the middle. The operand and
  result bits of lane l are spread in bit order over that lane's part of the edge, and the
  shared controls, decay writes, BIST bus and test enables over the middle 40%.
  ``scan_in[i]`` and ``scan_out[i]`` stand side by side at (i + 0.5)/24 of the width.
* Signals route on M2 to M6.

The outline follows from the area.

=====================================  ==============================================
Quantity                               Value
=====================================  ==============================================
cell area after scan swap              measured, plus 24 lockup latches
allowance for buffer trees and repair  4% of cell area
tap share                              0.108 um of tap every 25 um of row (0.43%)
core area                              (cells + macros) / (0.56 - tap share)
core width                             sqrt(core area / 2), rounded to 1.08 um
core height                            core area / width, rounded to 1.08 um
die                                    core plus 1.08 um on every side
=====================================  ==============================================

The height must also hold the state macros (84 um) and the decay macro with their
keep-outs, which any outline near 160 um does.

The first estimate was 80 x 158 um. The partition's RTL was not yet complete when these
scripts were written, so the flow was brought up on a stand-in netlist of the same ports
and macros (25,102 cells, 3,163 flops, 3,692 um2 of cells). That gave a core of 81.0 x
162.0 um and a die of 83.16 x 164.16 um. The first synthesis of the partition's RTL
(40,924 cells, 6,139 flops) then gave a core of 91.8 x 185.76 um and a die of 93.96 x
187.92 um (2.0:1), planned at 55.9%. The cell count is above the plan's 26,000 and inside
the 52,000 limit.

Top
---

The top is a rectangle of about 1.3:1. The four partitions stand in one row along the south
edge, ``u_part0`` to ``u_part3`` from west to east, centred across the core. Their origins
are on a 0.432 um grid (common to the sites and the M5 tracks), and the pitch is rounded
down, so the channels stay under 10 um. Rows are removed across the partitions' strip, so
the channels carry only wires.

The band above the partitions holds the top logic and the window ring.

* The ring macros (33.25 x 84 um) stand against the north edge as four facing pairs, pair 0
  in the west and pair 3 at the east edge. The west macro of each pair (``g_macro[0]``) is
  mirrored, so both face the channel between them, where the pair's write, read and BIST
  registers sit. The gather pipeline runs east through the pairs to the stream pins.
* The channel width comes from the area of the pair's cells at 60%, plus the keep-outs,
  and is at least 10 um. Pairs stand 4 um apart, back to back.
* 40 um west of the ring are left for ``ahb_regs``, ``tap_ctrl``, ``mbist_ctrl`` and
  ``op_sched`` under the AHB and TAP pins.
* ``op_*`` and ``kv_*`` enter on M4 on the west edge and ``res_*`` and ``win_*`` leave on
  the east edge, each spread across the band's height. AHB, TAP, scan, clock and reset pins
  are on M5 on the north edge, with the AHB and fabric pins over the west logic and
  ``clk`` at the middle.
* Signals route on M2 to M7.

The die width is the larger of the partition row and the ring with the west logic. The band
height then holds the ring macros and the top's cells at 56%.

===============================  =================================================
Quantity                         Value
===============================  =================================================
partition row                    4 partition widths + 3 channels of at most 10 um
ring row                         4 x (2 x 33.25 um + channel) + 3 x 4 um
core width                       max(partition row, ring row + 40 um)
band area                        (cells + 22,344 um2) / (0.56 - tap share)
band height                      band area / core width, at least 84 um + keep-outs
core height                      partition height + 1.08 um + band height
===============================  =================================================

With the stand-in partition and the top's RTL as synthesized at the time (19,738 cells,
5,891 flops swapped), the core came to 374.76 x 289.44 um with a band of 124.2 um, and the
die to 376.92 x 291.6 um (1.29:1), against the first estimate of 372 x 286 um.

Outline of release 1.0
----------------------

The outlines were fixed at RTL freeze from the measured placed areas (cells and taps after
scan and placement repair, before the clock tree), so that 56% utilization holds at
placement. Routing adds the tree and the hold and slew repair: 1.4 points in the
partition (56.8% routed) and 0.4 points in the top's band (56.8% routed, top run 8,
``make design-figures``).

=========================  ===========================  ===========================
Figure                     rglru_part                   rglru_top (band)
=========================  ===========================  ===========================
cells and taps, placed     4,854.5 um2 (35,007 inst.)   3,829.1 um2 (28,549 inst.)
macros                     3,160.1 um2                  22,344.0 um2
area at 56%                14,312 um2                   46,738 um2
core                       85.32 x 169.56 um            380.16 x 294.84 um
                           (14,467 um2, 55.4%)          (band 380.16 x 122.04 um,
                                                        46,395 um2, 56.4%)
die                        87.48 x 171.72 um            382.32 x 297.0 um
                           (15,022 um2, 1.96:1)         (113,550 um2, 1.29:1)
=========================  ===========================  ===========================

Outline of release 1.1
----------------------

The area changes of release 1.1 (runs/area_recovery.rst) took both outlines down, and the
flow derived them again by the rules above from the new netlists.

=========================  ===========================  ===========================
Figure                     rglru_part                   rglru_top
=========================  ===========================  ===========================
cell area after scan swap  4,588.1 um2 (4,475 flops)    3,189.5 um2 (5,785 flops)
with 4% growth, latches
macros                     3,160.1 um2                  22,344.0 um2
core                       83.16 x 167.40 um            374.76 x 293.76 um
                                                        (band 374.76 x 123.12 um)
die                        85.32 x 169.56 um            376.92 x 295.92 um
                           (14,466.9 um2, 1.99:1)       (111,538.2 um2, 1.27:1)
routed utilization         56.1% of the core            56.4% of the band
release 1.0 die            87.48 x 171.72 um            382.32 x 297.0 um
                           (15,022.1 um2)               (113,549.4 um2)
=========================  ===========================  ===========================

The figures are the floorplan stage's outline records and ``make design-figures`` on the
layouts of release 1.1 (runs/release_1_1.rst).

The ring row now sets the top's width. The ring with its channels takes 333.94 um and the
west logic 40 um, 373.94 um in all, while the four smaller partitions and their channels
take 371.28 um. The core is 374.76 um wide, and the partition row leaves 3.5 um without
rows beside it. Below that width the top's die shrinks only with its band, which the top's
own cells set. Narrowing the west logic's 40 um would also move the AHB and TAP pins, and
was not tried. The band and the partitions keep their places, orientations and keep-outs.

Placed layouts
--------------

The pictures show each level's cells and macros from its final DEF, with wires and fill
left out (``make doc/floorplan_part.png doc/floorplan_top.png``). In the partition the two
state macros stand in the south corners and the decay macro north of the middle, with
the lanes' logic around them. In the top the ring's four pairs stand along the north
edge, the top's logic fills the band under them and the channels between the pairs,
and the partitions stand as their abstracts in the row below.

.. image:: floorplan_part.png
   :alt: rglru_part, cells and macros

.. image:: floorplan_top.png
   :alt: rglru_top, cells, ring macros and partition abstracts

Power grid
----------

The partition has M1 and M2 followpins, M5 straps (0.12 um on a 2.7 um pitch) and M6 straps
(0.288 um on a 5.4 um pitch) over the whole core, macros included. Its supply pins are the
M6 straps. The macros' M4 supply rails are reached by vias from the M5 straps that cross
them.

The top repeats the rails, the M5 straps on the same 2.7 um pitch and the M6 straps over the
band, and adds:

* M7 straps of 0.544 um on a 10.8 um pitch across the whole die, landing on the
  partitions' M6 pins (M6 to M7 cuts at a 0.078 um pitch).
* An M8 and M9 mesh of 1.6 um straps that alternate VDD and VSS every 5 um over the whole
  die, so each rail has one strap every 10 um on both layers (M8 to M9 cuts at a
  0.114 um pitch). M8 and M9 carry no signals, so the mesh costs no routing. One pair is
  centred on every bump row and column. Bumps alternate VDD and VSS on a 50 um grid, one
  at the centre of each 50 um square that tiles the die, so a rail's nearest bumps are
  about 71 um apart.
* Feed points every 2 um along the bump's own M9 strap under its 16 um landing pad,
  written to ``build/rglru_top/floorplan/bumps_VDD.loc`` and ``bumps_VSS.loc`` and turned
  into sign-off's ``power.sources`` by ``scripts/bump_sources.py``.

M9 is thin (0.4 ohm a square at sign-off). With only one pair through each bump row and
column, the mesh itself spread each bump's current, and sign-off read 2.70% on VDD and
3.10% on VSS, worst at the north edge between bump rows. Five pairs a bump pitch cut the
mesh's sheet resistance by five, and sign-off then read 1.35% and 1.59% on the same
layout otherwise (runs/top_signoff.rst).

A rail reaches M5 only where a strap crosses it, through a single cut at each of V2 to V4
(about 46 ohm at sign-off's resistances), so the M5 pitch sets how far a cell's current runs
along its 18 nm rail. A ring channel row is 9.9 um long and meets at least three straps of
each net. The 900 MHz grade's top keeps a 5.4 um pitch, with which it was signed off, so
each of its channel rows meets one or two straps of each net, and its worst drop is at the
east end of a row in pair 0's channel (release 1.6 run record, section Recording runs).

The early drop analysis (``make ir-early``) prices the ring at 6 mW a macro, each
partition at 9.5 mW of macros plus its cells, and the top's cells at an activity of 0.2,
all at 1.25 times, and feeds each rail at its bumps' pads. It is an estimate and was run
before the grid change (runs/ir_early.rst).

Scan
----

After the floorplan every flop but those of ``u_tap_ctrl`` is swapped for its scan twin of
the same drive (``DFFHQNx1`` to ``SDFHx1`` and so on). The twins have QN only, as the flops
they replace, so every flop in a chain inverts. ``SE`` goes to ``scan_en``, and ``SI``
holds the flop's own D until stitching.

After the first global placement the flops are ordered by location. The level's flops are
sorted west to east into equal columns, walked south and north in turn, and the walk is
cut into 24 segments whose lengths differ by one flop at most.

* In the partition two columns make a segment, so chain i runs south and back north under
  its own pins.
* At the top the flops are ordered clock by clock, so only a segment that spans two clocks
  takes an inner latch. Chain i runs from ``scan_in[i]`` through top segment i, segment i
  of ``u_part0`` to ``u_part3``, and ends on the ``clk`` flop nearest ``scan_out[i]``,
  which drives that pin.
* A ``DLLx1_ASAP7_75t_L`` latch on the clock of the flop before it ends every segment at
  both levels and stands at every change of clock inside a top segment.
* A segment never ends on a synchronizer's first stage. Such a flop trades places with the
  nearest flop before it.
* ``scan_en`` and ``test_mode`` stay unregistered. Their buffer trees come from the design
  repair in the last stage.

``chains.txt`` lists each chain in shift order from ``scan_in``, one element a line: chain,
position, kind (``flop``, ``latch`` or ``block``), instance and clock. A ``block`` line
stands for that partition's own segment of the same chain, which the partition's file lists.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF, the level's settings and
``chains.txt``, and fails on any of these:

* settings other than 24 chains, a 56% target and signals up to M6 (partition) or M7 (top)
* an outline outside 1.8 to 2.2 (partition, height over width) or 1.2 to 1.4 (top, width
  over height)
* utilization more than 2 points from 56%
* a macro or partition outside the core, not fixed, or in the wrong orientation
* a cell within a macro's keep-out or in the top's partition strip
* partitions out of order, off the south edge, or more than 10 um apart
* a signal pin off its edge or above the top routing layer, or a signal wire above it
* chains other than 24, lengths more than 2% apart, a segment without its end latch, a
  change of clock without a latch, or a link that the netlist does not hold (buffers from
  repair are looked through)
* a ``spare_*`` cell that is not FIXED, a cluster whose cells differ from ``spare_cluster``
  (or, for a cluster that starts in ``spare_rich_region``, from its even share of
  ``spare_rich_totals``), a spare
  input pin off its cluster's ``spare_N_low`` net or a net that its TIELO does not drive
  alone, a spare flop's CLK, SE or SI or a spare latch's CLK among those, a spare output
  that drives a net, or a spare cell in ``chains.txt``
* a register (every flop, latch and clock gate but the spares) whose centre lies more than
  ``spare_reach`` (25 um) from every cluster's bounding box
* spare cells over 2% of the standard-cell area, taps and fill left out
* at the top, clusters west of 55 um that together carry fewer than 16 flops, 70 AO32
  cells, 2 lockup latches or 2 inverters

It was seen to fail on a copy of the partition's ``chains.txt`` with chain 5's latch left
out, and on the first top floorplan, whose partition channels came to 10.008 um before the
pitch was rounded down.

A DEF does not record don't-touch, so the check cannot see it on the spares.
``flow/common/spares.tcl`` sets it on every spare cell and tie net.

Spare cells in the check
~~~~~~~~~~~~~~~~~~~~~~~~

On the placed layouts of release 1.3 every spare item passes at both levels.

=====================  ======================================  ======================================
Item                   ``rglru_part``                          ``rglru_top``
=====================  ======================================  ======================================
clusters               13 (247 cells)                          26, 8 of them rich (558 cells)
input pins tied        507, 91 of them flop CLK, SE, SI and    1,334, 182 of them flop CLK, SE, SI
                       latch CLK                               and latch CLK
farthest register      24.6 um (a stage of lane 0's decay      23.4 um (``gather_out[0]`` of ring
                       delay line)                             pair 3)
share of cell area     0.66% (29.8 of 4,487.2 um2)             1.97% (67.0 of 3,400.2 um2)
west end               none                                    16 flops, 72 AO32, 8 latches,
                                                               32 inverters
=====================  ======================================  ======================================

The top's own logic is small (3,400 um2 of cells), and its band and ring channels are long
and narrow, so 25 um of reach takes 26 clusters against about 20 in the plan. A plain
cluster is 2.29 um2. The eight clusters that start in the west end share the release 1.2
size of change between them (two flops and nine AO32 each), and each holds what it carries
beyond a plain cluster on the row stretch beside it. An earlier rule, three flops and twelve
AO32 in every west-end cluster, gave 24 flops and 96 AO32 there and 2.14% of the cell area,
which failed the 2% item. The partition needs 13 clusters against about 25 in the plan,
because its cell area is one block between the macros.

``tests/faults/spares.py`` writes a damaged copy of a placed DEF or chain file, and the check
runs on it with ``DEF=`` or ``CHAINS=`` set. Each spare item failed on its own fault:

=========================================================  ==================================
Fault                                                      Failing items
=========================================================  ==================================
``drop PART.def OUT.def 6`` (partition)                    ``spares:coverage``, farthest
                                                           42.8 um
``unfix PART.def OUT.def spare_0_sdfh_0``                  ``spares:fixed``
``remove PART.def OUT.def spare_0_ao32_0``                 ``spares:content``
``cut PART.def OUT.def spare_0_sdfh_0 CLK``                ``spares:ties``,
                                                           ``spares:clock_scan_ties``
``hook PART.def OUT.def spare_0_inv_0 Y _01000_``          ``spares:outputs``
``clone PART.def OUT.def 0 30``                            ``spares:area``, 2.16%
``chain chains.txt OUT.txt 0 spare_0_sdfh_0``              ``spares:chains``, ``scan:links``
``drop TOP.def OUT.def 0 6`` (top)                         ``spares:west_end`` (12 flops,
                                                           54 AO32), ``spares:content``,
                                                           ``spares:coverage``
=========================================================  ==================================

A run of the check on such a copy reads, for the partition::

    python3 tests/faults/spares.py drop build/rglru_part/place/6_placed.def /tmp/drop.def 6
    env FLOW_DIR=$PWD/flow THREADS=4 LEVEL=rglru_part PLACE_DIR=build/rglru_part/place \
      DEF=/tmp/drop.def openroad -no_splash -exit scripts/check_floorplan.tcl

Dropping any one of the partition's clusters 0 to 9 fails the reach, and dropping 10, 11
or 12 does not, since the placement covers rows and the registers near those three also
lie within reach of their neighbours.

Spare cells in use
~~~~~~~~~~~~~~~~~~

A change in metal only wires some spares into the logic, and its stage lists them in
``build/rglru_top_eco/final/rglru_top_spares_used.txt``. Each line starts with one
instance name as in the DEF, and the rest of the line, lines that start with ``#`` and
blank lines are ignored. ``SPARES_USED=FILE`` on the make command line hands the list to
the top's floorplan check, chain trace, spare inventory, size breakdown and design figures.
Empty or unset means that no spare is in use, as for release 1.3's top, and the partition's
runs always get an empty list. Each of them stops on a listed name that is no ``spare_*``
cell, and each fails when a spare that the list leaves out is wired in.

In the floorplan check a listed cell is a design cell. The ties, open outputs, chain file,
fixed and area items hold only the free spares, and the reach counts a listed register
among the registers and measures to boxes of free cells. The content and west-end items
still count every placed cell, since a change in metal only can neither add nor move one,
and the west end gives how many of each kind are in use. ``spares:in_use`` appears only
with a list and fails on a name that is no spare cell or on a listed spare that still
reads only its tie net and drives nothing. The design figures count the listed cells with
the design, not the spares. The size breakdown counts them as ``spare cells in use`` in the
placed table and keeps them in the final netlist's cones. A listed register takes the unit
of most registers in its input cone, or else of the endpoints it drives. On the nine cells
that release 1.4's metal-only stage listed, this gave ``op_sched``, ``ahb_regs`` and
``tap_ctrl`` as the notes in the list do.

We tried the checks on a copy of release 1.3's final top with a spare flop and a spare AO32
wired in by hand. ``spare_6_sdfh_0`` takes the clock (``clknet_leaf_63_clk``) and scan
enable of ``u_op_sched.ready_pin$_DFF_P_`` and follows it on chain 0, and
``spare_6_ao32_0`` reads the net on that flop's D and drives the spare's D::

    python3 tests/faults/spares.py wire build/rglru_top/final/rglru_top.def W/rglru_top.def \
      spare_6_sdfh_0 spare_6_ao32_0 'u_op_sched.ready_pin$_DFF_P_'
    python3 tests/faults/spares.py chain build/rglru_top/place/chains.txt W/chains.txt 0 spare_6_sdfh_0

``tests/faults/def_to_db.tcl``, run by the place-and-route tool as the flow runs its
scripts, saves such a DEF as a database and a netlist, and ``tests/faults/spares.py judged``
writes a copy of the top's sign-off report that counts the copy among the files it judged,
for the size breakdown. With an empty list every check failed, and with both cells listed
every spare item passed:

===============  ================================  ============================
Check            Empty list                        Both cells listed
===============  ================================  ============================
floorplan check  ``spares:ties`` (5 pins),         every spare item, 556 free
                 ``spares:clock_scan_ties`` (3),   cells, 1.84% of cell area,
                 ``spares:outputs`` (2),           ``sdfh 16 of 16 (1 in use)``
                 ``spares:chains`` (1)
chain trace      1 spare cells are on a chain,     986 flops on chain 0,
                 first spare_6_sdfh_0              23,701 in all
spare inventory  2 spare cells are wired in but    15 flops and 71 AO32 free
                 not listed as in use              in the west end
size breakdown   7 pins of spare cells not listed  PASS, both cells in
                 as in use are wired in            ``op_sched``
design figures   no result: spare_6_ao32_0/A1 is   556 spare cells (66.5 um2,
                 wired to _16024_, but the spare   1.84 %), 2 in use
                 is not in use
===============  ================================  ============================

A list that also named ``spare_99_sdfh_0`` stopped all five, and one that also named the
unwired ``spare_6_sdfh_1`` failed ``spares:in_use``. Before the change below, the floorplan check also failed
``utilization`` (92.1%, since a final DEF holds fill) and ``scan:links`` (22 links, since
the placement's chain file is read against the final netlist) on this copy, as it does on
an unchanged copy of the final DEF. It reads a routed DEF only since its signal-wire item
decodes each wire, because this build of OpenROAD has no ``odb::dbWire_getShapes``. With an
empty list ``make check-floorplan`` and ``make check-floorplan-top`` wrote the same logs as
before on release 1.3's placed layouts.

Final top of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-floorplan-eco`` runs the check on release 1.4's final top
(``build/rglru_top_eco/final/rglru_top.def``) with the change's list of spares in use, and
``SPARES_USED=`` on the command line replaces the list. Utilization leaves out every cell
whose master is of type ``CORE_SPACER`` or named ``DECAP*``, because the last routing stage
fills the rows with both. The chains are read from the hand-off's chain file, which is
traced from the same final database, since the change put ``spare_23_sdfh_1`` on chain 5
and the placement's ``chains.txt`` no longer matches the netlist. Each run of a partition's cells in that
file counts as the partition's segment, and must end on a latch. Links are checked in the
final netlist, where routing repair left pairs of inverters on some of them. Buffers and
inverters are looked through, and a link with an odd number of inverters is broken. Every
other item reads the final DEF as it reads a placed one. Before this, the check counted the
fill (92.1%) and read the placement's chain file on a final DEF (23 broken links on release
1.4's).

=================================  ============================  ================================
Figure                             release 1.3 placed            release 1.4 final
                                   (``check-floorplan-top``)     (``check-floorplan-eco``)
=================================  ============================  ================================
cells, no taps or fill             3,400.2 um2                   3,609.1 um2
fill and decap left out            none                          70,291
utilization of the band            56.1% of 46,140 um2           56.5% of 46,140 um2
flops per chain, broken links      985 to 990, 0                 985 to 990, 0
items                              77 passed                     78 passed
=================================  ============================  ================================

The change adds no cell. We compared the instance lists of release 1.3's placed DEF and of
both final DEFs. Release 1.3's final DEF holds the same instances on the same masters as
release 1.4's, and release 1.3's routing stages account for the 0.45 points. They added
309 clock buffers, 1,277 hold buffers and 341 rebuffering cells and took out 227 slew
buffers, 1,713 cells (18,874 to 20,587) and 208.9 um2 in all.

The check failed on these inputs:

================================================  ===============================
Input                                             Failing items
================================================  ===============================
``SPARES_USED=`` on the final top                 ``spares:ties`` (32 pins),
                                                  ``spares:clock_scan_ties`` (the
                                                  spare flop's CLK, SE and SI),
                                                  ``spares:outputs`` (9),
                                                  ``spares:chains`` (1)
two flops of chain 3 swapped in the hand-off's    ``scan:links`` (3)
chain file (``chain_file.py swap FILE 3 100``)
SI of ``u_kv_ring.ready_pin$_DFF_P_`` moved onto  ``scan:links`` (1)
``net17508``, one inverter after ``u_part3``
(``spares.py cut``, then ``hook``)
a missing chain file, or a line in it that is no  the check stops with an error
chain element
================================================  ===============================

Results
-------

Placed with the functional constraints at the slow corner and no clock tree:

=============================  ==================  ==================
Figure                         ``rglru_part``      ``rglru_top``
=============================  ==================  ==================
die                            93.96 x 187.92 um   376.92 x 291.6 um
placed cells (no taps)         41,720              22,811
taps                           2,514               4,708
utilization                    55.1%               56.1% of the band
worst setup slack              79 ps               130 ps
total negative slack           0                   0
=============================  ==================  ==================

The partition column is its first synthesized RTL. The top column was placed over the
stand-in partition's abstract, so its outline will grow with the real one. Slack rests on
placement estimates of the wires and ideal clocks.
