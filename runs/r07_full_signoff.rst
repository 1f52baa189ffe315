r07: full sign-off on the resized outline with the own clock and reset trees
============================================================================

``make signoff RUN=r07 SIGNOFF_RECORD=1`` at commit 5429ed0 (with a change to the specification not yet committed): the flow to GDS from an empty build folder at 6 threads (about 50 minutes, by ``make gds`` with the same flow scripts), then ``signoff run signoff/marialite_ts.toml --record`` and the own checks on the final database.
The step after the own checks (the view checks) was stopped, because the working tree had changed the flow by then, so this run has no row written by ``scripts/run_table.py``; its row was added afterwards by ``scripts/run_table.py add --commit`` from the saved report.

Sign-off (last lines of each group):

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  placement    3 of 3 items passed, 60 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  crossings    8 of 8 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  macros       7 of 7 items passed, 249 s
   PASS  routing      6 of 6 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 321 s
   OPEN  electrical   17 of 19 items passed, 321 s
   PASS  corners      12 of 12 items passed, 322 s
   FAIL  slack        39 of 41 items passed, 322 s
   FAIL  clocks       34 of 36 items passed, 512 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  exceptions   3 of 3 items passed, 512 s
   PASS  sdc          26 of 26 items passed, 512 s
   PASS  lvs          10 of 10 items passed, 534 s
   PASS  bench        18 of 18 items passed, 594 s
   PASS  rtl          6 of 6 items passed, 671 s
   PASS  power        7 of 7 items passed, 692 s
   PASS  coverage     3 of 3 items passed, 722 s
   PASS  ir           2 of 2 items passed, 826 s
   PASS  gatesim      22 of 22 items passed, 942 s
   PASS  mutants      2 of 2 items passed, 1564 s
   PASS  drc          3 of 3 items passed, 1902 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL marialite_ts (not signed off): 26 passed; failed: slack, clocks, record; open: electrical; not applicable: frozen, rebuilt, levels, faults

The slack and clocks failures are pending rows from run r05 that no longer match a miss ("nothing fails under the pending row: remove the row").
The one miss of the design is electrical: 10 pins over the 300 fF capacitance limit at the slow corner, in both modes, the worst ``place13534/X`` (a buf_1) at 318.5 fF, and five scan flops of the bank registers (``u_banks0.info_c_q``, ``u_banks3.info_c_q``) at up to 311 fF.
The repair after routing had found them but did not repair them on extracted parasitics; the ECO stage added after this run (``flow/eco.tcl``) sizes their drivers.
The worst slew at the slow corner stands 1 ps under its limit (``_52827_/B``, 2.506 ns against 2.507 ns).

.. list-table:: Main figures (sign-off report)
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Setup slack, func, slow corner
     - -1.046 ns
     - +0.201 ns
   * - Hold slack, worst over modes and corners
     - -0.103 ns
     - +0.058 ns (func, fast)
   * - Recovery slack, func, slow corner
     - -0.655 ns
     - +0.337 ns
   * - Clock skew (sign-off figure clock_skew_ns)
     - 1.026 ns
     - 0.516 ns
   * - Port skew, core clock, slow corner
     - 0.541 ns
     - 0.255 ns
   * - Worst clock slew, typical corner
     - 315 ps
     - 77 ps
   * - Pins over capacitance, slow corner
     - 33
     - 10
   * - Pins over slew, slow corner
     - 43
     - 0
   * - Static IR drop
     - 0.19%
     - 0.09%
   * - Power (sign-off figure power_mw)
     - not read
     - 52.2 mW
   * - Cells placed, area
     - 56,102
     - 52,948, 1,068,032 um2 of standard cells
   * - Wire length
     - not read
     - 3,235,335 um (Metal2 993k, Metal3 1,181k, Metal4 759k, Metal5 303k)

Own checks on the final database (``make checks`` with each corner's SPEF), all pass:

::

   clock       sinks   sram  earliest insertion    skew   max ins  max sk  result   (slow)
   core_clk     7546     16     1.660     2.215   0.555       2.7     0.6  pass
   rx0_clk       564      0     0.733     0.939   0.206       2.7     0.5  pass
   rx1_clk       564      0     0.754     0.932   0.178       2.7     0.5  pass
   rx2_clk       564      0     0.741     0.973   0.232       2.7     0.5  pass
   rx3_clk       564      0     0.752     0.965   0.212       2.7     0.5  pass
   core_clk     7546     16     0.752     0.968   0.216       2.7     0.6  pass     (fast)
   rx0..3_clk    564      0     0.315     0.418   <=0.100     2.7     0.5  pass
   GRAY REPORT PASS: 8 buses at the slow corner (delay at most 0.504 ns, spread at most 0.222 ns)
   GRAY REPORT PASS: 8 buses at the fast corner (delay at most 0.207 ns, spread at most 0.085 ns)
   L UTILIZATION PASS: 54.09 % after placement (band 47 to 57 %)
   SCAN SHIFT PASS: 12 chains (941 or 942 core flops, 564 per lane)
   XCHECK PASS: 759 core cycles, 0 with an unknown control output

The core clock's skew in the own report (0.555 ns) counts every sink, the SRAM clock pins included; sign-off's figure (0.516 ns) is its own ``clock_skew_ns``.

Found after this run: the flow's fast-corner SPEF files (``8_route_fast.spef``, ``final_fast.spef``) had 0.786 of the nominal capacitance instead of 0.88, because ``adjust_rc`` scales the extracted values and not the last adjusted ones, and the scripts had divided by the slow factor.
The repair after routing therefore judged hold at the fast corner on too little wire capacitance (pessimistic for hold), and the fast-corner figures of the own checks above rest on the same files.
Sign-off extracts on its own and was not affected.
