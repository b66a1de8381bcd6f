Release run
===========

Release 1.0 was signed off by ``make signoff SIGNOFF_FLAGS=--release THREADS=6`` on a clean
clone of commit ``1e70b69`` with an empty build folder. It synthesized both levels, ran
both layouts to GDS, built the hand-off views, ran the sign-off command at the release bars
at both levels and every project check, in 94 minutes. The DEF and GDS of both levels came
out byte for byte equal to those of the development runs named in README.md.

Sign-off::

   PASS  faults       1 of 1 items passed
   SIGNOFF PASS rglru_part: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  goals        3 of 3 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rglru_top: 31 passed; not applicable: frozen, antenna, rebuilt

The release bars leave nothing open, and ``signoff/pending`` is empty. The faults planted
in copies of the project, each caught by its own check:

========================================  ====================================  =====
Fault                                     Printed by the check                  Level
========================================  ====================================  =====
40 flops taken out of chain 0             ``CHAIN BALANCE FAIL``                top
two neighbouring top flops swapped        ``shift top: SCAN SHIFT FAIL``        top
two neighbouring partition flops swapped  ``shift part: SCAN SHIFT FAIL``       part
the ring's command head without reset     ``reset rtl: RESET X CHECK FAIL``     top
a read bit stuck in every state macro     ``bist pass: BIST FAIL``              top
========================================  ====================================  =====

Project checks in the same run:

==============================  ===========================================================
Check                           Result
==============================  ===========================================================
hand-off                        30 files (build/handoff/manifest.txt), SDC and view checks
                                pass
chain balance                   1,032 to 1,037 flops, spread 0.48%
scan shift                      pass, partition and flat top
scan capture                    pass, partition and flat top
four-state reset                pass, RTL and flat routed netlist
BIST through the TAP            pass, done 3,231 ns after the start; fault run flags 5 and 10
drop at 1.25 x peak             1.982% VDD, 2.263% VSS (limit 3%)
flat timing                     setup +45.3 ps SS, hold +6.1 ps FF, every mode
design figures                  hold buffers 3.30% partition, 3.38% top at most; SLVT 11.3%
                                and 2.8%; port skew -27.8 to +23.5 ps (45 ps allowed)
hold classes                    as runs/top_hold.rst, run 8
size breakdown                  4 x 34,904 + 26,566 = 166,182 placed instances, tables equal
                                to doc/spec.rst
==============================  ===========================================================

A rehearsal of ``.ci/run`` on a clean clone of the same commit, with an empty HOME, passed
6 of 6 steps in 14 minutes.
