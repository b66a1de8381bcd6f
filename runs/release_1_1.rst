Release 1.1
===========

Release 1.1 is release 1.0 with area taken out at equal function, timing and limits
(runs/area_recovery.rst). Its layouts were built and judged twice: a whole sign-off with
``--record`` in the working checkout (``make signoff SIGNOFF_FLAGS=--record THREADS=6`` on
commit ``2c37786``, 67 minutes), and the
release run below on a clean clone.

Release 1.0 against 1.1
-----------------------

The figures are the sign-off command's and the project checks' on the layouts of each
release (release 1.0: runs/release.rst; release 1.1: the recording run).

===================================  ======================  ======================
Figure                               Release 1.0             Release 1.1
===================================  ======================  ======================
placed instances, partition          34,904                  30,046
placed instances, top                26,566                  19,885
placed instances, unit               166,182                 140,069 (-15.7%)
synthesized cells, partition, top    32,038, 19,400          28,508, 15,193
cell area, partition                 4,988.7 um2             4,592.9 um2
cell area, top                       3,894.9 um2             3,523.0 um2
die, partition                       87.48 x 171.72 um       85.32 x 169.56 um
                                     (15,022.1 um2)          (14,466.9 um2)
die, top                             382.32 x 297.0 um       376.92 x 295.92 um
                                     (113,549.0 um2)         (111,538.2 um2)
power on the workload, partition     27.50 mW                27.34 mW
power on the workload, top           189.40 mW               188.50 mW
setup at SS, partition, top          +54.9, +106.6 ps        +51.2, +138.4 ps
hold at FF, partition, top           +5.9, +8.4 ps           +5.3, +6.0 ps
flat timing, setup SS, hold FF       +45.3, +6.1 ps          +41.9, +5.5 ps
hold buffers, worst mode             3.30%, 3.38%            1.51%, 2.65%
static drop, partition (VDD, VSS)    0.160%, 0.231%          0.165%, 0.158%
static drop, top (VDD, VSS)          1.426%, 1.580%          1.625%, 1.735%
drop summed at 1.25 x peak           1.98%, 2.26%            2.24%, 2.37%
wire length, partition, top          135,329, 537,444 um     134,302, 519,000 um
scan chains                          1,032 to 1,037 flops    985 to 990 flops
===================================  ======================  ======================

Every limit holds at both levels and in flat timing, and both dies are smaller. The hold
margins are the thinnest figures: +5.3 ps in the partition and +5.5 ps in flat timing,
against the +5 ps that this release had to keep.

Sign-off of the recording run::

   SIGNOFF OPEN rglru_part (not signed off): 27 passed; open: gatesim
   SIGNOFF OPEN rglru_top (not signed off): 28 passed; open: levels

The one open item was the partition's ``macro_fault`` run in sign-off's gate simulation.
The bench and the macro models named a faulty macro by a piece of its RTL instance path,
and sign-off's gate simulation writes each macro of a flattened netlist under a name of its
own (``u_g_lane[0].u_lane.u_sram.u_mem`` for ``g_lane[0].u_lane.u_sram.u_mem``), so the
models placed no stuck bit inside a partition::

   fail final/test=macro_fault,...: fails from seed1, seed2, seed3, ones: BENCH FAIL
   MBIST_STAT 0000000000000022 after the BIST procedure, expected 0000000000084022

The run passed on the RTL (sign-off ``bench``), and in the top's gate simulation, where the
partitions are RTL. The top was open only because its ``levels`` check reads the
partition's verdict. At the time the item stood in signoff/pending as a 'tool:' row, with
``make bist-sim-fault`` in its place. The selection was then changed so that one entry
names the same macro in every view, and release 1.1 was signed off with it
(runs/fault_selection.rst).

Project checks of the recording run: hand-off built and checked, chain balance (0.51%),
scan shift and capture of both levels, reset on RTL and netlists, BIST through the TAP
(done 3,231 ns after the start, 20 of 20 pass) and its fault run, drop summed (pass),
flat timing (pass in every mode), design figures (SLVT 15.1% and 1.3%), hold classes, size
breakdown (after doc/spec.rst took the new tables), ``make port-compare`` (12 of 12 runs
equal to release 1.0 at every pin).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean clone of commit ``ebe09f8``
with an empty build folder took 72 minutes. It rebuilt both levels to GDS byte for byte as
in the recording run (DEF and GDS of both levels compared), built the hand-off views and
ran every project check. At the release bars nothing may be open, so the open row did
not hold there::

   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL rglru_part (not signed off): 29 passed; failed: gatesim
   PASS  goals        3 of 3 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL rglru_top (not signed off): 30 passed; failed: levels

The partition fails only the two gate-simulation items of its ``macro_fault`` run, and the
top only its ``levels`` check, which reads that verdict. The planted faults were caught and
the main figures lie within 2% of the recording run at both levels. Every project check
passed: chain balance, scan shift and capture of both levels, reset on RTL and routed
netlists, BIST through the TAP (20 of 20) and its fault run (flags 5 and 10), the drop sum
(2.24% VDD, 2.37% VSS at 1.25 x peak), flat timing (the same table as the recording run),
the design figures, hold classes and the size breakdown against doc/spec.rst. Later
commits change only documents and run records.

Release 1.1 was therefore not signed off by this run. The release run after the change of
the fault selection is in runs/fault_selection.rst.
