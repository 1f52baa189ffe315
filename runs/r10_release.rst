r10: release 1.0
================

Run r10 is ``signoff run signoff/marialite_ts.toml --release`` at commit 588d76f, on the build of run r09, from 04:33 to 04:52 UTC.
The commit adds the record of r09 and its figures to r09's commit eda2a31, the fix of the view check (fa692e6) and the documents, and changes nothing that the build reads.
With ``--release`` nothing may be open, and only the design's own bench counts for the mutants. The project has no other bench.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  crossings    8 of 8 items passed, 268 s
   PASS  routing      6 of 6 items passed, 306 s
   PASS  parasitics   3 of 3 items passed, 358 s
   PASS  electrical   19 of 19 items passed, 358 s
   PASS  corners      12 of 12 items passed, 360 s
   PASS  slack        39 of 39 items passed, 360 s
   PASS  power        7 of 7 items passed, 580 s
   PASS  bench        19 of 19 items passed, 605 s
   PASS  lvs          10 of 10 items passed, 620 s
   PASS  macros       7 of 7 items passed, 672 s
   PASS  rtl          6 of 6 items passed, 709 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  clocks       34 of 34 items passed, 805 s
   PASS  constrained  19 of 19 items passed, 805 s
   PASS  exceptions   3 of 3 items passed, 806 s
   PASS  sdc          26 of 26 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 809 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 980 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS marialite_ts: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check found all 23 figures within 2% of ``runs/signoff.csv``, which r09 wrote, and the mutants check drew the same two survivors as r09 (``ts_queue_manager.sv:261`` and ``:165``), within its bars.

Not run or not checked in this release, as sign-off's notes say:

- The kit's extra DRC rules, which sign-off leaves out of a release of over 10,000 cells. They ran in r09 and passed.
- Metal density, in r09 and here. The block has filler cells but no metal fill, so the chip's fill must cover the L.
- The inside of the SRAM macro in DRC and LVS, which are the kit's own layouts.
- Equivalence and the RTL comparison with ``scan_en`` and ``test_mode`` other than 0. The own shift simulation runs every chain instead.
- Glitch power, since the activity comes from a simulation without cell delays.
