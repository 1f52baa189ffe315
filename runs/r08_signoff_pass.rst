r08: ECO on the routed database and the first SIGNOFF PASS
==========================================================

Run r07 left 10 pins up to 18.5 fF over the 300 fF capacitance limit at the slow corner.
The repair after routing had found them, but ``repair_design`` does not repair on extracted parasitics (it falls back to wire-load models, EST-0027), and a first ECO that sized only those ten drivers left an SRAM read-data pin 0.09 fF over its 64 fF limit in sign-off's extraction, which the flow's own extraction put just under.

The ECO stage (``flow/eco.tcl``) now reads the repaired database with the slow corner's wires 10% heavier (``ECO_MARGIN``), sizes each driver of a pin over its slew or capacitance limit to the next drive of its cell, and puts a buffer 20 um from an SRAM output towards its loads.
Only those cells move, and only their nets are routed again.
In this run it found 43 pins, sized 32 drivers (bank info registers, output multiplexers and placement buffers), buffered ``u_banks2.u_sram_high.u_macro/B_DOUT[1]`` and routed 113 nets again with no router or antenna violation left.

The fast corner's SPEF files of the flow were also corrected to 0.88 of the nominal capacitance (they had 0.786, see r07), so the repair after routing found hold at +0.001 ns before repair instead of -0.017 ns.

``make signoff RUN=r08 SIGNOFF_RECORD=1`` at commit ca9df15, with the stages from the repair after routing remade by ``make gds`` on the placement and routing of r07:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  crossings    8 of 8 items passed, 104 s
   PASS  placement    3 of 3 items passed, 109 s
   PASS  bench        18 of 18 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 189 s
   PASS  electrical   19 of 19 items passed, 190 s
   PASS  corners      12 of 12 items passed, 191 s
   PASS  slack        39 of 39 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  antenna      1 of 1 items passed, 266 s
   PASS  clocks       34 of 34 items passed, 355 s
   PASS  constrained  19 of 19 items passed, 356 s
   PASS  exceptions   3 of 3 items passed, 356 s
   PASS  sdc          26 of 26 items passed, 356 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  routing      6 of 6 items passed, 541 s
   PASS  lvs          10 of 10 items passed, 541 s
   PASS  power        7 of 7 items passed, 632 s
   PASS  macros       7 of 7 items passed, 709 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  rtl          6 of 6 items passed, 765 s
   PASS  gatesim      22 of 22 items passed, 813 s
   PASS  mutants      2 of 2 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 1717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marialite_ts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bad cases of the view checks failed as they must, one line a case (the run printed every failing line):

::

   case liberty_pin_removed: FAIL: marialite_ts_typ_1p20V_25C.lib lacks port tx0_valid
   case fast_view_slow_timing: FAIL: tx0_data[0]: the fast corner's clock-to-output 2.244 ns is not below the slow corner's 2.244 ns (and one line for each other output)
   case abstract_wrong_cell: FAIL: marialite_ts.lef describes cell marialite_ts_copy, expected marialite_ts
   case parasitics_empty: FAIL: marialite_ts_typ_1p20V_25C.spef is empty
   case constraints_not_standalone: FAIL: marialite_ts_func.sdc sources another file
   case netlist_missing: FAIL: marialite_ts.v is missing

.. list-table:: Main figures (sign-off report)
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Setup slack, func, slow corner
     - +0.201 ns
     - +0.199 ns
   * - Hold slack, worst over modes and corners
     - +0.058 ns
     - +0.057 ns (func, fast, to an SRAM read enable)
   * - Recovery slack, func, slow corner
     - +0.337 ns
     - +0.338 ns
   * - Pins over capacitance, slow corner
     - 10
     - 0 (worst 57.8 of 64 fF, an SRAM output)
   * - Pins over slew, slow corner
     - 0
     - 0 (worst 0.504 of 0.595 ns, an SRAM address input)
   * - Clock skew, port skew (sign-off figures)
     - 0.516, 0.255 ns
     - 0.516, 0.259 ns
   * - Static IR drop
     - 0.09%
     - 0.09%
   * - Cells placed, standard cell area
     - 52,948, 1,068,032 um2
     - 52,949, 1,068,110 um2

Own checks on the final database, all pass, and each of their bad cases fails as it must:

::

   clock       sinks   sram  earliest insertion    skew   max ins  max sk  result   (slow)
   core_clk     7546     16     1.655     2.211   0.556       2.7     0.6  pass
   rx0_clk       564      0     0.733     0.939   0.206       2.7     0.5  pass
   rx1_clk       564      0     0.754     0.932   0.178       2.7     0.5  pass
   rx2_clk       564      0     0.741     0.973   0.232       2.7     0.5  pass
   rx3_clk       564      0     0.752     0.965   0.212       2.7     0.5  pass
   core_clk     7546     16     0.776     0.995   0.219       2.7     0.6  pass     (fast)
   rx0..3_clk    564      0     0.319     0.425   <=0.103     2.7     0.5  pass
   GRAY REPORT PASS: 8 buses at the slow corner (delay at most 0.504 ns, spread at most 0.222 ns)
   GRAY REPORT PASS: 8 buses at the fast corner (delay at most 0.210 ns, spread at most 0.090 ns)
   L UTILIZATION PASS: 54.09 % after placement (band 47 to 57 %)
   SCAN SHIFT PASS: 12 chains (941 or 942 core flops, 564 per lane)
   XCHECK PASS: 759 core cycles, 0 with an unknown control output
   VIEWS PASS

Not run in this record: a stricter copy of the kit's antenna deck on the GDS (sign-off's antenna check passed).
The core clock's skew in the own report (0.556 ns) is 44 ps inside its 0.6 ns limit, the smallest margin of the clock targets.

A second ``signoff run signoff/marialite_ts.toml`` on the same build, without ``--record``, at commit 677b680 (which adds this record and the figures file), gave SIGNOFF PASS with 30 checks passed, the record check among them (23 of 23 figures within 2% of ``runs/signoff.csv``).
