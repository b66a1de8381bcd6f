Area recovery
=============

Release 1.0 placed 166,182 instances (4 x 34,904 + 26,566) against the requirements'
estimate of about 119,000. This record covers where the cells went, the changes tried for
release 1.1 with their cells before and after, and what was kept. Every change keeps the
results at every port bit for bit and cycle for cycle. The testbench, the reference model,
the macro models and the tables are the released ones.

Where the cells went
--------------------

The figures are from release 1.0's synthesized netlists and ``make size-breakdown``
(doc/spec.rst, section Size, in its release 1.0 form), and from our own counts of the
same netlists.

* Inverters. ASAP7's flip-flops (``DFFHQNx1``, and the scan flop ``SDFHx1`` swapped in
  after the floorplan) have only an inverted output, and synthesis keeps every register's
  polarity, which equivalence and sign-off's register pairing need. A register whose value
  is read true therefore costs an inverter unless the logic behind it absorbs one. The
  partition held 7,624 inverters in 32,067 cells, 3,765 of them right after a flip-flop and
  1,782 between two flip-flops with no logic in between. The top held 6,326 inverters in
  19,413 cells, 5,668 of them right after a flip-flop. This was the largest single waste
  and it ran through every unit.
* Lane front end, 9,487 cells a lane. The decay (5,170 a lane) evaluates three quadratic
  table interpolations (exp with 32 segments and coefficients of 26, 23 and 16 bits, the
  square root with 16 segments, K with 64), the 17 x 8 product of r and L, their
  coefficient multipliers of up to 24 x 18 bits and the 17 x 17 product of the root and K.
  These widths and tables are fixed by the reference model, bit for bit, so they stay.
  The two sigmoids (1,824 a lane) are the same kind of logic. The operand delays (943
  cells a lane, 471 registers) only hold x, g_i, L and g_r for 10, 8, 6 and 4 cycles, and
  nearly every one of those registers had an inverter behind it.
* State loop, 5,120 cells a lane. The multiply-add itself is what the function needs. Each
  lane also carried a control pipeline of about 270 registers (valid, first, last, load,
  clear, sequence and channel over 18 stages), although both lanes of a partition work on
  the same beat in every cycle, and held its state words in read and write-back registers
  with hold multiplexers and an enable for each channel position.
* ``op_sched``, 6,638 cells. The pin register, the two skid entries, the dispatch register
  and the distribution registers each carry the 398-bit beat. The skid buffer is needed
  for the registered ready, but every copy between these registers cost an inverter, and
  the 584 distribution bits into the partitions' pins another.
* ``kv_ring``, 11,433 cells. Each pair registers the 256-bit write bus and the 256-bit
  gather, and every hop from pair to pair cost an inverter. Each of the eight collars
  compared its 256 read bits with an XOR against the background before the OR.
* Layout at the top, 7,165 instances over synthesis. The final netlist held 1,912 buffers
  of timing repair (most of them kept from the timing-driven placement), 1,667 of slew and
  load repair, of which the router's repair at global route had added 1,313 on nets over
  the partitions against crosstalk, which no limit asks for, and 1,815 hold buffers.
* Layout in the partition, 2,840 instances over synthesis, 1,886 of them hold buffers, 803
  of those on the inputs of the three macros.

Changes
-------

Each change was judged at synthesis (cells and the estimated slack of the clock) and, for
the layout changes, at the routed flow's figures. Synthesis counts in this table are at the
default effort, as each change was made, except where noted.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Change
     - Level
     - Cells or instances
     - Kept
   * - Shared beat control: one control pipeline (``rglru_beat_ctrl``) drives both lanes
     - partition
     - 32,067 to 31,439 cells
     - yes
   * - Operand delays, alignment registers and the lane pad alternate in polarity
       (``rglru_delay``); result registers hold complements
     - partition
     - 31,439 to 29,974
     - yes
   * - Write-back, result, loop stage 2 and decay pass-through registers hold complements
     - partition
     - 29,974 to 29,898
     - yes
   * - State words in rings of four that turn with the phase, in place of held words
     - partition
     - 29,898 to 29,456
     - no: taken back for power (below)
   * - ``res_y`` back to a true register, since its complement read as ones before reset
       at the top's pins (the port trace comparison caught it)
     - partition
     - 29,456 to 29,485
     - yes (a fix)
   * - Loads and write-backs travel as one flag each, ``res_chan[1:0]`` from the phase
     - partition
     - 29,485 to 29,399
     - yes
   * - Write-back word taken from the last four loop results
     - partition
     - 29,399 to 29,262
     - no: taken back for power (below)
   * - Stage 3 magnitude and the decay's fraction hold complements
     - partition
     - 29,262 to 29,076
     - yes
   * - ``a`` and the pad complemented; decay offsets or ``q_exponent_2`` complemented;
       the x delay ending on a true stage
     - partition
     - +114, +41, +60, +19
     - no
   * - Decay word register without its enable
     - partition
     - about -100
     - no: the deselected macro's unknown read data would reach the front end
   * - Collar compare as ``expected ? ~&read : |read``
     - top
     - 19,413 to 18,704
     - yes
   * - Odd ring pairs hold write data and addresses inverted
     - top
     - 18,704 to 18,152
     - yes
   * - Scheduler's pin register and skid entries hold the beat inverted, behind an
       inverting select; ``op_ready`` gets a flip-flop of its own
     - top
     - 18,152 to 17,219
     - yes
   * - Distribution registers hold the complement of the partitions' pins
     - top
     - 17,219 to 16,086
     - yes
   * - Ring pin register and skid inverted; ``kv_ready`` gets a flip-flop of its own
     - top
     - 16,086 to 15,328
     - yes
   * - One BIST write-data select per pair; gather registers in either polarity; BIST
       select ahead of the pair register
     - top
     - 0, 0, +485
     - no: synthesis already shared the select, and absorbed no inversion into the
       three-way gather select
   * - Synthesis at high effort
     - both
     - partition 32,067 to 30,876 and top 19,413 to 18,795 on the release RTL; 29,076 to
       27,970 and 15,328 to 15,206 on the new RTL
     - yes
   * - Partition macros clocked 40 ps ahead of their drivers, as at the top, and hold
       repair on missed ends only, with the delay cells
     - partition
     - 34,904 to 33,812 placed on the release netlist (hold buffers 1,886 to 845)
     - yes
   * - The router's crosstalk cures over blocks turned off (tools/pnr_hook.tcl)
     - top
     - 25,654 to 24,789 placed
     - yes
   * - Global placement keeps none of its timing buffers
     - both
     - partition 32,712 to 32,453, top 20,679 to 19,966 placed
     - yes

Power
-----

The first layout with every change above (whole sign-off of the partition on commit
``8f8c7c8``) read 27.72 mW for the partition on the sign-off workload, against 27.50 mW in
release 1.0, which this release must not exceed. Sign-off's power by instance showed where
the rise came from:

==============================================  ============  ============
Registers (both lanes)                          release 1.0   rings
==============================================  ============  ============
read and write-back words, result register      0.59 mW       ..
read rings and the last four results            ..            1.00 mW
control pipelines (two lanes, then shared)      0.52 mW       0.21 mW
==============================================  ============  ============

The rings turn in every cycle, so all 256 bits of a lane's words switch with the data,
where the held words load once a run and change one position a beat. The shared control
saves 0.31 mW, but the rings cost 0.41 mW. Both ring changes were taken back, with the
write position now taken from the phase counter as the result's channel position already
is: 567 more cells a partition (28,537 synthesized, 30,046 placed) and 27.34 mW
(``signoff run --only power`` on that layout). Giving setup slack back for power by
``repair_timing -recover_power`` with a 30 ps margin moved no cell area and was dropped.

The inverter counts of the final netlists (synthesis at high effort): 5,356 inverters in the
partition's 28,537 cells, 1,867 of them after a flip-flop and 58 between two flip-flops,
and 3,025 in the top's 15,206 cells, 2,210 of them after a flip-flop. Most of those left
drive logic that needs the true value, such as the gather's three-way select and the
multipliers' inputs.

Checks on the changed RTL
-------------------------

* The locked testbench passes every run at both levels (sign-off ``bench``, 12 runs).
* ``make port-compare`` traces every bench run at the bench's own signals, which carry
  every pin of the design, on this checkout and on release 1.0's RTL taken from git, and
  compares digests of each signal's changes. It passes on the final RTL, 12 of 12 runs
  equal. Run on commit ``08e4b19`` (the complemented ``res_y`` register above, which read
  as ones at the top's pins between power-up and the first reset) it reported
  ``PORTS DIFFER`` on ``res_y`` in every run.
* Equivalence of the placed partition with its RTL and sign-off's ``rtl`` check pass. The
  ``rtl`` check now lists the beat control pipeline and ``valid_d2`` with the lanes under
  ``[[retimed]]``, since synthesis numbers the unpacked arrays differently from the RTL
  reader, and 321 of 1,636 compare points rest on its random runs (64 runs of 20,000
  cycles, no difference).
* Mutants: partition 28 of 30 and 20 of 20 control, top 30 of 30 and 18 of 20 control
  (tb/README.rst lists the survivors). Coverage: partition 97.8% of lines and 97.3% of
  branches, top 98.5% and 95.9%.

Not tried
---------

* Restructuring the skid buffers. Fewer entries would need a ready that looks one cycle
  ahead, and would change when ``op_ready`` and ``kv_ready`` fall.
* A square root or exponential of another form. The tables and widths give the released
  results bit for bit.
* Scan stitching that follows the clock tree's leaves, which might cut some of the hold
  buffers on the scan path.
