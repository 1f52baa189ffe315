r19: release 1.2
================

Run r19 is ``signoff run signoff/marialite_ts.toml --release --out build/signoff/release -j 8`` at commit 208470b, in a clean clone whose ``build/`` is the build of run r18, from 04:49 to 05:29 UTC.
Commit 208470b adds documents and records to r18's commit f6436bd and changes nothing that the build reads.

::

   PASS  frozen       6 of 6 items passed, 512 s
   PASS  slack        39 of 39 items passed, 513 s
   PASS  clocks       34 of 34 items passed, 1072 s
   PASS  lvs          10 of 10 items passed, 1679 s
   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  ir           2 of 2 items passed, 2313 s
   PASS  drc          3 of 3 items passed, 2375 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS marialite_ts: 31 passed; not applicable: rebuilt, levels, faults

All 31 checks passed, the other 22 (lock, design, size, structure, placement, antenna, bench, equiv, crossings, parasitics, electrical, corners, grid, coverage, rtl, exceptions, constrained, sdc, macros, power, routing, gatesim) among them.
The record check held all 23 figures of ``runs/signoff.csv``, as renewed by r18, within its tolerance.
The release run leaves out the kit's extra DRC rules at this size and does not check metal density, as r10 and r13 did.
CI (``.ci/run`` in a clean clone with an empty HOME) passed at the same commit.
