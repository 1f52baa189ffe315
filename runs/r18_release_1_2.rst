r18: sign-off of release 1.2
============================

Run r18 is ``make -j2 signoff RUN=r18 NUM_CORES=6 SIGNOFF_RECORD=1`` at commit f6436bd in a fresh clone with an empty build folder, from 00:28 to 05:54 UTC; its own steps after sign-off ran beside the release run r19.
It built release 1.0's routed database from commit 588d76f in ``build/release_1_0/`` beside its own flow, as the start of the frozen comparison.
Its final DEF and netlist equal byte for byte those of run r17's continuation at the same commit (``runs/r17_route_estimate.rst``).

::

   PASS  frozen       6 of 6 items passed, 278 s
   PASS  bench        19 of 19 items passed, 826 s
   PASS  slack        39 of 39 items passed, 860 s
   PASS  clocks       34 of 34 items passed, 1700 s
   PASS  lvs          10 of 10 items passed, 2047 s
   PASS  ir           2 of 2 items passed, 2589 s
   PASS  mutants      2 of 2 items passed, 3924 s
   PASS  drc          3 of 3 items passed, 4817 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marialite_ts: 30 passed; not applicable: rebuilt, levels, faults, record
   XCHECK PASS
   CLOCK REPORT PASS: 5 clocks at the slow corner
   CLOCK REPORT PASS: 5 clocks at the fast corner
   GRAY REPORT PASS: 8 buses at the slow corner
   GRAY REPORT PASS: 8 buses at the fast corner
   L UTILIZATION PASS: 54.09 %
   SCAN SHIFT PASS: 12 chains
   SPARES PASS: 1111 spare cells in 101 full clusters, farthest row point 147.7 um from a full cluster (limit 150 um)
   DECAP REPORT PASS: 93298 decap cells, 3097.2 pF
   VIEWS PASS
   STRICT ANTENNA PASS: no violation over 10% above the deck's limit (04:58 to 05:38 on the final GDS)
   model check: cross check against cycle simulation, 12 cases: pass; RESULT PASS
   probe runs: FIGURE max_slot_latency_cycles 5 in each of the six measured tests
   witness1 to witness7 (slots 156 to 162, lanes at exactly +-100 ppm): pass, RTL peak pages 31, 32, 32, 32, 32, 32, 30 of 32
   skew_100ppm: max_skew_words 7.04, elastic_peak_words 13 (11 words at the tolerance, 13 beyond it), pass

The other checks of the sign-off run (lock, design, size, structure, equiv, antenna, placement, crossings, electrical, parasitics, corners, grid, routing, macros, exceptions, constrained, sdc, power, coverage, rtl, gatesim) passed too; the sign-off run itself took 81 minutes, from 03:20 to 04:40.
Every own check above passed, and all 39 bad cases failed as expected, each with its own message, as did the strict deck's own case (ratio 500 on Metal1).
The run's table row names the commit as "f6436bd (modified)", since ``--record`` had rewritten ``runs/signoff.csv`` in the clone before the row was written.
``--record`` renewed ``runs/signoff.csv``, since the layout figures moved; the record check is therefore not applicable in this run.

Flow
----

::

   8_1_grt: repair_design under the 40% margin resized 25 cells and inserted 98 buffers; worst slack max -0.009 (estimate)
   decap cells: 95112, 3156 pF at the typical corner (before the repairs after routing)
   8_2_before_repair (extracted, slow): worst slack max +0.212, worst slack min +0.002
   core_clk leaf ctree_core_east3_leaf_1658: earliest flop 1.703 ns, latest 2.253 ns, padded
   Inserted 154 hold buffers; decap cells removed to make room for 165 cells: 1685; total displacement 1613.6 u
   8_3 before ECO, 10% more capacitance: worst slack max -0.218, pins over a limit: 13
   ECO: 12 drivers sized for the limits, 4 sized for setup (+0.057 on the same parasitics), 16 cells in all
   9_final (flow's extraction): worst slack max +0.305, worst slack min +0.100

Frozen comparison
-----------------

Sign-off's ``[frozen]`` table compares the final database with release 1.0's routed database (``build/release_1_0/src/build/flow/results/final.odb``).

::

   ports pass 0 changes
   logic pass 0 changes                (note: frozen.except allows 101 changes, the spare flops spare_c*_flop_0)
   pins pass 0 changes
   pin_order pass 0 changes
   outline pass 0 changes
   listed pass 0 frozen.except names that match no change
   cells_added 1307 (goal at most 2000), cells_removed 171, cells_resized 66, cells_moved 4255, nets_rerouted 31514

The cells added are the 1,111 spare cells and the buffers and diodes of the repairs; decap and fill cells are not counted by the check.
The removed and resized cells are those of the repairs, which differ from 1.0's because the spare cells, the decap and the margin at global route change what they meet.
Every net is routed anew in 1.2, so nets_rerouted counts most of the design.

Release 1.0 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (r09)
     - 1.2 (r18)
   * - Setup slack, worst over modes and corners (sign-off)
     - +0.217 ns (func, slow)
     - +0.305 ns (func, slow, the recovery path ``u_core_reset.stage2_q`` to ``u_lane1.u_reset_sync.stage1_q``); worst setup check +0.362 ns
   * - Hold slack, worst (sign-off)
     - +0.097 ns (shift, fast)
     - +0.0995 ns (func and shift, fast)
   * - Core clock, slow: insertion and skew (project's clock report); mean arrival (sign-off)
     - 2.200 and 0.531 ns; 1.868 ns
     - 2.283 and 0.430 ns; 1.977 ns (sign-off's skew figure 0.398 ns)
   * - Core clock, fast: insertion and skew
     - 0.984 and 0.205 ns
     - 1.031 and 0.179 ns
   * - Lane clocks, slow: insertion and skew, worst of four
     - 0.991 and 0.229 ns
     - 0.985 and 0.224 ns
   * - Static IR drop (sign-off)
     - 0.087% (1.05 mV)
     - 0.251% (3.01 mV) on VDD, 0.07% on VSS
   * - Placed cells (sign-off), cell area
     - 53,299; 1,071,220 um2
     - 54,521; 1,089,821 um2
   * - Utilization over the L after placement (``make check-utilization``)
     - 54.1%
     - 54.09% (the placement is the same; spares come after it)
   * - Decap at the typical corner
     - none
     - 3,097.2 pF in 93,298 cells
   * - Spare cells
     - none
     - 1,111 in 101 clusters, every row point within 147.7 um
   * - Power, typical corner (sign-off)
     - 52.27 mW
     - 52.61 mW
   * - Wire length (sign-off)
     - 3,237,120 um
     - 3,246,844 um

No slack fell by more than 50 ps: setup rose by 88 ps and hold by 3 ps.
The worst setup path of 1.0's flow after routing, a crossbar path, is no longer near the worst, since the margin at global route now buffers its two long nets before routing.
The core clock's insertion rose by 83 ps at the slow corner and its mean arrival by 109 ps, within the limit of 2.7 ns; the tree was rebuilt for the new placement, and the rise was not traced branch by branch. The chip balances to the new mean through 1.2's Liberty views.

Other own checks
----------------

::

   core_clk     7546     16     1.853     2.283   0.430       2.7     0.6  pass   (slow)
   core_clk     7546     16     0.852     1.031   0.179       2.7     0.6  pass   (fast)
   rx0_clk       564      0     0.745     0.938   0.193       2.7     0.5  pass
   rx1_clk       564      0     0.749     0.931   0.182       2.7     0.5  pass
   rx2_clk       564      0     0.738     0.961   0.224       2.7     0.5  pass
   rx3_clk       564      0     0.782     0.985   0.204       2.7     0.5  pass
   core_clk earliest u_banks3.u_sram_high.u_macro/B_CLK 1.853
   core_clk latest u_queue3.g_queue[3].valid_q$_DFF_PN0_/CLK 2.283
   upper arm 48434 cells 1606.6 pF, lower arm 15437 cells 505.1 pF, memory column 9221 cells 311.9 pF, east strip 20206 cells 673.6 pF
   farthest row point: 147.7 um from a full cluster, at (1860.8, 1011.1), nearest spare_c62, limit 150 um

The clock report reads the flow's SPEF of each corner, not sign-off's extraction.
The earliest core sinks are now the SRAM clock pins of ``u_banks3``, which set the skew; the east-strip flops that set 1.0's skew were padded (one leaf, ``ctree_core_east3_leaf_1658``).
The static drop on VDD is worst at (1,810, 1,550) um, beside the SRAM column's east side, among decap and fill cells; why it rose from 1.0's was not analysed.
Dynamic drop is not analysed.

The layout picture is ``runs/layout_r18_routed.png``, drawn from the final GDS with the decap cells green and the spare clusters red.
