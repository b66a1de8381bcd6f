Design review
=============

The plan was reviewed against the requirements by readers who had no part in writing it,
and a second reading later added three cases (S1 to S3). The area changes of release 1.1
had a reading of their own (T1): one beat control pipeline for both lanes of a partition,
registers that hold the complement of their neighbour, the partition's macros clocked
ahead of their drivers, the ring collars' compare, the top's register changes and the new
outlines. Only T1 was a fault. The plan of the release 1.2 ECO had one reading as well, by a
reader who had no part in it (E1 to E5), across ordinary operation, resets and mode
changes, and the budgets, and so had the plan of release 1.3's new base with spare cells
and power in the hand-off views (B1 to B5), and the plan of release 1.4's metal-only
change on that base (M1 to M3). Rows E1 to E5 name the ECO's configuration
and targets of release 1.2, which rebuild from its commit (doc/release.rst). The other changes held in the cases worked through: the
lanes' control inputs are one register in every cycle, hold after the inverters between
registers go (worst +6.6 ps at FF before repair), scan shift and capture and the reset
simulation with complemented registers, hold at the partition's macros with a 40 ps
advance (about +30 ps unbuffered at FF), and the compare against both backgrounds. Each row gives the failing case,
its severity, what we changed, and the test or run that covers it. Bench runs are named as
in tb/README.rst, and make targets are the project's own scripts. A cover marked
"planned" does not exist yet and is listed as open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One register per ring pair and a uniform read rotation make beats collide in the
       gather, and an unskewed write stream then waits up to four token times.
     - serious
     - Write bus and gather pass the pairs west to east with one register a pair, the sweep
       reads each pair one cycle after its western neighbour, and writes see the same skew.
     - bench run ``ring`` (every beat against the ring model, write waits counted) and
       ``workload`` (figure ``window_cycles_per_token``, at most 8)
   * - R2
     - A chain ending on the last partition's lockup latch changes ``scan_out`` on the
       falling edge, and the hop from the top's segment into ``u_part0`` has no latch.
     - serious
     - Every segment ends with a ``DLLx1`` and every chain ends on one top flop on ``clk``
       by the north pins.
     - shift-mode setup and hold at both corners (sign-off ``slack``); ``make scan-sim``
       through every chain of the placed partition and of the flat top
   * - R3
     - A registered ``scan_en`` makes partitions shift at the capture edge and capture at
       the first unload edge.
     - serious
     - ``scan_en`` and ``test_mode`` reach every scan flop and clock gate on unregistered
       buffer trees.
     - ``make capture-sim`` on the placed top with its four placed partitions
   * - R4
     - Registers behind a closed clock gate never see a synchronous reset, so BIST controls
       and macro enables stay unknown and an old fail flag survives a reset.
     - serious
     - Every clock gate is held open while its domain's reset is asserted, and every test
       enable is tied to ``scan_en``.
     - ``make reset-sim`` on the RTL and the placed netlists with BIST idle; bench run
       ``bist`` (status after reset)
   * - R5
     - A synchronous TAP reset leaves the controller in its power-up state while ``tck`` is
       parked, and an MBIST code could start BIST during traffic.
     - serious
     - Controller and instruction register reset asynchronously on ``trst_n``, off the
       chains, and a BIST start is ignored while ``rst_n`` is asserted.
     - bench run ``bist`` (``trst_n`` with ``tck`` parked, a TAP sequence on the first edge
       after release, a start during core reset)
   * - R6
     - Hold on the 2,128 ring macro input pins needs two to three buffers each, 12 to 26%
       of the top's cell area against 10%.
     - serious
     - Ring macros are clocked about 40 ps ahead of the registers that drive them.
     - ``make design-figures``: hold-buffer area of the routed top in every mode (3.38% at
       most, top run 8); ``make hold-classes``: no hold buffer on a ring macro input
   * - R7
     - With one feed point a bump and bumps of one rail 71 um apart, the top's drop is about
       2.9% against its 2.0% share.
     - serious
     - M8 and M9 straps through every bump, feed points spread over each landing pad, and
       an early drop analysis of the floorplan's grid.
     - early drop run in runs/; sign-off ``ir`` at both levels and the 1.25 x peak script
       (``make ir-sum``)
   * - R8
     - The ring alone fills the planned band to 56% before any top cell.
     - moderate
     - The die is sized from the band.
     - CI floorplan check (band utilization)
   * - R9
     - A state read is valid for one edge, so a decode run could lose its write-back.
     - moderate
     - Each lane registers its read word, and reads and write-backs use two fixed phases.
     - bench run ``decode`` (figure ``decode_cycles_per_token`` of 256)
   * - R10
     - Clearing to +0 and scaling by s makes the first state 100 times too small on a slow
       channel.
     - moderate
     - ``op_first`` with ``op_clear`` gives h = i x.
     - bench run ``hazard`` (slow channels after a clear, bit for bit)
   * - R11
     - Gating idle lane stages stops the loop while the phase moves on.
     - moderate
     - The loop and its phase counter are never gated in functional mode.
     - bench run ``gaps``
   * - R12
     - The loop stage's flop overhead was taken too small.
     - moderate
     - About 1.05 ns of logic a stage, and the load or clear choice after rounding.
     - placed slow-corner timing of the partition in runs/
   * - R13
     - ``LANES`` = 1 breaks the throughput goal and the twenty-macro BIST criterion.
     - moderate
     - Those limits are restated first if ``LANES`` is ever set to 1. Cell limits at the
       estimates were not adopted, because synthesis settings alone move the count by half.
     - cell counts at the first synthesis in runs/
   * - R14
     - A budget pattern ``h*`` matched ``hclk`` and ``hresetn``.
     - moderate
     - The AHB-Lite port names are listed one by one.
     - sign-off ``sdc`` check (early run in CI)
   * - R15
     - ``tdo`` on the falling edge had no time against a budget from the rising edge.
     - moderate
     - ``tdo``'s output delay is given against the falling edge.
     - TAP port timing in every mode
   * - R16
     - With ``clk`` and ``hclk`` asynchronous in every mode, shift hold across the lockup
       hops between them is never checked.
     - moderate
     - In shift and capture both clocks come from one tester waveform and are timed
       together.
     - shift-mode hold at both corners (no clock groups in those modes)
   * - R17
     - The 4 KB AHB window cannot map 1,024 decay words beside the registers.
     - moderate
     - Decay words are loaded through an address and data pair with auto-increment.
     - bench run ``ahb``
   * - R18
     - The state macros did not fit a 79 um south half.
     - moderate
     - They stand against the south edge and take 84 of the 158 um.
     - CI floorplan check (macros inside the core, orientation, keep-outs)
   * - S1
     - The top's drop analysis loads only the ring macros, so the mesh above the
       partitions is never checked under their current.
     - serious
     - The top's analysis must load each partition's supply pins with its full power for
       prefill and for BIST, and fail when a partition draws nothing.
     - sign-off ``ir`` of the top, which loads each partition with its own run's power,
       and ``make ir-sum``, which takes the higher of the prefill and BIST powers
   * - S2
     - A sweep request between the chunks of a token either streams a mixed token or
       blocks the rest of the token behind it.
     - serious
     - SWEEP and RESTART are taken only at token boundaries. One in mid-token is accepted,
       discarded and flagged, so the port never blocks.
     - bench run ``ring`` (mid-token sweep)
   * - S3
     - A reset asserted asynchronously near a clock edge reaches some registers and not
       others, opens clock gates with a runt pulse, and lets ``op_ready`` accept a beat
       while the scheduler is being cleared.
     - serious
     - Reset assertion is synchronized as well as release, ready outputs fall one cycle
       before the logic is reset, and resets and gate enables come only from the
       synchronized signal.
     - bench runs ``resets`` and ``reset_len``; sign-off ``crossings``
   * - T1
     - The partitions shrink below the width of the ring row with the west logic
       (333.9 + 40 um), so the top's core keeps that width, and the partition row leaves
       a strip without rows at its ends. The top's die then shrinks only with its band.
     - minor
     - Accepted. The floorplan notes say that the ring row sets the top's width, and give
       the top's outline from it.
     - the floorplan stage's outline record of both levels; ``make check-floorplan-top``
       (band utilization, channels, aspect ratio)
   * - E1
     - Release 1.2 plan: a fabric reset one ``hclk`` after a request rises resets the
       command, mask, word and address before the core samples them, so a cut clear can
       become a decay write of zeros at partition 0, channel 0, or a cut decay write a
       clear. Release 1.1 already has the decay case.
     - serious
     - What the core samples has no ``hresetn`` reset and loads only while request and
       acknowledge are both low (``decay_cmd``, ``decay_mask``, ``request_addr``,
       ``decay_data_q``). DECAY_ADDR and DECAY_DATA still read 0 after ``hresetn``.
     - bench run ``reset_len`` (reset sweep over every cycle of a decay write and of a
       clear, whole decay store and every status bit against the model); the same sweep
       on release 1.1's RTL (``make eco-sweep-1-1``) fails with a word of zeros at
       partition 0, channel 0, reached only with ``test_mode`` high (tb/README.rst)
   * - E2
     - New flops on the clock root would run ahead of their neighbours by the whole
       insertion delay and fail shift hold, and removing replaced logic deletes hold
       buffers of release 1.1's hold ECO.
     - serious
     - Each new flop joins the leaf net of the nearest flop on its clock; only new cells
       and the nets that the patch touched get slew, setup and hold repair; the 8 removed
       hold buffers are listed with what they served.
     - sign-off ``frozen`` (clock tree with the listed sinks only) and ``slack`` in every
       mode of ``rglru_top_eco``; ``make scan-sim``, ``make design-figures``,
       ``make hold-classes`` on the ECO's layout (runs/eco_1_2.rst)
   * - E3
     - Copying whole fan-in cones (the NaN detector behind ``fp_special``, the run checker
       behind ``op_proto_err``) adds and removes a few hundred cells on 800 MHz input
       paths.
     - moderate
     - Only the logical difference is patched: nets equal to release 1.1's are reused, the
       sticky bits get a clear gate on their own feedback, and the bound on added cells
       (266) is derived from the patch before layout.
     - sign-off ``equiv`` and ``rtl`` of ``rglru_top_eco``; its goals ``cells_added`` and
       ``cells_moved``
   * - E4
     - The plan named one ``rst_n`` case and no ``hresetn`` case in the new crossing, and
       a clear during BIST but not during its drain.
     - moderate
     - The bench sweeps ``rst_n``, ``hresetn`` and both, at minimum length, over every
       cycle of a clear and of a decay write, and clears during the drain and during BIST.
     - bench runs ``reset_len`` and ``bist`` of the patched bench, at RTL and in sign-off's
       gate simulation of ``rglru_top_eco``
   * - E5
     - A STATUS write now holds its data phase, so a port comparison cannot tell expected
       differences from unexpected ones.
     - moderate
     - Release 1.1's own runs are compared on both RTLs; a run may differ only from its
       first STATUS write or IDCODE read, found in the trace; the new cases are judged by
       the patched bench.
     - ``make port-compare-eco`` (runs/eco_1_2.rst)
   * - B1
     - A spare flop with its clock tied low is an unclocked register, so the placement
       gate of both levels stops every landing, and the stitch's query of every ``SDFH*``
       would put spares with a dead clock on the chains.
     - serious
     - The placement gate, the stitch's flop query and the chain checks leave out
       ``spare_*`` by name and nothing wider. The gate still fails on any other unclocked
       register pin.
     - CI through global placement with spares placed (the gate reports the spares' pins
       apart); ``make check-floorplan`` and ``make check-floorplan-top`` (no spare on a
       chain); ``make scan-sim``
   * - B2
     - Sign-off computes the top's power of a partition from its Liberty once the view
       holds internal power. A table holding the energy per cycle doubles it, about
       298 mW in place of 188.5 mW, and the top's VSS drop rises to about 2.7% against
       2.0%.
     - serious
     - Each table holds the workload's dynamic power, macros included and leakage
       excluded, divided by 1.6 GHz, and leakage stands apart for each corner. A
       round-trip check holds a partition instance at 800 MHz within 1% of the
       partition's own sign-off power and fails on a doubled table.
     - the round-trip check and its failing input (doc/handoff.rst); the top's sign-off
       ``power`` and ``make ir-sum`` against the figures without power in the view
   * - B3
     - Release 1.2's patch needed 15 flops, 68 AND-OR selects and two lockup latches,
       mostly in ``ahb_regs``. A uniform spare grid leaves the west end with a few
       clusters, too few flops and no latch.
     - serious
     - Every cluster holds a lockup latch, and the clusters in the west end of the band
       carry three flops and twelve AO32 each, at least 16 flops, 70 AND-OR selects, two
       latches and their inverters in all.
     - ``make check-floorplan-top`` (the west end's totals); the spare inventory in the
       hand-off notes
   * - B4
     - A later metal-only change configured with every metal and via layer under
       ``layers`` fails on each rerouted net, and a used spare named under ``except``
       matches nothing.
     - moderate
     - The change's ``[frozen]`` keeps ``base_layers``, ``placement``, ``pins`` and
       ``outline``, names under ``layers`` only the M8 and M9 mesh, and lists the
       rerouted nets under ``except``.
     - the hand-off notes' description of a metal-only change; release 1.4's
       configuration, whose ``frozen`` check printed no change under ``layers``, so its
       ``except`` stays empty (runs/eco_1_4.rst)
   * - B5
     - The lock holds release 1.3's sources, so a checkout of release 1.2, 1.1 or 1.0
       fails ``lock`` and ends in SIGNOFF FAIL however its layouts come out.
     - moderate
     - An earlier release's claim is its layouts, rebuilt byte for byte from its commit
       and compared by hash with its record. Its verdict rests on its recorded release
       run.
     - release 1.2's layouts rebuilt from ``4fe4b28`` with every hash equal to its
       release run's (runs/release_1_3.rst)
   * - M1
     - Release 1.4 keeps the used spare flop's name. The chain trace fails on any
       ``spare_*`` cell on a chain, so no chain file is written and the shift simulation,
       chain balance and test floor description cannot run. The floorplan check fails its
       tie, open-output and chain items on every used spare, the inventory counts used
       spares as free, and the size breakdown drops them from the cones.
     - serious
     - The stage writes the list of spares that it used. The chain trace, floorplan
       check, spare inventory, size breakdown and design figures read it, count a listed
       cell as a design cell and keep the spare rules for the rest. A stale name fails
       each.
     - ``make handoff``, ``make check-floorplan-eco``, ``make chain-balance``,
       ``make scan-sim``, the spare inventory and ``make design-figures`` on the change's
       layout; each changed check failed on a used spare left off the list (doc/floorplan.rst,
       section Spare cells in use)
   * - M2
     - If the refusal is gated by a held write (``decay_pending``), a request first seen
       in the last cycle of ``bist_req`` is not refused in that cycle, is dispatched in the
       next with ``bist_req`` low, and is stored and answered OKAY.
     - moderate
     - The core refuses in any cycle in which it sees the write request with ``bist_req``
       high, the first cycle included. The sweep covers the cycles around the fall of
       ``bist_req`` as well as its rise.
     - the bench patch's sweeps around the rise and the fall of ``bist_req`` at RTL and in
       sign-off's gate simulation of the change's netlists; the fault that refuses a held
       write only fails the fall sweep (tb/README.rst)
   * - M3
     - March C- leaves every word at 0, so a refused write stored during the drain, or a
       write answered OKAY and dropped, reads the same as a correct outcome after BIST.
     - moderate
     - Writes that meet a BIST start aim at a preloaded decay word that March reaches
       last, ``rst_n`` ends the run before March reaches it, and the word is read back
       through the lanes and compared with its preloaded value.
     - the bench patch's BIST-start cases; the fault that stores a refused write fails
       the read-back (tb/README.rst)

Release 1.5 speed grade
-----------------------

The plan of the 900 MHz grade was reviewed once in the same way. The reviewer recomputed
the port margins inside the block (611, 551 and 486 ps at the operand, result and stream
ports), the scan pins' half-period paths in func mode, the split of the drop between the
levels (0.3% and 2.1%) and the scaling of the power views, and found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The bench, the BIST power run and the design description set ``clk`` at 1.25 ns,
       so the grade's workload would toggle at 800 MHz rates. Its logic power, power views
       and summed drop would all be priced about 12% low, and the round trip cannot see
       it, since both sides use the same activity.
     - moderate
     - The grade's bench, BIST and gate-level runs take ``clk`` at 1.111 ns and ``hclk`` at
       2.5 ns, and the grade's power, views and drop come from them. The bench then also
       sees the grade's 2.25 to 1 clock ratio.
     - sign-off ``power`` and ``ir`` of ``rglru_part_900`` and ``rglru_top_900`` at the
       period of 1.111 ns in their reports; ``make grade-bench``; ``make bist-sim-900``
   * - S2
     - A timing patch of the grade that moves logic between stages changes which bits the
       stage registers hold. Equivalence pairs registers, so it proves the grade's netlist
       equal to the grade's RTL but never that RTL equal to release 1.4's.
     - moderate
     - A port comparison runs release 1.4's twelve runs on both RTLs, equal at every pin
       but ``tdo`` after an IDCODE read. CI runs the grade's ``lock,design,bench`` and the
       equivalence of the grade's placed partition.
     - ``make port-compare-900``, seen to fail on a copy whose results come one cycle late
       (tb/README.rst)
   * - S3
     - Two layouts with one IDCODE: a tester that picks the chain description by IDCODE
       would shift the 800 MHz chain order into a 900 MHz part and fail good dies.
     - moderate
     - The grade keeps version 3 and takes part number 0xA1F2 (IDCODE 0x3A1F_2001) in its
       own patch. Its BIST procedure and test-floor description expect it, and the notes
       key each grade's chain files by IDCODE.
     - the grade's bench IDCODE read, ``make bist-sim-900`` through the TAP, and the port
       comparison's allowed difference
   * - S4
     - Stage registers of neighbouring skew groups sit side by side, so a chain ordered
       by placement alone would hop between clock groups many times in shift, each hop
       needing hold buffers at the fast corner.
     - moderate
     - Chains are ordered by placement within a skew group before they move to the next.
       The grade's loop closed without skew groups (runs/grade_900.rst), so no group was
       built and the chains keep the released ordering.
     - the grade's run record (the loop's stage slacks and the hold-buffer share in shift);
       ``make hold-classes-900`` and the grade's chain files

Release 1.6 reset and TAP repairs
---------------------------------

The repaired RTL and its constraints were reviewed once in the same way, against the rules
that the repairs restate: only an Update-DR starts BIST, nothing that the bus drives after
the fall of ``hresetn`` reaches the core, the first transfer after ``hresetn`` is taken,
and an ERROR answer never goes with a stored word. The reviewer timed the routed top's
paths from ``hresetn`` and ``hwdata`` at SS and FF and simulated the TAP cases. The
first-transfer cases, ``hreadyout`` from the fall (103 ps of the 215 ps inside the block)
and the core's refusal in reset gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With the request raised at the end of the first data-phase cycle, a fall of
       ``hresetn`` about 135 to 210 ps before that edge at SS (70 to 115 ps at FF) reached
       the request flop after the edge, through 165 to 215 ps of logic, while the master's
       zeroed ``hwdata`` had already reached the data registers through 111 to 174 ps. The
       core then stored a word of zeros, and a cut STATUS clear could clear bits that the
       master did not write.
     - serious
     - The request rises one cycle later, from REQUEST_HOLD, and only with the pin still
       high, so it always goes with registers that loaded a whole ``hclk`` period before
       the fall. The data phase ends in the cycle in which the released acknowledge is
       seen, which keeps every data-phase bound.
     - ``fabric_edges`` (falls up to 4.95 ns send nothing, later ones store the master's
       word) at RTL and in sign-off's gate simulation; the bench's data-phase bounds
   * - T2
     - A TMS reset from Shift-DR or Pause-DR with MBIST_CTRL loaded and a 1 shifted in
       passes Update-DR and started BIST. The same follows a power-up with ``trst_n``
       held high, which no document forbade.
     - serious
     - The start also needs TMS low in Update-DR, as on the way to Run-Test/Idle, which
       every step of the BIST procedure takes. The integration notes require ``trst_n``
       asserted at power-up.
     - ``tap_start`` case 5 (a TMS reset from Pause-DR); the BIST procedure through the
       TAP in ``make bist-sim``
   * - T3
     - A start that rises in the second or third ``clk`` cycle after the core leaves reset
       is taken, where the documents said the first three cycles ignore one.
     - minor
     - The documents now say what the logic does: a start that is already high at the
       core's first edge out of reset only loads the reference, and a later rise is taken.
     - none by a bench run; the interface's Memory BIST section
