r24: one make signoff of release 1.4 in a fresh clone
=====================================================

Run r24 is ``make -j2 signoff RUN=r24 NUM_CORES=6 SIGNOFF_RECORD=1`` at commit 65e7331 in a fresh clone with an empty build folder, from 11:54 to 15:20 UTC, as one command.
It built the flow to GDS, the hand-off views and the layout picture, release 1.0's database from commit 588d76f for the frozen comparison (side by side with the flow), and then ran sign-off, the own checks on sign-off's SPEF with their bad cases, the view checks, the strict antenna deck, the model check, the probe build with the witness runs, and the decap capacitance check.
The command ended with status 0, so every step passed and every bad case failed as it must.

Commit 65e7331 differs from run r23's flow commit db13bcf in documents, run records and the sign-off configuration only (5b89699 removed the ``cells_added`` goal), none of which is an input of a flow stage.

Sign-off
--------

::

   PASS  frozen       4 of 4 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  bench        19 of 19 items passed, 721 s
   PASS  slack        39 of 39 items passed, 808 s
   PASS  ir           2 of 2 items passed, 1618 s
   PASS  mutants      2 of 2 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 2797 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marialite_ts: 30 passed; not applicable: rebuilt, levels, faults, record

The excerpt shows nine of the report's 34 check lines; of the others, ``rebuilt``, ``levels`` and ``faults`` read N/A and the rest PASS, as the summary line says.
``--record`` wrote ``runs/signoff.csv`` again, and the file came out unchanged.

Against run r23
---------------

The build was compared with r23's build folder, which was still on the machine:

- the final DEF, the final netlist, the stitched netlist and the routed database ``8_route.odb`` are equal to r23's byte for byte;
- the final SPEF files differ only in their ``*DATE`` line, and the GDS only in its header's time stamp;
- the layout picture is equal to ``runs/layout_r23_routed.png`` byte for byte;
- every figure and every item text of sign-off's report (``report.json``) equals that of r23's second sign-off, apart from the checks' run times, the build folder's name in three texts, the GDS digest and the RTL simulation time (36.9 s here, 25.7 s in r23);
- the clock report's tables at both corners are r23's (core clock 2.199 ns insertion and 0.434 ns skew at the slow corner, 0.969 and 0.171 ns at the fast corner; lane clocks at most 1.009 and 0.210 ns).

So r24 shows that ``make signoff`` in a fresh clone rebuilds release 1.4 as r23 signed it off, and the figures of release 1.4 in the README and the integration notes stand for both runs.

Not run
-------

``signoff run --release`` was not run, since the slot latency miss stands in ``signoff/pending`` and the release bars allow nothing open.
