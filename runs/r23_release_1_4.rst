r23: sign-off of release 1.4
============================

Run r23 is the flow of commit b9b9df6's RTL with the build fix of db13bcf, made from a fresh clone with an empty build folder at six threads (``make -j2 gds layout-image views release-1.0 NUM_CORES=6`` at db13bcf, 06:22 to 08:18 UTC), followed by the steps of ``make signoff RUN=r23 NUM_CORES=6 SIGNOFF_RECORD=1``, run side by side by hand instead of one after the other: ``signoff run signoff/marialite_ts.toml --record`` at commit d8215a3 (08:19 to 09:04) and again at 5b89699 (09:04 to 09:45), the view checks and the strict antenna deck beside the first, the own checks on its SPEF, and the model check, probe build and witness runs during the flow.
Commits db13bcf and d8215a3 differ from b9b9df6 in documents, the bench, the make files and the sign-off configuration only, none of which is an input of a flow stage.
Release 1.0's database for the frozen comparison was built in the same clone from commit 588d76f.

The RTL change mends three faults, each shown by a check of the bench that fails on release 1.2's RTL (commit 685a877) and passes here:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bench check
     - Result on release 1.2's RTL
   * - ``deskew``: lone marker with bit 30 flipped, then four timeframes
     - ``wrong marker number: lane 0 FRAGMENTS is 2, expected 6``, and ``MARKERS_DISCARDED`` 4 on every lane
   * - ``deskew``: 300 random words on lane 3, lane disabled, then lanes 0 to 2
     - ``after noise on lane 3: lane 0 FRAGMENTS is 0, expected 3``
   * - ``deskew``: numbering restarted from 0x4000_0003 at 0, then every lane disabled and enabled
     - ``restarted numbers: lane n FRAGMENTS is 4, expected 11``
   * - ``errors``: back-to-back short fragments that overflow a lone lane's buffer
     - ``elastic buffer loss: lane 2 DECODE_ERRORS is 2, expected 0``
   * - ``errors``: words after the queue's cut (no page, 769th word, stray end word)
     - ``cut fragments:`` ``CRC_ERRORS`` 1 on lanes 0, 1 and 3, ``DECODE_ERRORS`` 5 on lanes 0 and 1, all expected 0

Flow
----

::

   synthesis: 47,231 cells (release 1.0's RTL: 47,015)
   global route: overflow 0 on every layer; repair under the 40% margin resized 12 cells and inserted 117 buffers
   8_1_grt after repair (estimate): worst slack max -0.016, min +0.023
   8_2 before repair (extracted, slow): worst slack max +0.016, min -0.149
   core_clk leaves padded after routing: 2 (ctree_core_east0_leaf_1505 and _1506)
   Inserted 196 hold buffers; decap cells removed to make room for 211 cells: 2122; total displacement 2213.5 u
   8_3 before ECO, 10% more capacitance: worst slack max -0.120, pins over a limit: 3
   ECO: cells sized or added 4, worst slack max +0.101 on the same parasitics
   9_final (flow's extraction): worst slack max +0.423, worst slack min +0.097

Sign-off
--------

The first sign-off, at commit d8215a3, passed every check but the goals:

::

   FAIL  goals        8 of 9 items passed, 0 s
           fail cells_added: 12843 (at most 2000)
   SIGNOFF FAIL marialite_ts (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The goal of at most 2,000 cells added against release 1.0 was set when release 1.2 laid out 1.0's netlist again, so that it counted the spares and the repair buffers.
The mended RTL is synthesized anew, and the frozen comparison matches cells by name: 6,283 gates named by synthesis in r23's netlist have no namesake in 1.0's, and the comparison counts 12,843 cells added, 11,428 removed and 19,263 resized.
The figure bounds nothing for a new synthesis, so commit 5b89699 removes the goal from the configuration, with that reason, and sign-off was run again on the same build:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  crossings    8 of 8 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  frozen       4 of 4 items passed, 150 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  lvs          10 of 10 items passed, 802 s
   PASS  routing      6 of 6 items passed, 809 s
   PASS  macros       7 of 7 items passed, 850 s
   PASS  bench        19 of 19 items passed, 887 s
   PASS  coverage     3 of 3 items passed, 933 s
   PASS  parasitics   3 of 3 items passed, 967 s
   PASS  electrical   19 of 19 items passed, 967 s
   PASS  slack        39 of 39 items passed, 968 s
   PASS  corners      12 of 12 items passed, 968 s
   PASS  power        7 of 7 items passed, 1068 s
   PASS  exceptions   3 of 3 items passed, 1097 s
   PASS  clocks       34 of 34 items passed, 1097 s
   PASS  constrained  19 of 19 items passed, 1097 s
   PASS  sdc          26 of 26 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1362 s
   PASS  rtl          6 of 6 items passed, 1365 s
   PASS  gatesim      24 of 24 items passed, 1485 s
   PASS  mutants      2 of 2 items passed, 1899 s
   PASS  drc          3 of 3 items passed, 2364 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marialite_ts: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's ``[frozen]`` table against release 1.0's routed database (built in this clone from 588d76f) keeps ports, pins, pin order and outline, each with 0 changes; the logic is not kept, since the mends change it, and ``equiv`` and ``rtl`` prove the netlist against this RTL.

Own checks
----------

The own checks ran on the final database with sign-off's SPEF of the first sign-off (the same build and extraction as the second), and every one passed with all its bad cases failing as expected:

::

   XCHECK PASS (759 core cycles, 0 with an unknown control output)
   CLOCK REPORT PASS: 5 clocks at the slow corner
   CLOCK REPORT PASS: 5 clocks at the fast corner
   GRAY REPORT PASS: 8 buses at the slow corner
   GRAY REPORT PASS: 8 buses at the fast corner
   L UTILIZATION PASS: 54.14 %
   SCAN SHIFT PASS: 12 chains
   SPARES PASS: 1111 spare cells in 101 full clusters, farthest row point 148.3 um from a full cluster (limit 150 um)
   DECAP REPORT PASS: 93003 decap cells, 3085.3 pF
   VIEWS PASS
   STRICT ANTENNA PASS: no violation over 10% above the deck's limit
   model check: cross check against cycle simulation, 12 cases: pass; RESULT PASS
   probe runs: FIGURE max_slot_latency_cycles 5 in each of the six measured tests
   witness1 to witness7 (slots 156 to 162, lanes at exactly +-100 ppm): pass, RTL peak pages 31, 32, 32, 32, 32, 32, 30 of 32
   skew_100ppm: max_skew_words 7.04, elastic_peak_words 13 (11 words at the tolerance, 13 beyond it), pass
   DECAP CAP PASS

::

   clock       sinks   sram  earliest insertion    skew   max ins  max sk  result
   core_clk     7558     16     1.765     2.199   0.434       2.7     0.6  pass   (slow)
   core_clk     7558     16     0.798     0.969   0.171       2.7     0.6  pass   (fast)
   rx0_clk       564      0     0.742     0.925   0.183       2.7     0.5  pass
   rx1_clk       564      0     0.753     0.934   0.182       2.7     0.5  pass
   rx2_clk       564      0     0.799     1.009   0.210       2.7     0.5  pass
   rx3_clk       564      0     0.799     0.992   0.193       2.7     0.5  pass
   core_clk earliest u_banks0.out_bank$_DFF_PN0_/CLK 1.765
   core_clk latest u_banks3.write_data_q[7]$_DFF_PN0_/CLK 2.199
   upper arm 46657 cells 1542.3 pF, lower arm 15761 cells 517.9 pF, memory column 9208 cells 311.2 pF, east strip 21377 cells 713.9 pF

The bench, mutants and coverage also ran at commit 17ad676 in the working checkout (``--only lock,design,bench,mutants,coverage``), with the same survivors as sign-off.

Release 1.2 against release 1.4
-------------------------------

The release 1.2 column is that of run r18 (``runs/r18_release_1_2.rst`` and the rows of ``runs/signoff.csv`` before r23 renewed them).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 (r18)
     - 1.4 (r23)
   * - Setup slack, worst over modes and corners (sign-off)
     - +0.305 ns
     - +0.423 ns
   * - Hold slack, worst (sign-off)
     - +0.0995 ns
     - +0.0975 ns
   * - Core clock, slow: insertion and skew (project's clock report)
     - 2.283 and 0.430 ns (flow's SPEF)
     - 2.199 and 0.434 ns (sign-off's SPEF); sign-off's skew figure 0.402 ns
   * - Core clock, fast: insertion and skew
     - 1.031 and 0.179 ns
     - 0.969 and 0.171 ns
   * - Lane clocks, slow: insertion and skew, worst of four
     - 0.985 and 0.224 ns
     - 1.009 and 0.210 ns
   * - Static IR drop (sign-off)
     - 0.251% (3.01 mV) on VDD, 0.07% on VSS
     - 0.163% (1.95 mV) on VDD, 0.080% on VSS
   * - Power on the workload (sign-off)
     - 52.61 mW
     - 52.25 mW
   * - Cells at synthesis (sign-off's count)
     - 47,007
     - 47,223
   * - Placed cells (sign-off), cell area
     - 54,521; 1,089,821 um2
     - 54,821; 1,092,300 um2
   * - Wire length (sign-off)
     - 3,246,844 um
     - 3,238,487 um
   * - Decap at the typical corner
     - 3,097.2 pF in 93,298 cells
     - 3,085.3 pF in 93,003 cells
   * - Core scan chains
     - 941 or 942 flops
     - 942 or 943 flops

The mends add 216 cells at synthesis (the registers of the deskew's compare with the last released number, the loss flag beside ``err`` in each head register and write stream, and the vote and counter terms).
No slack fell by more than 50 ps; the hold slack fell by 2 ps.
The static drop fell back towards release 1.0's 0.087%; run r20 had traced 1.2's figure to the drop solver's slices through decap pin fingers, which depend on where the decap cells land, and the cause of the change was not traced further.

Not run
-------

``signoff run --release`` was not run, since the slot latency miss stands in ``signoff/pending`` and the release bars allow nothing open.
The run was not one ``make signoff`` command: its steps were run by hand in the fresh clone as listed above.
