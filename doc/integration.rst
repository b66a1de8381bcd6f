Chip integration
================

The chip places eight copies of ``rglru_top``, one beside each matrix-engine cluster. Each
copy is a hard block of 376.92 x 295.92 um that holds the four hardened partitions, the
window ring of eight macros and the top logic, and is fed from the chip's bumps through an
M8 and M9 mesh of its own. Operands and ring writes enter on the west edge, results and the
window stream leave on the east edge, and the clocks, resets, AHB-Lite port, TAP and scan
pins stand on the north edge. The south edge has no pins.

The figures come from the layouts of release 1.3, their sign-off at both levels and the
project checks on them (run ``rel-1.3-record``, runs/release_1_3.rst), unless a table names
another source. Release 1.6's top is a new layout with the same outline, pins and floorplan
(runs/release_1_6.rst). The views the chip reads (GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode
and the scan chain description) are written by ``make handoff`` into ``build/handoff/`` and
are listed in the hand-off notes.

Instantiation
-------------

The module is ``rglru_top`` and it has no parameters. The partitions' ``LANES`` stays at its
default of 2 and is built into the hardened views, so the chip overrides nothing. The ports
and their protocols are given in the Interface document. By group:

=====================  ======  =====  ===============================================
Group                  Clock   Edge   Ports
=====================  ======  =====  ===============================================
operands               clk     west   ``op_*``
ring commands          clk     west   ``kv_*``
results                clk     east   ``res_*``
window stream          clk     east   ``win_*``
AHB-Lite registers     hclk    north  ``hsel`` to ``hresp``
TAP                    tck     north  ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
clocks and resets              north  ``clk``, ``rst_n``, ``hclk``, ``hresetn``
scan                   clk     north  ``scan_in``, ``scan_out``, ``scan_en``,
                                      ``test_mode``
=====================  ======  =====  ===============================================

Each copy needs its own ``hsel`` and decodes a 4 KiB window of its own (12-bit ``haddr``).
The netlist has no supply ports. VDD and VSS are the M9 pins of the LEF and the GDS.

Outline and orientation
-----------------------

The die is 376.92 x 295.92 um (111,538 um2, sign-off ``placement``, release 1.3). The block's
origin is the lower-left corner of its die in orientation N, and every position in this note
is measured from it in N. The partitions stand in a row along the south edge and the band
with the ring and the top logic lies above them, from y = 171.72 um to the north edge.

The block was laid out and signed off in N. It must not be rotated by 90 degrees, which
would turn the M4 and M5 pins and the M8 and M9 straps across their layers' directions. The
three mirrored orientations keep every layer's direction and were not checked.

===========  ==========================  ==================  ===========================
Orientation  Origin x                    Origin y            Bump sites
===========  ==========================  ==================  ===========================
N            on the 0.048 um grid        on the 0.048 um     as in the bump table
                                         grid
FS           on the 0.048 um grid        on the 0.048 um     VDD and VSS exchanged
                                         grid
FN           0.024 um off the grid       on the 0.048 um     VDD and VSS exchanged
                                         grid
S            0.024 um off the grid       on the 0.048 um     as in the bump table
                                         grid
===========  ==========================  ==================  ===========================

The origin grid keeps the pins on the kit's M4 and M5 tracks (0.048 um pitch, 0.012 um
offset from the chip's origin). The width is exactly 7,965 track pitches and the height
6,187.5, which is why only a mirror about the vertical axis moves the origin by half a
pitch. The bump sites are symmetric in the outline, so every orientation keeps them on one
50 um grid. A single mirror puts a VSS bump where an N copy has a VDD bump, and a mirror about
the vertical axis puts each bump's own strap on the other side of its centre.

Pins
----

Every signal pin is a 0.024 x 0.288 um rectangle on the die edge, centred on a track of its
layer and at least two tracks from the next pin. West and east pins are on M4 and north pins
on M5, so the chip reaches them from outside the outline along the layer's direction. Each
bus is spread in bit order between its first and last position. ``scan_in[i]`` and
``scan_out[i]`` stand side by side at (i + 0.5)/24 of the width, between the other north
pins.

The tables of pins, straps and bump sites are generated from the final DEF and the
floorplan's bump files of release 1.3::

   python3 scripts/pin_map.py build/rglru_top/final/rglru_top.def \
     --bumps build/rglru_top/floorplan --update doc/integration.rst

The script stops on an unparsed line, a pin off every edge and straps of uneven pitch or
width. It was seen to stop on a copy of the DEF with ``clk`` moved 1 um into the die, and on
a bump file with a line in the wrong format.

.. generated by scripts/pin_map.py: pins

West edge, 659 pins, positions in y (um):

============  ===  ====  =====  =======  =======  =====
Port          Dir  Pins  Layer  First    Last     Pitch
============  ===  ====  =====  =======  =======  =====
``op_chan``   in   8     M4     171.804  173.100  0.185
``op_clear``  in   1     M4     173.292  173.292
``op_first``  in   1     M4     173.484  173.484
``op_gi``     in   128   M4     173.676  197.388  0.187
``op_gr``     in   128   M4     197.580  221.340  0.187
``op_last``   in   1     M4     221.532  221.532
``op_ready``  out  1     M4     221.676  221.676
``op_seq``    in   2     M4     221.868  222.060  0.192
``op_valid``  in   1     M4     222.252  222.252
``op_x``      in   128   M4     222.444  246.156  0.187
``kv_cmd``    in   2     M4     246.348  246.540  0.192
``kv_data``   in   256   M4     246.732  294.396  0.187
``kv_ready``  out  1     M4     294.540  294.540
``kv_valid``  in   1     M4     294.732  294.732
============  ===  ====  =====  =======  =======  =====

East edge, 398 pins, positions in y (um):

=============  ===  ====  =====  =======  =======  =====
Port           Dir  Pins  Layer  First    Last     Pitch
=============  ===  ====  =====  =======  =======  =====
``res_chan``   out  8     M4     171.852  174.060  0.315
``res_seq``    out  2     M4     174.348  174.636  0.288
``res_valid``  out  1     M4     174.972  174.972
``res_y``      out  128   M4     175.260  214.572  0.310
``win_data``   out  256   M4     214.860  293.772  0.309
``win_first``  out  1     M4     294.060  294.060
``win_last``   out  1     M4     294.396  294.396
``win_valid``  out  1     M4     294.684  294.684
=============  ===  ====  =====  =======  =======  =====

North edge, 145 pins, positions in x (um):

=============  ===  ====  =====  =======  =======  ======
Port           Dir  Pins  Layer  First    Last     Pitch
=============  ===  ====  =====  =======  =======  ======
``hclk``       in   1     M5     1.308    1.308
``hresetn``    in   1     M5     1.740    1.740
``hsel``       in   1     M5     2.220    2.220
``haddr``      in   12    M5     2.652    7.692    0.458
``scan_in``    in   24    M5     7.788    368.844  15.698
``htrans``     in   2     M5     8.124    8.556    0.432
``scan_out``   out  24    M5     8.220    369.276  15.698
``hwrite``     in   1     M5     9.036    9.036
``hsize``      in   3     M5     9.468    10.380   0.456
``hready``     in   1     M5     10.860   10.860
``hwdata``     in   32    M5     11.292   25.404   0.455
``hrdata``     out  32    M5     25.836   39.948   0.455
``hreadyout``  out  1     M5     40.380   40.380
``hresp``      out  1     M5     40.860   40.860
``tck``        in   1     M5     41.580   41.580
``tms``        in   1     M5     42.588   42.588
``tdi``        in   1     M5     43.596   43.596
``tdo``        out  1     M5     44.556   44.556
``trst_n``     in   1     M5     45.564   45.564
``rst_n``      in   1     M5     46.572   46.572
``scan_en``    in   1     M5     47.580   47.580
``test_mode``  in   1     M5     48.588   48.588
``clk``        in   1     M5     188.460  188.460
=============  ===  ====  =====  =======  =======  ======

.. end of generated pins

Power
-----

The block owns its grid from the M9 straps down. M8 and M9 carry straps of 1.6 um that
alternate VDD and VSS every 5 um over the whole die, so each rail has one strap every 10 um
on both layers, and the two layers are cut to each other at a 0.114 um pitch. M7 straps land
on the partitions' M6 supply pins, and the rails, M5 and M6 feed the band's cells. The
derivation and the drop analysis are in the Floorplan and placement document, section Power
grid.

.. generated by scripts/pin_map.py: supply

===  =====  ==========  ======  =====  ===================  ======  ==================
Net  Layer  Direction   Straps  Width  Centres (um)         Pitch   Extent (um)
===  =====  ==========  ======  =====  ===================  ======  ==================
VDD  M8     horizontal  28      1.600  y 15.460 to 285.460  10.000  x 1.664 to 374.624
VDD  M9     vertical    36      1.600  x 15.960 to 365.960  10.000  y 1.071 to 294.849
VSS  M8     horizontal  29      1.600  y 10.460 to 290.460  10.000  x 1.216 to 375.392
VSS  M9     vertical    37      1.600  x 10.960 to 370.960  10.000  y 1.071 to 294.849
===  =====  ==========  ======  =====  ===================  ======  ==================

.. end of generated supply

The chip's bumps alternate VDD and VSS on a 50 um grid, one at the centre of each 50 um
square that tiles the die, which gives eight columns and six rows over each copy. A pair of
straps is centred on every bump row and column. A VDD bump must connect to the strap 2.5 um
east of its centre and a VSS bump to the strap 2.5 um west of it, and to nothing else. The
drop analysis fed each bump at points every 2 um along 16 um of that strap, centred on the
bump row.

.. generated by scripts/pin_map.py: bumps

===============  =================================  =================================
Bump row y (um)  VDD straps at x (um)               VSS straps at x (um)
===============  =================================  =================================
22.960           15.960, 115.960, 215.960, 315.960  60.960, 160.960, 260.960, 360.960
72.960           65.960, 165.960, 265.960, 365.960  10.960, 110.960, 210.960, 310.960
122.960          15.960, 115.960, 215.960, 315.960  60.960, 160.960, 260.960, 360.960
172.960          65.960, 165.960, 265.960, 365.960  10.960, 110.960, 210.960, 310.960
222.960          15.960, 115.960, 215.960, 315.960  60.960, 160.960, 260.960, 360.960
272.960          65.960, 165.960, 265.960, 365.960  10.960, 110.960, 210.960, 310.960
===============  =================================  =================================

48 bumps, each fed over 16.000 um of its strap.

.. end of generated bumps

The current per rail is the power over 0.70 V, the supply at which sign-off prices the power
and runs the drop analysis (typical corner). The higher peak is the prefill with the ring
streaming, which sign-off's workload runs. BIST on all 20 macros draws less. The current per
bump is the even share of the 24 bumps of a rail, not a figure of the analysis.

======================================  ========  ==========  ========  =======================
Load                                    Power     Per rail    Per bump  Source
======================================  ========  ==========  ========  =======================
prefill with the ring streaming         188.0 mW  268.6 mA    11.2 mA   sign-off ``power``,
(workload, 800 MHz)                                                     release 1.3
BIST on all 20 macros                   168.0 mW  240.1 mA    10.0 mA   ``make ir-sum`` on the
                                                                        release 1.3 layout
1.25 x the higher peak                  235.0 mW  335.7 mA    14.0 mA   1.25 x the workload
======================================  ========  ==========  ========  =======================

The workload figure holds each partition at 27.2 mW, priced from its Liberty view, which
carries the power of its own sign-off (doc/handoff.rst). Eight copies
draw 2.15 A per rail at the workload and 2.69 A at 1.25 x peak.

The specification's drop limit is 3% per rail at 1.25 x the higher peak. It gives the
partition 0.4% and the top 2.0% at peak, 2.4% in all, which is 3% / 1.25. At 1.25 x peak the
block's two shares therefore fill the whole 3%, and the chip's side of the bump (package,
bumps and their vias to M9) gets no share by allocation. The block's analyses start at the
bump feed points with ideal supplies there, so what it leaves for the chip is the difference
between 3% and its measured drop:

==================================  =============  ============  ============
Drop at 1.25 x peak                 Share          VDD           VSS
==================================  =============  ============  ============
partition                           0.5%           0.186%        0.210%
top                                 2.5%           2.064%        2.155%
block                               3.0%           2.251%        2.365%
left for the chip's side            0              0.749%        0.635%
                                                   (5.2 mV)      (4.4 mV)
==================================  =============  ============  ============

The measured drops are sign-off ``ir`` of the partition (0.149% and 0.168% at its workload)
and of the top (1.651% and 1.724%), summed and scaled by ``make ir-sum``. The chip's drop up
to the bump must stay within 0.63% (4.4 mV) on either rail for this layout. A
later layout may leave less, and none if it uses its full shares.

Clocks
------

====== ============ ============== ====== ====== ====== ============
Clock  func, bist   shift,         SS     TT     FF     Spread at SS
                    capture
====== ============ ============== ====== ====== ====== ============
clk    1.25 ns      10 ns          341 ps 255 ps 207 ps 20.7 ps
hclk   2.5 ns       10 ns          358 ps 266 ps 211 ps 1.3 ps
tck    20 ns        20 ns          100 ps 77 ps  63 ps  4.0 ps
====== ============ ============== ====== ====== ====== ============

The SS, TT and FF columns are the latency from the clock pin to the block's port registers,
the mean clock arrival at the registers that touch a pin, and the spread is the largest
distance of one of them from that mean (sign-off ``clocks``, release 1.3, the same in every
mode). The port budgets count from that mean arrival, so the chip's tree must take each
clock pin as a sink with this latency behind it and bring the registers at the chip's end of
every port to the same arrival.

In func and bist the three clocks are asynchronous to each other. Every crossing inside the
block ends in a synchronizer or a held handshake word, so the chip needs no phase relation
between them. ``tck`` stays asynchronous in every mode.

In shift and capture ``clk`` and ``hclk`` come from one 100 MHz tester waveform (rising edge
at 0, falling at 5 ns), and the block times their crossings as synchronous. Sign-off timed
those modes with both pins on the same edge. The least hold slack there is +6.0 ps (flat
timing at FF, project checks on the release 1.3 layout), on top of 10 ps of hold uncertainty, and
any skew between the two pins comes off it. ``hclk`` has the longer latency because a delay
chain at its root brings its registers to the arrival of the ``clk`` registers.

Resets
------

``rst_n`` may be asserted and released at any time. It passes through a three-stage
synchronizer on ``clk`` for assertion as well as release, so ``clk`` must run for the whole
minimum length. ``hresetn`` follows AHB-Lite. It may be asserted at any time and must be
released on an ``hclk`` edge, because it reaches the fabric logic with no synchronizer and
is timed as an AHB-Lite input (see Port budgets). ``hclk`` must run while it is low, since
the fabric registers are reset at an ``hclk`` edge. No order between the resets is
required.

========  ==============  ==================================================================
Reset     Minimum         At the block
========  ==============  ==================================================================
rst_n     16 clk cycles   top's core logic in reset within three ``clk`` cycles and the
                          partitions through a registered reset after it, ``op_ready``
                          and ``kv_ready`` low one cycle before, memory contents kept
hresetn   8 hclk cycles   AHB registers in reset at the first ``hclk`` edge at which the
                          pin is low, ``hreadyout`` high from the fall and throughout the
                          reset, transfers taken from the first cycle after the release
trst_n    1 tck cycle     TAP controller, instruction register and BIST start reset
                          directly, with no synchronizer
========  ==============  ==================================================================

The minimum lengths and what each reset does alone are given in the Interface document,
section Resets. ``make reset-sim`` ran release 1.6's routed netlists of both grades from X
with exactly these lengths, together and each alone, and saw no unknown output (runs
``rec-1.6`` and ``rec-1.6-900``).

* ``trst_n`` must be asserted at power-up, since the TAP has no power-on reset. ``tck`` may
  be parked while ``trst_n`` is low, at power-up too, and must be parked while ``trst_n``
  rises, because that release is not timed against ``tck``.
* Only an Update-DR of MBIST_CTRL with 1 that goes on to Run-Test/Idle starts BIST. The
  core takes only a rise of the TAP's start, which ``trst_n`` clears asynchronously, so
  neither ``trst_n`` nor a TMS reset nor a power-up value can start it. A start that rises
  while the core is in reset is not taken.
* The master's bus outputs must not change more than one ``hclk`` period before the fall of
  ``hresetn`` reaches the block. Within that, a transfer cut by ``hresetn`` never sends the
  core a word or a clear that the master did not write.
* With ``test_mode`` high the synchronizer of ``rst_n`` is bypassed and the pin resets the
  core logic directly, as the tester uses it in shift and capture. ``hresetn`` reaches the
  fabric logic directly in every mode, and ``test_mode`` stops it from forcing
  ``hreadyout`` high.

Port budgets
------------

The budgets below stand in the hand-off SDC and are derived in the Constraints document,
section Top budgets. Each is the time outside the block within one cycle, counted from the
mean clock arrival at the block's port registers. For an input it is the latest arrival at
the pin, and for an output the time the chip needs from the pin to its next edge. Every
minimum is 0, so an input must not change before the edge reaches the block's port
registers.

================================  ======  ===================  ===================
Ports                             Clock   func, bist (ps)      shift, capture (ps)
================================  ======  ===================  ===================
``op_*``, ``kv_*``                clk     500                  5000
``res_*``                         clk     560                  5000
``win_*``                         clk     625                  5000
AHB-Lite, ``hresetn``             hclk    1125                 5000
``scan_*``, ``test_mode``         clk     625                  5000
``tms``, ``tdi``, ``tdo``         tck     10000                10000
``rst_n``                         clk     1250, asynchronous   5000
``trst_n``                        tck     10000, asynchronous  10000, asynchronous
================================  ======  ===================  ===================

``tdo`` counts from the falling edge of ``tck``. In func and bist ``rst_n`` is bounded from
the pin to the first stage of its synchronizer and ``trst_n`` to the TAP's flops, with no
hold check on either. ``hresetn`` is an AHB-Lite input with a hold check in every mode. In
func and bist it also reaches ``hreadyout`` through one gate, so that path spends both AHB
budgets and keeps 2,500 - 1,125 - 1,125 - 35 = 215 ps inside the block.

Sign-off drove every input, clock pins included, from a ``BUFx2_ASAP7_75t_L`` at the pin and
loaded every output with 5 fF. The chip must drive each input from a cell at least that
strong close to the pin. 5 fF is one such buffer's input (0.52 fF at SS) and about 26 um of
wire at 0.17 fF/um (the wire estimate of the Constraints document), so each output needs its
first register or buffer within about 25 um of the pin. A weaker driver or a heavier load was
not timed.

Test
----

The block has 24 scan chains of 985 to 990 flops (``make chain-balance``). Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``. ``scan_in`` is changed in the low phase of ``clk``,
and ``scan_out`` changes after the rising edge of ``clk``. How the chip joins the 192 chains
of its eight copies is its own choice. Chain order, inversions and the pin levels in shift
and capture are given in the Scan chains and memory BIST document.

``scan_en`` and ``test_mode`` are not registered. They reach every scan flop and clock gate
of the block and its partitions through buffer trees, so the whole block shifts and captures
on the same edges. Both must be 0 in func and bist. ``test_mode`` is 1 in shift and capture,
and ``scan_en`` is 1 in shift and falls for exactly one capture pulse.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and every copy returns the
same IDCODE (0x4A1F_1001, or 0x4A1F_2001 in the 900 MHz grade). ``tdi`` and ``tms`` are
sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling edge. ``tdo`` is
always driven (0 outside Shift-IR and Shift-DR) and has no enable, so copies can be chained
``tdo`` to ``tdi`` but their ``tdo`` pins must never share a wire. ``trst_n`` is held low in
shift and capture, since the TAP's flops, the BIST start included, are off the chains.

Memory BIST runs March C- on the block's 20 macros at the core clock of 800 MHz, with
``test_mode`` and ``scan_en`` at 0 and ``rst_n`` high.

* Start. Load MBIST_CTRL (1000) into the instruction register, shift a 1 into its data
  register and pass Update-DR to Run-Test/Idle. Nothing else starts BIST (see Resets).
* Status. MBIST_STAT (1001) gives busy, done and the 20 fail flags in 22 bits, and the AHB
  register at offset 0x020 gives the same (bit 0 busy, bit 1 done, bits 27:8 fail flags).
* Duration. About 2,600 ``clk`` cycles, and done came 3,980 ns after the start in
  ``make bist-sim`` on the routed netlists.
* After BIST every macro word is 0, so the decay stores must be loaded again and every
  sequence must start with ``op_clear``.
* Software waits for done (bit 1 of the AHB BIST register, or of MBIST_STAT) before it
  loads the decay stores again, as March C- already requires, since it leaves every word
  at 0. From release 1.4 a DECAY_DATA write made while BIST is busy, its drain included,
  gets an ERROR response, stores nothing and leaves DECAY_ADDR as it was. In releases 1.0
  to 1.3 such a write held the AHB bus until BIST ended, about 1,300 ``hclk`` cycles. A
  STATUS clear is taken at any time, BIST included.
* The data phase of a DECAY_DATA write lasts at most 19 ``hclk`` cycles without BIST and
  20 with it, and that of a STATUS write at most 10 (Interface document, section Decay
  writes).

Keep-outs
---------

* Signals route on M2 to M7 inside the block (sign-off ``routing``, no net above M7). M7 also
  carries the block's straps of 0.544 um on a 10.8 um pitch, and M8 and M9 carry its mesh
  over the whole die (table above).
* The chip routes nothing over the block on M1 to M9. Above M9 its bump layer may cross the
  block, and connects down only at the bump sites, each onto the M9 strap of its own net.
* We ask for a halo of 1.08 um around the die with no chip rows in it, the same halo that the
  top keeps around its partitions. That arrangement passed DRC in the top's sign-off.

The 900 MHz grade
-----------------

Release 1.5 is a second grade of the same block for chips whose core clock runs at
900 MHz. It has the same module, ports, pin positions, outline, bump sites and supply mesh,
so a chip can take either grade's views into the same place. The grades must not be mixed
within one copy, because their layouts, timing views, power views and chain files differ.

==========================  ================================  ================================
View or figure              800 MHz grade                     900 MHz grade
==========================  ================================  ================================
hand-off folder             ``build/handoff/``                ``build/900/handoff/``
``clk`` in func and bist    1.25 ns                           1.111 ns
``hclk``, ``tck``           2.5 ns, 20 ns                     2.5 ns, 20 ns
IDCODE                      0x4A1F_1001                       0x4A1F_2001
power views                 workload at 800 MHz over 1.6 GHz  workload at 900 MHz over 1.8 GHz
==========================  ================================  ================================

The port budgets of the table above are times outside the block and stay the same in ps,
because the neighbours' clock to output and the wires do not get faster with the bin. Inside
the block the grade therefore keeps 611 ps of the period at ``op_*`` and ``kv_*``, 551 ps at
``res_*`` and 486 ps at ``win_*``. ``rst_n`` is bounded to one core period (1111 ps) and the
scan pins keep half of it (555 ps) in func and bist. Shift and capture use the tester's
10 ns waveform in both grades. The grade's own figures (latencies, power, drop) are in the
run record of the grade (runs/grade_900.rst) and the README.

What was not checked at the chip's level
----------------------------------------

* Eight copies side by side. The drop of each copy was analysed alone, with ideal sources at
  its own 48 bump sites. Nothing between copies was analysed, neither the package current
  of all eight nor coupling across the gaps nor heat.
* The chip's own bumps, their vias to M9 and the package. The analysis is static and ends
  at the feed points. Dynamic drop and electromigration of the mesh and the bump vias were
  not checked against any limit.
* Coupling from chip wires. No chip wire was in the block's extraction, so wires that run
  along the edges into the pins are not in its timing.
* The chip's clock tree. The latencies above are the block's own. Skew between copies, jitter
  beyond the uncertainty of 35 ps for setup and 10 ps for hold, and the skew between ``clk``
  and ``hclk`` in shift and capture are the chip's to check.
* The SRAM views. The kit's macros have typical-only timing views, so every path through a
  macro is an estimate, timed with 10% derates in place of 5%. The macros' power is an
  estimate too, and so are the currents above.
* Corners. Power and drop were analysed at the typical corner only, so neither the leakage at
  FF nor the current at SS is known.
* Antenna. The kit has no antenna rules, so sign-off ran no antenna check, and chip wires
  that end on the block's input pins are unchecked.
* Whole-die DRC. The block's DRC ran on 234 of its 1,170 windows, with the ring macros as
  their abstracts. The chip's DRC of the merged GDS will be the first complete one.
* The switch of ``scan_en``. Every mode fixes it by case analysis, so its buffer tree was
  checked for transition and fan-out only, and the tester must allow it time to settle.
* The mirrored orientations, and the chip's connection of eight TAPs with one IDCODE.
