Release 1.4: metal-only change on release 1.3's top
===================================================

Release 1.4 refuses a DECAY_DATA write that meets a BIST run with ERROR at once, where
release 1.3 held its data phase through the drain and the whole March C- run, and moves the
TAP IDCODE to 0x3A1F_1001 (doc/spec.rst, section Refused decay writes). The change is drawn
into release 1.3's final top database in metal only, with the spare cells that release 1.3
placed for it. Release 1.3's RTL, bench, flow scripts and layouts are not touched, and the
partitions, their abstracts and the macros stay as they are.

Logical difference
------------------

``eco/rtl.patch`` is synthesized with release 1.3's script (``make synth-eco``, 15,299 cells
against 15,234). Before the stage runs, ``flow/rglru_top/eco_diff.py`` simulates release
1.3's final netlist and the patched netlist bit-parallel, 8,192 patterns from the same
values on every register output, port and macro output (``scan_en`` at 0), and compares
every register's next state and every output. Scan links, lockup latches and spares are
left out, since only the layout has them. The registers that differ must be exactly those of
``flow/rglru_top/eco_difference.txt``, or the stage does not start (run ``eco-1``)::

   changed u_ahb_regs.abort/D
   changed u_op_sched.decay_pending/D
   changed u_op_sched.decay_taken/D
   changed u_tap_ctrl.dr_shift[28]/D
   added u_op_sched.decay_refused/D
   endpoints compared 9258: 4 changed, 1 new, 0 gone
   LOGICAL DIFFERENCE PASS

In gates the difference is small, because each changed register gains one term:

* ``decay_taken``: its next state gains request AND ``bist_req``, an OR after release
  1.3's AO221.
* ``decay_pending``: its next state loses the same term, an AND with NOT ``bist_req``
  after release 1.3's NOR2.
* ``decay_refused`` (new): request AND ``bist_req`` AND NOT command while the acknowledge is
  low, its own value while it is high.
* ``abort``: in DECAY_WAIT_ACK a seen acknowledge with the refused flag sets it, an OR into
  the set term of release 1.3's OA21.
* ``dr_shift[28]``: Capture-DR with IDCODE loads 1, an OR of the IDCODE capture term that
  bit 29's AO221 already reads.

Bound on spares and rerouted nets
---------------------------------

Derived from that mapping before the stage ran. The AO32 serves as OR2 (its AND3 inputs
joined and its AND2 inputs joined) and as AND2 (its AND2 inputs left on the tie), so no
TIEHI is needed.

============  =====  =========================================================
Spare         Bound  Use
============  =====  =========================================================
SDFHx1        1      the refused flag
AO32x1        5      the ORs of ``decay_taken``, ``abort`` and ``dr_shift[28]``,
                     the AND of ``decay_pending``, the flag's next state
NOR2x1        2      request AND ``bist_req`` from the two QN outputs, and
                     acknowledge AND flag in the fabric
INVx1         1      the flag's true value
DLLx1         1      only if the flag's chain neighbour were on another clock
BUFx2, INVx1  2      repair, only if timing asked for it
============  =====  =========================================================

The mapping touches 24 nets: the inputs and outputs of the eight gates, the D nets it
moves, and the flop's clock leaf, scan enable and chain link. Each used cluster adds its tie
net, one for each of the nine spares at most, and a lockup latch or a repair cell three
nets each. That gives at most 24 + 9 + 9 = 42 rerouted nets, the goal ``nets_rerouted`` of
``signoff/rglru_top_eco.toml``, beside ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` at 0.

The stage
---------

``flow/rglru_top/eco_spares.tcl`` (``make eco-top``) reads release 1.3's final database,
fill included, finds every net by the pins of registers named as in the RTL, and takes for
each gate the nearest free spare of its type in the west end, measured from the pins it
will join. Spares are don't-touch, so only a used one is released. It writes
``rglru_top_spares_used.txt``, routes the changed nets again (incremental global route,
then the detailed router on them alone), and stops if any cell was added, moved or resized.
``eco_finish.tcl`` writes DEF, netlist and SPEF as release 1.3's finish stage does, without
placing fill again. The flow draws no metal fill, so none is redone. Run ``eco-1``::

   eco: spare_23_nor2_1 (NOR2x1_ASAP7_75t_L) takes refuse in u_op_sched
   eco: spare_23_ao32_0 (AO32x1_ASAP7_75t_L) takes taken_next in u_op_sched
   eco: spare_0_ao32_0 (AO32x1_ASAP7_75t_L) takes pending_next in u_op_sched
   eco: spare_23_inv_0 (INVx1_ASAP7_75t_L) takes refused in u_op_sched
   eco: spare_23_ao32_8 (AO32x1_ASAP7_75t_L) takes refused_next in u_op_sched
   eco: spare_23_sdfh_1 (SDFHx1) holds u_op_sched.decay_refused
   eco: spare_24_nor2_0 (NOR2x1_ASAP7_75t_L) takes refused_ack in u_ahb_regs
   eco: spare_24_ao32_8 (AO32x1_ASAP7_75t_L) takes abort_set in u_ahb_regs
   eco: spare_0_ao32_8 (AO32x1_ASAP7_75t_L) takes idcode_28 in u_tap_ctrl
   eco: spare_23_sdfh_1 on clknet_leaf_68_clk, ahead of u_op_sched.op_proto_err$_DFF_P_ in its chain
   eco: 9 spares used, 27 nets routed again

Nine spares of three west-end clusters (0, 23 and 24) took the change, within the bound,
and no lockup latch or repair cell was needed. The 27 rerouted nets are the 24 of the
mapping and the three clusters' tie nets. The detailed router ended with no violation, and
the stage's netlist matched the patched netlist at every register and output
(``eco_diff.py`` with the used flop named as ``decay_refused``: 21,064 endpoints, 0
changed). The whole stage took 27 seconds.

Early sign-off on the first layout
----------------------------------

``signoff run signoff/rglru_top_eco.toml --only frozen,equiv,rtl,structure`` (run
``try-eco-1``) passed all four at the first try. ``frozen`` printed no change under
``ports``, ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` or the M8
and M9 mesh and its vias, so ``except`` stays empty. Its figures were 0 cells added,
removed, resized and moved and 27 nets rerouted. ``equiv`` proved 5,891 registers' next
states against the patched netlist and ``rtl`` against the patched RTL, the spare flop
included, so the command matched ``spare_23_sdfh_1`` to ``decay_refused`` without help. No
``tool:`` row was needed. The next try (``try-eco-2``: crossings, slack, electrical,
clocks, placement, routing) passed, with the refused flag listed as qualified data, setup
+135.0 ps and hold +7.4 ps. A third (``try-eco-3``: size, macros, grid, power, ir, drc, lvs,
corners, parasitics, sdc, constrained, exceptions, levels, goals) passed every check but
``goals``, which failed only because the figures of ``frozen`` were not in that run. It gave
187.99 mW on the workload and 1.724% VSS drop, as release 1.3.

Bench and port comparison
-------------------------

``eco/bench.patch`` adds the release 1.4 cases to the ``bist`` and ``reset_len`` runs and
holds every DECAY_DATA write's data phase to 19 ``hclk`` cycles without BIST and 20 with it
(tb/README.rst, section Release 1.4). ``make eco-bench ECO_THREADS=8`` passed all twelve
runs, 6.4 s of runs after a build of 12 minutes, most of it one translation unit of the
testbench. The longest data phases the bench saw were 12 cycles without BIST and 11 with
it, since its ``clk`` and ``hclk`` edges never meet. Each fault of
``tests/faults/eco_*.patch`` was seen to fail its check:

=====================  ===========  ==============================================================
Fault                  Run          Failing line
=====================  ===========  ==============================================================
no refusal             bist,        DECAY_DATA write still waiting after 20 hclk cycles of its data
                       reset_len    phase, over the bound of 20 with BIST
refused write stored   bist         a DECAY_DATA write during the BIST drain was refused with ERROR
                                    and stored
refused write stored   reset_len    a refused DECAY_DATA write was stored (rst_n at cycle 4 of a
                                    refused DECAY_DATA write answered ERROR)
held write only        bist         the last write refused before the fall of bist_req is at offset
                                    -8, the first refused at its rise at -7: a write first seen in a
                                    cycle of bist_req high was taken
=====================  ===========  ==============================================================

``make port-compare-eco`` ran release 1.3's own twelve runs on both RTLs (run
``port-compare-1.4``, runs/port_compare_1_4.rst). Eight are equal at every pin. ``bist``,
``resets``, ``reset_len`` and ``macro_fault`` differ from IDCODE bit 28 on ``tdo``, 570 ns
after their first IDCODE read enters Shift-DR (first differing ``clk`` cycles 3,387, 3,387,
4,635 and 795). No released run writes DECAY_DATA during BIST.

Project checks on the change's layout
-------------------------------------

Run ``eco-checks-1`` on the working build (``make -k chain-balance scan-sim capture-sim
reset-sim bist-sim bist-sim-fault`` and ``make -k -j 3 flat-timing design-figures
hold-classes``, then ``make check-floorplan-eco``) passed every check:

* chains 985 to 990 flops (0.51%), the spare flop on chain 5 (987), shift and capture of
  all 24 chains in the partition and the flat top, the reset check on the patched RTL and
  the routed netlists
* BIST through the TAP on the routed netlists: IDCODE 0x3A1F_1001, 20 of 20 macros pass,
  and the fault run reports exactly flags 5 and 10
* flat timing in every mode at both corners: setup +41.3 ps (SS), hold +6.0 ps (FF), as in
  release 1.3
* design figures: the top's utilization 56.5% of the band (56.4% without its 549 free
  spares), 9 spares in use counted as design cells, SLVT 1.0%, hold buffers 2.70% in the
  worst mode
* the floorplan check on the final top: 78 items pass, and the four spare items fail with an
  empty list of spares in use

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record THREADS=6`` (run ``rel-1.4-record``) rebuilt every
level from synthesis in an empty build folder, on a clone of ``0769d9a``. Before the change's
sign-off began, the clone was brought to ``652c875``, whose only change to a file that run
reads was the ``macro_fault`` run's ``+procedure`` in ``designs/rglru_top_eco.json``: the
first CI rehearsal (``ci-rehearsal-14-1`` on ``188fc15``) had failed that run, because
sign-off runs the bench from the project's root, where ``tests/cases`` holds release 1.3's
procedure with the old IDCODE. ``make eco-bench`` had hidden it by running the bench from the
patched copy, and now runs from the root too. The run took 98 minutes and ended with::

   SIGNOFF PASS rglru_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rglru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rglru_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

and every project check passed: the power round trip, chain balance, the floorplan check of
the change's layout (78 items), shift and capture, the reset check, BIST through the TAP and
its fault run, the summed drop, flat timing, the design figures, hold buffers by class and
the size breakdown. The change's own sign-off report gives::

   goals   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 27 (at most 42)
   frozen  ports, base_layers, placement, pins, pin_order, outline, M8, V7, V8, M9: 0 changes
   equiv   5891 of 5891 registers' next states proved equal to the synthesised netlist
   slack   setup/func/SS 0.13498 ns, scan_lockup_21_1/Q to u_part0/scan_in[21]
   bench   17 of 17 items passed
   coverage lines 98.52 %, branches 95.794 %
   mutants 30 of 30 caught; control 19 of 20 caught (survivor 90, as in release 1.3)

Every layout of release 1.3 that the run rebuilt is byte for byte that of ``release-6``
(SHA-256):

=========================================  ==================================================================
File                                       SHA-256 in release-6 and rel-1.4-record
=========================================  ==================================================================
rglru_part/final/rglru_part.def            6679e75b8a414e84f6d59270c81c706080bd6026584189cf19a9176ddda0e13f
rglru_part/final/rglru_part.gds            dcee617ff3e5e1ae93c4afc9e0b301836cf73f9bd9615bea62cd5cd32ae9287e
rglru_part/abstract/rglru_part.lef         86b914b8326ac131e09db6c1011e67d3de01e477dbf5ad991c6ea8af63d4d6d6
rglru_part/abstract, slow Liberty          6b040f38d24ee5ff14348abd315ecaf003f068b2fed7779a95a19a5ffbfed6dc
rglru_part/abstract, typical Liberty       2e1c06d4dfd652bd8bae17fc613ba77648ef5903ea67d5c385e0888b130b68e8
rglru_part/abstract, fast Liberty          1ba9cf797a6b3b4f9210641b0c1c73d2ef2cdbc6e60be7c0424381011b7b2f39
rglru_part/views, typical Liberty          6b12f7dc5fde32b55b25953e705fe9c971a4a3783fc1478fffeb334140230e39
rglru_top/final/rglru_top.def              29b25183110bef692b2f275665072ff953370b05d3a14606228d0f6e096063a0
rglru_top/final/rglru_top.gds              8b27021d78926a9b16dd6fd2cca009505ccb31a4c7debb3d995ffeacea3c65bf
=========================================  ==================================================================

The change's own layout came out as in the working build:

=========================================  ==================================================================
File                                       SHA-256 in eco-1 and rel-1.4-record
=========================================  ==================================================================
rglru_top_eco/final/rglru_top.def          aec28ac6db1863b3e608933eece7b2651f79fd5881c60e8405307afe587f9b47
rglru_top_eco/final/rglru_top.gds          f619682a8b7f5c154a74fe448fd2ba4c5e934977084b000423ca5b61499a8ec5
=========================================  ==================================================================

Every file of the partition's hand-off is release 1.3's byte for byte, and so are the top's
LEF and pin table, since the change moves no pin and the LEF obstructs every layer it uses.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean checkout of ``bd1f3c0`` (run
``release-7``, 117 minutes)::

   SIGNOFF PASS rglru_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rglru_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  faults       7 of 7 items passed, 1262 s
   SIGNOFF PASS rglru_top_eco: 32 passed; not applicable: antenna, rebuilt

The record held 17 of 17, 18 of 18 and 18 of 18 figures within 2%, and every project check
passed as in the recording run (floorplan check 78 items, BIST 20 of 20 with IDCODE
0x3A1F_1001, the fault run with exactly flags 5 and 10, summed drop 2.25% VDD and 2.37%
VSS, size breakdown). The partition's and both tops' DEF and GDS, the partition's abstract
and power views, and the top's hand-off LEF and typical Liberty are byte for byte those of
``rel-1.4-record``. Release 1.3's top keeps no faults of its own, since the project's
checks judge the hand-off, which is the change's layout, so its run lists none.

CI
--

``.ci/run`` on a clean clone of ``bd1f3c0`` with an empty HOME (run ``ci-rehearsal-14-2``)
passed 7 of 7 steps in 16 minutes, while the release run held six threads. Its new steps are
the change's ``lock``, ``design`` and ``bench`` on the patched copy and its early check on
the patched netlist.

Before and after
----------------

=================================  ===============================  ===============================
Figure                             Release 1.3 (rel-1.3-record)     Release 1.4 (rel-1.4-record)
=================================  ===============================  ===============================
placed instances                   142,091 (4 x 30,376 + 20,587)    142,091 (4 x 30,376 + 20,587)
placed instances without spares    140,545                          140,554 (9 spares in use)
free spare cells                   247 a partition, 558 top         247 a partition, 549 top
west end's spares                  16 flops, 72 AO32, 8 latches     15 flops, 67 AO32, 8 latches
cell area (sign-off), top          3,609.1 um2                      3,609.1 um2
utilization, routed                56.4% partition, 56.5% band      56.4% partition, 56.5% band
setup, every mode, SS              +47.1 ps partition,              +47.1 ps partition,
                                   +135.0 ps top                    +135.0 ps top
hold, every mode, FF               +6.0 ps partition, +7.4 ps top   +6.0 ps partition, +7.4 ps top
flat timing, every mode            setup +41.3 ps, hold +6.0 ps     setup +41.3 ps, hold +6.0 ps
power on the workload              27.22 mW partition,              27.22 mW partition,
                                   187.99 mW top                    187.99 mW top
summed drop at 1.25 x peak         2.25% VDD, 2.37% VSS             2.25% VDD, 2.37% VSS
scan chains                        985 to 990 flops (0.51%)         985 to 990 flops (0.51%),
                                                                    chain 5 987
hold buffers, worst mode           1.52% partition, 2.70% top       1.52% partition, 2.70% top
SLVT share                         12.0% partition, 1.0% top        12.0% partition, 1.0% top
top coverage, lines and branches   98.5%, 95.8%                     98.5%, 95.8%
top mutants, all and control       30 of 30, 18 of 20               30 of 30, 19 of 20
IDCODE                             0x2A1F_1001                      0x3A1F_1001
=================================  ===============================  ===============================

The top's hold slack moved from 7.446 ps to 7.436 ps and its power from 187.9899 mW to
187.9925 mW, so the change shows in no figure at the precision above.

Not run or not checked
----------------------

* The bench never lets ``clk`` and ``hclk`` edges meet, so the worst phases behind the
  bounds of 19 and 20 cycles are derived, not simulated. Its longest data phases were 12
  and 11 cycles, and no case has a write waiting behind operands when BIST starts
  (tb/README.rst).
* The metal-only stage's picture could not show the used spares: the layout viewer's
  highlight does not draw in a batch session, so the README picture is the whole routed top.
* No repair cell was needed, so the rule that repair uses only spare buffers and inverters
  was not exercised.
* Release 1.3 was not rebuilt from its own commit. Its layouts rebuild byte for byte from
  this one, whose flow is the same.
