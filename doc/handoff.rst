Hand-off views
==============

``rglru_top`` goes to chip integration as a hard block with its four ``rglru_part``
partitions built in, and the partition's own views go with it. ``make handoff`` writes the
files below from the final layouts of both levels into ``build/handoff/rglru_top/`` and
``build/handoff/rglru_part/``. From release 1.2 the top's final layout is the ECO's
(build/rglru_top_eco), drawn into release 1.1's routed top, and the partition's is release
1.1's. LEVEL stands for the level's name. None of these files is committed. The tester's
BIST procedure of release 1.2 is ``build/eco/src/tests/cases/bist/procedure.txt``, written
by ``make eco-sources`` (doc/test.rst).

==========================  ==========================================  ==============================================
File                        What it is                                  How it was made
==========================  ==========================================  ==============================================
``LEVEL.gds``               layout with the kit's cell layouts merged,  copy of the final GDS, which the layout flow
                            as sign-off reads it                        merges (the top's holds the partition's GDS)
``LEVEL.lef``               abstract: signal pins with layers, supply   top: written from the final database;
                            pins, obstructions per layer                partition: copy of its abstract
``LEVEL_CORNER.lib``        timing model of the ports at one corner     top: written from the final database and SPEF,
                            (slow, typical, fast), functional mode      one session for each corner; partition: copy
                                                                        of its abstract, also one session a corner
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
``manifest.txt``            every file above with its size, SHA-256,    ``flow/handoff/manifest.py``
                            what it is and how it was made
``sdc_check.txt``           the flattened SDC against the original      ``make handoff-check``, also part of
                                                                        ``make handoff``
``views_check.txt``         LEF, Liberty and LVS netlist read back,     ``make handoff-check``, also part of
                            pins of the LEF and the models compared     ``make handoff``
==========================  ==========================================  ==============================================

The figures in these notes come from ``make -j 4 handoff`` with the scripts of commit
``037861c``, on the partition's signed-off layout and the top's layout after its hold ECO
(commit ``8679d04``).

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

What is not covered
-------------------

* The views were not read by a chip-level tool, only back by OpenROAD and OpenSTA in the
  two checks. The LVS netlist was linked but not compared with the layout.
* The GDS has no layout for the SRAM macros. That the GDS file itself was rewritten after
  its ``gds.sum`` is not checked.
* The Liberty models carry no power and no scan timing, and they leave out the
  clock-crossing bounds.
* The SPEF has no corner variation of the wires.
* The flattened SDC is exact only for setup at SS and hold at FF.
