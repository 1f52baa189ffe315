r13: release 1.1
================

Run r13 is ``signoff run signoff/marialite_ts.toml --release`` at commit 584b80d, on the build of run r12, from 12:34 to 12:47 UTC.
The commit adds the record of r12 and the README to r12's commit 8814086, and changes nothing that the build reads.

::

   PASS  bench        19 of 19 items passed, 169 s
   PASS  slack        39 of 39 items passed, 392 s
   PASS  lvs          10 of 10 items passed, 559 s
   PASS  drc          3 of 3 items passed, 606 s
   PASS  mutants      2 of 2 items passed, 728 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS marialite_ts: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 30 checks passed, as in r10 for release 1.0.
The release run leaves out the kit's extra DRC rules at this size and does not check metal density, as r10 did. The extra rules ran and passed in r12.
