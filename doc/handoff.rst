Hand-off views
==============

``rglru_top`` goes to chip integration as a hard block with its four ``rglru_part``
partitions built in, and the partition's own views go with it. ``make handoff`` writes the
files below from the final layouts of both levels into ``build/handoff/rglru_top/`` and
``build/handoff/rglru_part/``. In release 1.6 the top's files come from the top's new
layout (``build/rglru_top``), and the partition's from release 1.3's partition, which
release 1.6 leaves alone. LEVEL stands for the level's name. None of these files is
committed. The tester's BIST procedure of release 1.6 is ``repair/bist_procedure.txt``
(doc/test.rst).

==========================  ==========================================  ==============================================
File                        What it is                                  How it was made
==========================  ==========================================  ==============================================
``LEVEL.gds``               layout with the kit's cell layouts merged,  copy of the final GDS, which the layout flow
                            as sign-off reads it                        merges (the top's holds the partition's GDS)
``LEVEL.lef``               abstract: signal pins with layers, supply   top: written from the final database;
                            pins, obstructions per layer                partition: copy of its abstract
``LEVEL_CORNER.lib``        timing model of the ports at one corner     top: written from the final database and SPEF,
                            (slow, typical, fast), functional mode,     one session for each corner; partition: copy
                            with leakage and the power on ``clk``       of its abstract, also one session a corner;
                                                                        power added after sign-off (Power in the
                                                                        timing views)
``LEVEL.v``                 netlist without taps, fill and decaps,      written from the final database
                            for simulation
``LEVEL_lvs.v``             netlist with every physical cell and the    written from the final database
                            supply pins, for LVS
``LEVEL.spef``              parasitics, for every corner                copy of the layout flow's extraction
``LEVEL_MODE.sdc``          constraints of one mode (func, bist,        the mode's SDC read on the hand-off netlist
                            shift, capture) in one file that sources    and SPEF at SS and at FF, with the port
                            nothing                                     delays resolved to numbers
``LEVEL_chains.txt``        scan chains in shift order                  traced through SI, QN, D and Q in the final
                                                                        database
``LEVEL_pins.txt``          pin table: direction, layer, side and       read from the LEF
                            position
``LEVEL_spares.txt``        spare cells by type and region, the         read from the final DEF by
                            largest change of each region, and every    ``flow/handoff/spares.py``
                            cluster's place
``manifest.txt``            every file above with its size, SHA-256,    ``flow/handoff/manifest.py``
                            what it is and how it was made
``sdc_check.txt``           the flattened SDC against the original      ``make handoff-check``, also part of
                                                                        ``make handoff``
``views_check.txt``         LEF, Liberty and LVS netlist read back,     ``make handoff-check``, also part of
                            pins of the LEF and the models compared     ``make handoff``
==========================  ==========================================  ==============================================

Unless a section says otherwise, the figures in these notes come from the hand-off that
``make signoff`` wrote in run ``rel-1.3-record`` (commit ``7f27e64``), on the signed-off
layouts of release 1.3. Release 1.4's run ``rel-1.4-record`` wrote the partition's files
byte for byte as those, and the top's LEF and pin table are release 1.3's too.

Building the views
------------------

The hand-off reads only the final files: ``build/LEVEL/route/10_final.odb``, the final DEF,
netlist, SPEF and GDS of each level, and the partition's abstract. It never starts a layout
stage. A missing final file stops the build with the name of the file and the target that
makes it. Three further checks stop it when the views would not belong together:

* each level's GDS must have been merged from the current final DEF and merge inputs (the
  checksums recorded in ``gds.sum``)
* the partition's abstract must have been written from the partition's current final
  database (the checksum recorded in ``abstract.sum``)
* the top's final layout must have been made with the current abstract (the checksums
  recorded in the top's ``10_final.sum``)

The missing-file stop was seen on an empty build folder, and the first two checks on a copy
of the partition's folder whose ``gds.sum`` or ``abstract.sum`` recorded another checksum.
The third was not seen to fail.

As in the layout flow, a checksum file of the final files' content stands before the views
(``build/handoff/work/LEVEL/final.sum``), so a new final layout writes the views again and a
rerun with unchanged content does nothing. Logs and intermediate files stay in
``build/handoff/work/``.

``make -j 4 handoff`` from an empty ``build/handoff/`` took 5 min 27 s, and 6 min 50 s while
other runs held the machine's load at about 13. Most of it is the 32 timing sessions of the
SDC flattening and its check, which run four at a time with ``-j 4``. A rerun on unchanged
final files takes under a second.

Layout views
------------

The GDS files are the final GDS of each level, copied unchanged. The kit gives no layout
for the fakeram macros, so they stand as empty cells in both, as they do in sign-off.

The top's LEF is written from its final database with every layer the block uses as a full
obstruction over the whole outline. M8 and M9 carry the top's own power mesh over the whole
die, 1.6 um straps with VDD and VSS alternating every 5 um, and the bumps land on the M9
straps. A chip router could use at most the 3.4 um gaps between straps, so we obstruct both
layers fully rather than describe the mesh. No routing layer above the block is left free,
because ASAP7 has none above M9. The M9 straps are the supply pins (38 shapes each of VDD and
VSS), and the bump sites on them are tabulated in the Chip integration notes.

The partition's LEF is the abstract that the top was laid out with. It obstructs M1 to M6,
has its supply pins on M6 and leaves M7 to M9 to the top.

==============  =====================  ======================  ==============
Level           Signal pins            Supply pins             Obstructed
==============  =====================  ======================  ==============
``rglru_top``   659 west (M4),         VDD, VSS on M9          M1 to M9
                398 east (M4),
                145 north (M5)
``rglru_part``  262 north (M5)         VDD, VSS on M6          M1 to M6
==============  =====================  ======================  ==============

Timing views
------------

Each corner's Liberty of the top is written in a session of its own that reads only that
corner's libraries, the final database and SPEF, and the func SDC without
``set_driving_cell`` (``SDC_FOR_VIEWS`` set), with propagated clocks. The partition's
abstract was written the same way by the layout flow, with the parasitics extracted in the
session. A model therefore holds, for functional mode with ``test_mode`` and ``scan_en`` at 0:

* setup and hold of every input against its clock pin, with the block's own clock tree
  latency built in
* clock-to-output delay of every output, against the output load
* pin capacitance and the transition and capacitance limits of the pins

``scan_en`` and ``test_mode`` have no arcs, because func holds them constant. ``scan_in``
keeps the setup and hold of the first flop's SI at the functional clock, as func times it,
so the shift and capture timing of the chip needs the test-mode SDC and the netlist. The
timer warns that the model leaves out path exceptions with ``-to`` or ``-through``, here the
clock-crossing bounds, and may be too tight where they apply.

The fakeram macros have a typical view only, which every corner reads with a 10% derate. In
the session at SS of each level no path runs from an input to a macro or from a macro to an
output (``build/handoff/work/LEVEL/LEVEL_slow.sram_ports``), so no port figure of either
model rests on the typical-only views. They enter only into the internal timing, which the
models do not carry. The partitions' views inside the top's models come from the partition's
own corner views.

Power in the timing views
-------------------------

Each Liberty view of both levels carries the level's power at its corner, so that a chip
timer prices the block as sign-off did. Only power is added to the timing models, and the
timing arcs stay byte for byte as written. A diff of each partition view against its
abstract shows added lines only.

==========================  ==================  =========================================================
Attribute                   Where               What it holds
==========================  ==================  =========================================================
``cell_leakage_power``      the cell            leakage at the corner, macros included, in pW
``internal_power``          pin ``clk``         one scalar energy for rise and fall, in fJ: the workload's
                                                dynamic power at 800 MHz, macros included and leakage left
                                                out, divided by 1.6e9 transitions a second
==========================  ==================  =========================================================

The timer prices an input pin's internal power as the mean of its rise and fall energies
times the pin's transition rate, and on ``clk`` that rate is twice the clock frequency. A
table holding the energy of a whole cycle would therefore double the power. With such a
view the top would read about 298 mW in place of 188.5 mW, and its VSS drop would rise from
1.735% to about 2.7%, over the 2.0% limit. The power of ``hclk`` and ``tck`` logic is folded
into the table on ``clk``.

Sign-off prices the workload at TT only. We run the level's own power at each corner in
OpenSTA (``flow/handoff/corner_power.tcl``), on the final netlist and SPEF with the func SDC,
the corner's cell libraries and the activity that sign-off's power run left in
``build/signoff/LEVEL/activity/activity.tcl``. The top's runs read the partition's power
views, so the top's leakage at each corner holds the partitions' at that corner. Each value
then comes from these runs:

========  ===================================================  ========================================
Corner    Dynamic power                                        Leakage
========  ===================================================  ========================================
typical   sign-off's ``power_mw`` less ``leakage_power_mw``    sign-off's ``leakage_power_mw``
slow      typical, plus our SS run less our TT run             our SS run
fast      typical, plus our FF run less our TT run             our FF run
========  ===================================================  ========================================

The step from our TT run keeps sign-off's macro estimates (the ``power.macro_mw`` figures),
which our runs do not add, and the macros have a typical view only, so only the cells move
between corners. A comment above each value in the view names its run, and a summary lists
them all (``build/rglru_part/views/power.txt`` and ``build/handoff/work/rglru_top/power/power.txt``,
beside each run's ``power_CORNER.txt``). The views are refused when the sign-off report was
not made on the current final DEF (the checksum among its inputs), when its power check did
not pass at TT, or when our TT run's leakage lies more than 1% from sign-off's. A run with
less than 95% of its pins annotated fails. The timer takes no activity from the file on
nets driven by macro or partition outputs, whose arcs are clocked, so these pins are
counted apart (1,234 in the partition and 8,719 in the top).

With the release 1.3 layouts and sign-off reports (run ``rel-1.3-record``) the views hold:

==============  ========  ============  ============  ============
Level           Corner    Dynamic (mW)  Energy (pJ)   Leakage (mW)
==============  ========  ============  ============  ============
``rglru_part``  slow      24.95         15.59         0.933
``rglru_part``  typical   26.76         16.73         0.458
``rglru_part``  fast      30.21         18.88         0.429
``rglru_top``   slow      175.51        109.69        5.074
``rglru_top``   typical   185.09        115.68        2.896
``rglru_top``   fast      202.62        126.64        2.768
==============  ========  ============  ============  ============

Release 1.4's top views are written from the change's layout and sign-off (run
``rel-1.4-record``). They hold 175.51, 185.10 and 202.62 mW of dynamic power (109.69,
115.69 and 126.64 pJ) and the same leakage as above at SS, TT and FF, and the round trip
gave 0.00% for each partition instance and for the top. The partition's views are release
1.3's.

Our TT run gave the partition 0.4580 mW of leakage, as sign-off did (0.4580 mW). FF runs at
0 C and SS at 100 C in the kit's libraries, so FF leaks less than TT, and SS about twice as
much with the macros (seven times for the cells alone).

Where the views stand
~~~~~~~~~~~~~~~~~~~~~

The top's layout stages hash the partition's abstract in ``build/rglru_part/abstract/``, so
we leave it as written and put the partition's power views in ``build/rglru_part/views/``.
The top's sign-off reads them (``[[macro]]`` ``rglru_part`` in ``signoff/rglru_top.toml``),
and the hand-off copies them. The top's timing models stay in ``build/handoff/work/rglru_top/``
until its power is added, and the views with power go to ``build/handoff/rglru_top/``.
``make signoff`` therefore runs ``make handoff-layout`` (every hand-off file but the Liberty
views) first, then the partition's sign-off, ``make part-power-views``, the top's sign-off,
``make top-power-views``, the rest of ``make handoff`` and ``make power-round-trip``.
``make handoff`` alone now needs both sign-off reports.

With the partition's power views, the top's sign-off takes each partition from its Liberty
and no longer adds the partition's own run. Two runs of ``signoff run --only power,ir`` on
the release 1.3 top, with the partition's abstract and with its power views, gave (runs
``nopower-1.3`` and ``rel-1.3-record``):

====================  ==============  ==============
Figure                Without power   With power
====================  ==============  ==============
``power_mw``          187.9893        187.9899
``macro_power_mw``    175.2436        175.2443
``leakage_power_mw``  1.0640          2.8959
VDD drop              1.651%          1.651%
VSS drop              1.724%          1.724%
summed drop           2.251%, 2.365%  2.251%, 2.365%
====================  ==============  ==============

The summed drop is that of ``make ir-sum`` for VDD and VSS, from ``scripts/ir_sum.py`` on
each run's report with the same BIST power. Leakage rises because the partitions' leakage
now counts as leakage. On release 1.2's layouts the same pair gave 188.5119 and 188.5126 mW
with equal drops. The views read back in ``make handoff-check`` with no warning and the
same 262 and 1,202 pins.

Round trip
~~~~~~~~~~

``make power-round-trip`` prices the typical views again in OpenSTA and compares them with
sign-off. Each partition instance stands in the routed top with the top's func SDC, and the
top in a one-instance wrapper with ``clk`` alone at 800 MHz. Each must lie within 1% of its
level's ``power_mw`` in ``build/signoff/LEVEL/report.json``. A run that gives no result
fails. In ``rel-1.3-record`` all five instances were within 0.01%:

===============================  ==========  ==========  =============
Instance                         View        Power (mW)  Sign-off (mW)
===============================  ==========  ==========  =============
``u_part0`` to ``u_part3``       partition   27.2227     27.2227
``u_top``                        top         187.9899    187.9899
===============================  ==========  ==========  =============

``make power-round-trip POWER_CHECK_SCALE=2`` writes scratch copies of both views with the
energies doubled into ``build/power_check/scaled/`` and checks those. On the release 1.3
views it failed as it must::

    u_part0    rglru_part     800.00     53.5294    0.4580     53.9874    27.2227   +98.32
    POWER ROUND TRIP FAIL: an instance lies more than 1% from its level's sign-off power
    u_top      rglru_top      800.00    370.1882    2.8959    373.0840   187.9899   +98.46
    POWER ROUND TRIP FAIL: an instance lies more than 1% from its level's sign-off power

Netlists and parasitics
-----------------------

The simulation netlist leaves out every ``TAPCELL``, ``FILLER`` and ``DECAP`` instance. The
LVS netlist keeps them and adds the VDD and VSS ports and pins. The top's netlists instantiate
``rglru_part`` and the ring macros as cells, so the partition's netlist and the macro models
(``model/macros``) complete them for simulation.

The kit has one RC rule set, so the SPEF of each level is the layout flow's single
extraction of the final layout, and it serves SS, TT and FF alike. Sign-off extracts again
with the same rules. Any variation of the wires across corners is not modelled.

``make handoff-check`` reads each level's LEF, its three Liberty files and its LVS netlist
back in OpenROAD. Every signal pin of the LEF must be a pin of each corner's model and the
other way round, and the LVS netlist must link. Any warning fails it, except the one for each
cell without Liberty, which the session does not read. Both levels passed with the same 1,202
(top) and 262 (partition) pins in LEF and models and with as many instances in the LVS
netlists as the final DEFs have components (107,352 and 83,258). The check was seen to fail
on a copy of the partition's LEF without the pin ``bist_clear``.

Constraints
-----------

The project's SDC files source the common files of their level and the sign-off command's
helper, whose ``at_mean_arrival`` makes every port delay count from the mean clock arrival at
the registers (Constraints document). A flattened file keeps every command of the
mode in source order, each with the comment above it in the source (less the sentences about
the source files themselves), and resolves variables, conditions and helper calls. The helper's reference register is replaced by numbers
measured on the final layout:

* an input delay adds the reference register's clock arrival, and an output delay subtracts
  it
* ``-max`` values take the late arrival at SS, where setup is signed off, and ``-min`` values
  the early arrival at FF, where hold is signed off
* ``set_max_delay -ignore_clock_latency`` is repeated for the outputs with the arrival
  taken off the bound, because OpenSTA drops the reference arrival of an output delay on such
  a path and the plain number would keep it
* the file ends with ``set_propagated_clock [all_clocks]``, and its header states the
  convention and lists the arrivals at both corners

The commands are recorded in OpenROAD, one session for each mode and corner on the hand-off
netlist and SPEF, as sign-off reads the constraints. The place-and-route tool would run
another branch of the helper.

``make handoff-check`` reads each flattened file in a plain OpenSTA session with the same
netlist and SPEF and compares the worst setup slack at SS and the worst hold slack at FF with
those of the original, overall, from the inputs and to the outputs. It fails on any
difference over 0.01 ps and on any warning or error while the file is read. All 48 compared
figures were the same:

==============  ========  ==============  =============
Level           Mode      Setup, SS (ps)  Hold, FF (ps)
==============  ========  ==============  =============
``rglru_part``  func      +45.3           +6.1
``rglru_part``  bist      +45.3           +6.1
``rglru_part``  shift     +4603.9         +6.1
``rglru_part``  capture   +4603.9         +6.1
``rglru_top``   func      +111.9          +10.0
``rglru_top``   bist      +111.9          +10.0
``rglru_top``   shift     +4163.5         +10.0
``rglru_top``   capture   +4163.5         +10.0
==============  ========  ==============  =============

The top's figures are those of its own logic with the partitions as their Liberty views.
The check was seen to fail on a copy of the partition's func file with the ``-max`` output
delays raised by 100 ps (setup to the outputs -100.000 ps) and on a copy with a
``set_false_path`` from a port that does not exist (two read warnings).

At TT, and for setup at FF or hold at SS, the resolved port delays are off by the difference
in clock arrival between the corners, which ``sdc_check.txt`` lists. Input paths come out
pessimistic and output paths optimistic. At SS the partition's flattened file shows hold on
its inputs at -29.3 ps where the original has +33.4 ps, and at FF its setup to the outputs at
+361.2 ps where the original has +286.3 ps. These files must therefore be used at the corners
they were resolved for, or resolved again.

Scan chains
-----------

The chain files are traced from the final databases and are described in the Scan chains and
memory BIST document, section Chain file. ``make chain-balance``, ``make scan-sim`` and
``make capture-sim`` read the same files, so the description handed to the test floor is the
one those checks passed.

Spare cells
-----------

Both levels carry clusters of spare cells for a later change in metal only. They are placed
before global placement, fixed and don't-touch, with every input tied low by the cluster's
own TIELO and every output open. ``flow/handoff/spares.py`` reads them from each level's
final DEF and writes ``LEVEL_spares.txt`` with ``make handoff``. The tables below are that
file's figures for the final layouts of release 1.3.

We split the partition into a north and a south half at its middle height. The south half
lies between the state macros and the north half around the decay macro. The top has three
kinds of region, chosen by its floorplan:

* ``west_end``, the clusters that start west of 55 um (``spare_rich_region``), under the AHB
  and TAP pins, where ``ahb_regs``, ``tap_ctrl``, ``mbist_ctrl`` and the head of
  ``op_sched`` sit. These clusters share ``spare_rich_totals`` (16 flops, 70 AO32, two
  latches, four inverters) evenly, each holding what it carries beyond a plain cluster on
  the row stretch beside it.
* ``band``, the band between the partitions' strip and the ring macros, east of the west end.
* ``channel_P``, the channel between the facing macros of ring pair P, with the pair's
  write, read and BIST registers.

Every cluster also has one ``TIELOx1`` and one ``TIEHIx1``, which the tables leave out.

==============  ========  ======  =====  =====  =====  =======  ======  =======  =======  ======  ======
Region          Clusters  SDFHx1  DLLx1  INVx1  BUFx2  NAND2x1  NOR2x1  AOI22x1  OAI22x1  AO32x1  XOR2x1
==============  ========  ======  =====  =====  =====  =======  ======  =======  =======  ======  ======
part, north     8         16      8      32     16     16       16      8        8        8       8
part, south     5         10      5      20     10     10       10      5        5        5       5
top, west_end   8         16      8      32     16     16       16      8        8        72      8
top, band       10        20      10     40     20     20       20      10       10       10      10
top, channel_0  2         4       2      8      4      4        4       2        2        2       2
top, channel_1  2         4       2      8      4      4        4       2        2        2       2
top, channel_2  2         4       2      8      4      4        4       2        2        2       2
top, channel_3  2         4       2      8      4      4        4       2        2        2       2
==============  ========  ======  =====  =====  =====  =======  ======  =======  =======  ======  ======

The partition's figures hold for each of the four partitions. A change inside the partition
changes ``rglru_part`` itself, and so all four at once.

Largest change per region
~~~~~~~~~~~~~~~~~~~~~~~~~

The largest change that a region can carry is what its clusters hold of each kind of cell.
A change near a region's edge can also draw on a neighbouring region's clusters within
25 um.

==============  =====  ============  ==========  =========  ==============
Region          Flops  AO32 selects  NAND, NOR   Inverters  Lockup latches
==============  =====  ============  ==========  =========  ==============
part, north     16     8             32          32         8
part, south     10     5             20          20         5
top, west_end   16     72            32          32         8
top, band       20     10            40          40         10
top, channel_P  4      2             8           8          2
==============  =====  ============  ==========  =========  ==============

The west end is sized for a patch of release 1.2's kind, which took 15 flops, 68 AO32
selects and 2 lockup latches, mostly in ``ahb_regs``.

A change in metal only
~~~~~~~~~~~~~~~~~~~~~~

A metal-only change gets a sign-off configuration of its own, beside the level's, that
starts from the released final layout. Its ``[frozen]`` table holds the base layers, the
placement, the pins and the outline, and names the M8 and M9 supply mesh as the layers
that the change must leave alone. The nets that the change reroutes stand under
``except``, each by the name that a failure prints:

.. code-block:: toml

   [frozen]
   start = "build/rglru_top/final/rglru_top.def"
   keep = ["base_layers", "placement", "pins", "outline"]
   layers = ["M8", "M9"]
   except = ["spare_16_low", "clknet_leaf_8_hclk"]
   reason = "the change rewires spare cells of cluster 16 and reroutes only their nets"

The names under ``except`` are examples. ``clock_tree`` and ``netlist`` are not kept,
because a spare flop that the change uses becomes a new clock sink and the netlist
changes with it.

A spare flop that the change uses is wired as the layout flow wires its own:

* Its CLK leaves the tie net for the nearest leaf net of its clock (a ``clknet_leaf_*`` net
  of the clock tree), and its SE joins ``scan_en``.
* It joins the shortest chain that passes nearby, between two neighbouring elements. Where
  its clock differs from the flop before it or after it, a spare ``DLLx1`` on the clock of
  the flop before it stands between them, as at every other change of clock.
* The chains stay within 2% of each other. The top's chains hold 985 to 990 flops, so one
  chain can take 19 more before it passes 2% of the shortest. The partition's hold 186 and
  187 flops, and 2% is 3 flops, so more new flops there go to several chains.
* The chain files are traced again from the changed layout, and the test floor gets the new
  ones.

The inputs that a rewired cell leaves unused stay on the tie net, and a logic 1 comes from
the cluster's ``TIEHIx1``.

Release 1.4 is the first such change (runs/eco_1_4.rst). It used nine spares of the west
end's clusters 0, 23 and 24: one ``SDFHx1`` for the refused flag, five ``AO32x1``, two
``NOR2x1`` and one ``INVx1``. An AO32 served as an OR of two nets with its AND3 inputs and
its AND2 inputs each joined, or as an AND of two nets with its AND2 inputs left on the tie,
so no ``TIEHIx1`` was needed. The flop joined the ``clk`` leaf ``clknet_leaf_68_clk`` of
``u_op_sched.op_proto_err`` and entered chain 5 just ahead of it, on the same leaf, so no
lockup latch was needed. Its ``[frozen]`` table keeps ``ports``, ``base_layers``,
``placement``, ``pins``, ``pin_order`` and ``outline`` and names M8, V7, V8 and M9 under
``layers``. Sign-off printed no change under any of them, so ``except`` is empty, and the
27 rerouted nets count only in the figure ``nets_rerouted``. After the change the top's
inventory is:

==============  ========  ======  =====  =====  =====  =======  ======  =======  =======  ======  ======
Region          Clusters  SDFHx1  DLLx1  INVx1  BUFx2  NAND2x1  NOR2x1  AOI22x1  OAI22x1  AO32x1  XOR2x1
==============  ========  ======  =====  =====  =====  =======  ======  =======  =======  ======  ======
top, west_end   8         15      8      31     16     16       14      8        8        67      8
==============  ========  ======  =====  =====  =====  =======  ======  =======  =======  ======  ======

Every other region is as before. The west end can still carry 15 flops and 67 AO32
selects.

Spare cells in use
~~~~~~~~~~~~~~~~~~

The metal-only stage lists the spares that it wired in, one name at the start of each line,
in ``build/rglru_top_eco/final/rglru_top_spares_used.txt`` (Floorplan and placement,
section Spare cells in use). ``make handoff`` passes that list to the top's chain trace and
spare inventory (``SPARES_USED=FILE`` names another), and both are written again when the
list changes. The
trace takes a listed flop as a design flop, which must sit on a chain, and still stops on
any other spare on a chain. The inventory's tables and largest change count free cells
only, and a section ``IN USE`` gives each listed cell with its type and region. It stops on
a listed name that is no spare cell and on a spare that is wired in but not listed.

We tried both on a copy of release 1.3's final top with ``spare_6_sdfh_0`` wired into
chain 0 after ``u_op_sched.ready_pin$_DFF_P_`` and ``spare_6_ao32_0`` driving its D:

================  ==============================================  ==============================
File              Empty list                                      Both cells listed
================  ==============================================  ==============================
chain file        stopped: 1 spare cells are on a chain, first    chain 0 of 986 flops, 23,701
                  spare_6_sdfh_0                                  in all
spare inventory   stopped: 2 spare cells are wired in but not     west end 15 flops and 71 AO32
                  listed as in use, such as spare_6_ao32_0,       free, both cells under
                  spare_6_sdfh_0                                  ``IN USE``
================  ==============================================  ==============================

A spare flop inverts like every other, so chain 0 of that copy reads ``inverts no``. A list
that also named ``spare_99_sdfh_0`` stopped both. With an empty list both files of each
level came out byte for byte as in release 1.3's hand-off.

The 900 MHz grade
-----------------

The 900 MHz grade is a layout of both levels of its own, with IDCODE 0x4A1F_2001 in release
1.6. Its hand-off goes to ``build/900/handoff/`` with the
same files, names and checks as above, written by the grade's second make from the grade's
own layouts. The ``-900`` targets run in the same order as for the 800 MHz grade:
``make handoff-layout-900`` before the partition's sign-off, ``make part-power-views-900``
between the two sign-offs, and ``make top-power-views-900``, ``make handoff-900`` and
``make power-round-trip-900`` after the top's.

=====================  ====================================  ====================================
Input                  800 MHz grade                         900 MHz grade
=====================  ====================================  ====================================
partition layout       ``build/rglru_part``                  ``build/900/rglru_part``
top layout             ``build/rglru_top``                   ``build/900/rglru_top``
spare cells in use     none                                  none
mode files             ``constraints/LEVEL``                 ``constraints/LEVEL_900``
partition sign-off     ``build/signoff/rglru_part``          ``build/900/signoff/rglru_part_900``
top sign-off           ``build/signoff/rglru_top``           ``build/900/signoff/rglru_top_900``
power views' clock     800 MHz                               900 MHz
=====================  ====================================  ====================================

The rules take each of these from a variable whose default is the 800 MHz grade's
(``HANDOFF_TOP_DIR``, ``HANDOFF_PART_SIGNOFF``, ``HANDOFF_TOP_SIGNOFF``,
``CONSTRAINTS_rglru_part``, ``CONSTRAINTS_rglru_top`` and ``POWER_CLOCK_MHZ``), and
``grade900/checks.mk`` sets them for the grade's second make.

The grade's mode files give ``clk`` a period of 1.111 ns in func and bist and source the
800 MHz grade's clock, port and exception files, so the flattened SDC of each mode holds
the grade's clock with the shared port delays. ``hclk`` (2.5 ns), ``tck`` (20 ns) and the
tester's 10 ns waveform in shift and capture are those of the 800 MHz grade. The energy on
``clk`` in the grade's Liberty views is the workload's dynamic power at 900 MHz divided by
1.8e9 transitions a second, and the round trip prices the views at 900 MHz against the
grade's sign-off power. As for the 800 MHz grade, ``POWER_CHECK_SCALE=2`` must make it fail.

The two grades' views must not be mixed, because the grades differ in timing, power and
chain order. The test floor keys the chain files and the BIST procedure by IDCODE (Scan
chains and memory BIST document, section Files by IDCODE).

What is not covered
-------------------

* The views were not read by a chip-level tool, only back by OpenROAD and OpenSTA in the
  two checks. The LVS netlist was linked but not compared with the layout.
* The GDS has no layout for the SRAM macros. That the GDS file itself was rewritten after
  its ``gds.sum`` is not checked.
* The Liberty models carry no scan timing, and they leave out the
  clock-crossing bounds.
* The power in the views is one figure a corner for the func workload. BIST, scan shift
  and an idle block are not modelled, and the output pins carry no power.
* The SPEF has no corner variation of the wires.
* The flattened SDC is exact only for setup at SS and hold at FF.
