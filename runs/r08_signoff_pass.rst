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
   FAIL: marialite_ts_typ_1p20V_25C.lib lacks port tx0_valid
   FAIL: tx0_valid has no clock-to-output arc from core_clk at typ_1p20V_25C
   FAIL: tx0_data[0]: the fast corner's clock-to-output 2.244 ns is not below the slow corner's 2.244 ns
   FAIL: tx0_data[10]: the fast corner's clock-to-output 2.191 ns is not below the slow corner's 2.191 ns
   FAIL: tx0_data[11]: the fast corner's clock-to-output 2.177 ns is not below the slow corner's 2.177 ns
   FAIL: tx0_data[12]: the fast corner's clock-to-output 2.162 ns is not below the slow corner's 2.162 ns
   FAIL: tx0_data[13]: the fast corner's clock-to-output 2.165 ns is not below the slow corner's 2.165 ns
   FAIL: tx0_data[14]: the fast corner's clock-to-output 2.159 ns is not below the slow corner's 2.159 ns
   FAIL: tx0_data[15]: the fast corner's clock-to-output 2.207 ns is not below the slow corner's 2.207 ns
   FAIL: tx0_data[16]: the fast corner's clock-to-output 2.161 ns is not below the slow corner's 2.161 ns
   FAIL: tx0_data[17]: the fast corner's clock-to-output 2.156 ns is not below the slow corner's 2.156 ns
   FAIL: tx0_data[18]: the fast corner's clock-to-output 2.188 ns is not below the slow corner's 2.188 ns
   FAIL: tx0_data[19]: the fast corner's clock-to-output 2.168 ns is not below the slow corner's 2.168 ns
   FAIL: tx0_data[1]: the fast corner's clock-to-output 2.241 ns is not below the slow corner's 2.241 ns
   FAIL: tx0_data[20]: the fast corner's clock-to-output 2.166 ns is not below the slow corner's 2.166 ns
   FAIL: tx0_data[21]: the fast corner's clock-to-output 2.168 ns is not below the slow corner's 2.168 ns
   FAIL: tx0_data[22]: the fast corner's clock-to-output 2.195 ns is not below the slow corner's 2.195 ns
   FAIL: tx0_data[23]: the fast corner's clock-to-output 2.172 ns is not below the slow corner's 2.172 ns
   FAIL: tx0_data[24]: the fast corner's clock-to-output 2.179 ns is not below the slow corner's 2.179 ns
   FAIL: tx0_data[25]: the fast corner's clock-to-output 2.225 ns is not below the slow corner's 2.225 ns
   FAIL: tx0_data[26]: the fast corner's clock-to-output 2.181 ns is not below the slow corner's 2.181 ns
   FAIL: tx0_data[27]: the fast corner's clock-to-output 2.210 ns is not below the slow corner's 2.210 ns
   FAIL: tx0_data[28]: the fast corner's clock-to-output 2.161 ns is not below the slow corner's 2.161 ns
   FAIL: tx0_data[29]: the fast corner's clock-to-output 2.198 ns is not below the slow corner's 2.198 ns
   FAIL: tx0_data[2]: the fast corner's clock-to-output 2.163 ns is not below the slow corner's 2.163 ns
   FAIL: tx0_data[30]: the fast corner's clock-to-output 2.177 ns is not below the slow corner's 2.177 ns
   FAIL: tx0_data[31]: the fast corner's clock-to-output 2.231 ns is not below the slow corner's 2.231 ns
   FAIL: tx0_data[3]: the fast corner's clock-to-output 2.294 ns is not below the slow corner's 2.294 ns
   FAIL: tx0_data[4]: the fast corner's clock-to-output 2.188 ns is not below the slow corner's 2.188 ns
   FAIL: tx0_data[5]: the fast corner's clock-to-output 2.317 ns is not below the slow corner's 2.317 ns
   FAIL: tx0_data[6]: the fast corner's clock-to-output 2.208 ns is not below the slow corner's 2.208 ns
   FAIL: tx0_data[7]: the fast corner's clock-to-output 2.186 ns is not below the slow corner's 2.186 ns
   FAIL: tx0_data[8]: the fast corner's clock-to-output 2.179 ns is not below the slow corner's 2.179 ns
   FAIL: tx0_data[9]: the fast corner's clock-to-output 2.212 ns is not below the slow corner's 2.212 ns
   FAIL: tx0_end: the fast corner's clock-to-output 2.706 ns is not below the slow corner's 2.706 ns
   FAIL: tx0_start: the fast corner's clock-to-output 2.322 ns is not below the slow corner's 2.322 ns
   FAIL: tx0_valid: the fast corner's clock-to-output 2.224 ns is not below the slow corner's 2.224 ns
   FAIL: tx1_data[0]: the fast corner's clock-to-output 2.471 ns is not below the slow corner's 2.471 ns
   FAIL: tx1_data[10]: the fast corner's clock-to-output 2.442 ns is not below the slow corner's 2.442 ns
   FAIL: tx1_data[11]: the fast corner's clock-to-output 2.452 ns is not below the slow corner's 2.452 ns
   FAIL: tx1_data[12]: the fast corner's clock-to-output 2.413 ns is not below the slow corner's 2.413 ns
   FAIL: tx1_data[13]: the fast corner's clock-to-output 2.413 ns is not below the slow corner's 2.413 ns
   FAIL: tx1_data[14]: the fast corner's clock-to-output 2.414 ns is not below the slow corner's 2.414 ns
   FAIL: tx1_data[15]: the fast corner's clock-to-output 2.426 ns is not below the slow corner's 2.426 ns
   FAIL: tx1_data[16]: the fast corner's clock-to-output 2.423 ns is not below the slow corner's 2.423 ns
   FAIL: tx1_data[17]: the fast corner's clock-to-output 2.433 ns is not below the slow corner's 2.433 ns
   FAIL: tx1_data[18]: the fast corner's clock-to-output 2.424 ns is not below the slow corner's 2.424 ns
   FAIL: tx1_data[19]: the fast corner's clock-to-output 2.425 ns is not below the slow corner's 2.425 ns
   FAIL: tx1_data[1]: the fast corner's clock-to-output 2.496 ns is not below the slow corner's 2.496 ns
   FAIL: tx1_data[20]: the fast corner's clock-to-output 2.441 ns is not below the slow corner's 2.441 ns
   FAIL: tx1_data[21]: the fast corner's clock-to-output 2.431 ns is not below the slow corner's 2.431 ns
   FAIL: tx1_data[22]: the fast corner's clock-to-output 2.447 ns is not below the slow corner's 2.447 ns
   FAIL: tx1_data[23]: the fast corner's clock-to-output 2.427 ns is not below the slow corner's 2.427 ns
   FAIL: tx1_data[24]: the fast corner's clock-to-output 2.419 ns is not below the slow corner's 2.419 ns
   FAIL: tx1_data[25]: the fast corner's clock-to-output 2.445 ns is not below the slow corner's 2.445 ns
   FAIL: tx1_data[26]: the fast corner's clock-to-output 2.417 ns is not below the slow corner's 2.417 ns
   FAIL: tx1_data[27]: the fast corner's clock-to-output 2.422 ns is not below the slow corner's 2.422 ns
   FAIL: tx1_data[28]: the fast corner's clock-to-output 2.496 ns is not below the slow corner's 2.496 ns
   FAIL: tx1_data[29]: the fast corner's clock-to-output 2.417 ns is not below the slow corner's 2.417 ns
   FAIL: tx1_data[2]: the fast corner's clock-to-output 2.442 ns is not below the slow corner's 2.442 ns
   FAIL: tx1_data[30]: the fast corner's clock-to-output 2.457 ns is not below the slow corner's 2.457 ns
   FAIL: tx1_data[31]: the fast corner's clock-to-output 2.425 ns is not below the slow corner's 2.425 ns
   FAIL: tx1_data[3]: the fast corner's clock-to-output 2.469 ns is not below the slow corner's 2.469 ns
   FAIL: tx1_data[4]: the fast corner's clock-to-output 2.518 ns is not below the slow corner's 2.518 ns
   FAIL: tx1_data[5]: the fast corner's clock-to-output 2.438 ns is not below the slow corner's 2.438 ns
   FAIL: tx1_data[6]: the fast corner's clock-to-output 2.462 ns is not below the slow corner's 2.462 ns
   FAIL: tx1_data[7]: the fast corner's clock-to-output 2.437 ns is not below the slow corner's 2.437 ns
   FAIL: tx1_data[8]: the fast corner's clock-to-output 2.430 ns is not below the slow corner's 2.430 ns
   FAIL: tx1_data[9]: the fast corner's clock-to-output 2.409 ns is not below the slow corner's 2.409 ns
   FAIL: tx1_end: the fast corner's clock-to-output 2.823 ns is not below the slow corner's 2.823 ns
   FAIL: tx1_start: the fast corner's clock-to-output 2.502 ns is not below the slow corner's 2.502 ns
   FAIL: tx1_valid: the fast corner's clock-to-output 2.647 ns is not below the slow corner's 2.647 ns
   FAIL: tx2_data[0]: the fast corner's clock-to-output 2.227 ns is not below the slow corner's 2.227 ns
   FAIL: tx2_data[10]: the fast corner's clock-to-output 2.278 ns is not below the slow corner's 2.278 ns
   FAIL: tx2_data[11]: the fast corner's clock-to-output 2.255 ns is not below the slow corner's 2.255 ns
   FAIL: tx2_data[12]: the fast corner's clock-to-output 2.254 ns is not below the slow corner's 2.254 ns
   FAIL: tx2_data[13]: the fast corner's clock-to-output 2.235 ns is not below the slow corner's 2.235 ns
   FAIL: tx2_data[14]: the fast corner's clock-to-output 2.264 ns is not below the slow corner's 2.264 ns
   FAIL: tx2_data[15]: the fast corner's clock-to-output 2.236 ns is not below the slow corner's 2.236 ns
   FAIL: tx2_data[16]: the fast corner's clock-to-output 2.267 ns is not below the slow corner's 2.267 ns
   FAIL: tx2_data[17]: the fast corner's clock-to-output 2.245 ns is not below the slow corner's 2.245 ns
   FAIL: tx2_data[18]: the fast corner's clock-to-output 2.278 ns is not below the slow corner's 2.278 ns
   FAIL: tx2_data[19]: the fast corner's clock-to-output 2.314 ns is not below the slow corner's 2.314 ns
   FAIL: tx2_data[1]: the fast corner's clock-to-output 2.233 ns is not below the slow corner's 2.233 ns
   FAIL: tx2_data[20]: the fast corner's clock-to-output 2.268 ns is not below the slow corner's 2.268 ns
   FAIL: tx2_data[21]: the fast corner's clock-to-output 2.290 ns is not below the slow corner's 2.290 ns
   FAIL: tx2_data[22]: the fast corner's clock-to-output 2.315 ns is not below the slow corner's 2.315 ns
   FAIL: tx2_data[23]: the fast corner's clock-to-output 2.289 ns is not below the slow corner's 2.289 ns
   FAIL: tx2_data[24]: the fast corner's clock-to-output 2.260 ns is not below the slow corner's 2.260 ns
   FAIL: tx2_data[25]: the fast corner's clock-to-output 2.278 ns is not below the slow corner's 2.278 ns
   FAIL: tx2_data[26]: the fast corner's clock-to-output 2.251 ns is not below the slow corner's 2.251 ns
   FAIL: tx2_data[27]: the fast corner's clock-to-output 2.260 ns is not below the slow corner's 2.260 ns
   FAIL: tx2_data[28]: the fast corner's clock-to-output 2.256 ns is not below the slow corner's 2.256 ns
   FAIL: tx2_data[29]: the fast corner's clock-to-output 2.304 ns is not below the slow corner's 2.304 ns
   FAIL: tx2_data[2]: the fast corner's clock-to-output 2.226 ns is not below the slow corner's 2.226 ns
   FAIL: tx2_data[30]: the fast corner's clock-to-output 2.247 ns is not below the slow corner's 2.247 ns
   FAIL: tx2_data[31]: the fast corner's clock-to-output 2.298 ns is not below the slow corner's 2.298 ns
   FAIL: tx2_data[3]: the fast corner's clock-to-output 2.252 ns is not below the slow corner's 2.252 ns
   FAIL: tx2_data[4]: the fast corner's clock-to-output 2.270 ns is not below the slow corner's 2.270 ns
   FAIL: tx2_data[5]: the fast corner's clock-to-output 2.239 ns is not below the slow corner's 2.239 ns
   FAIL: tx2_data[6]: the fast corner's clock-to-output 2.276 ns is not below the slow corner's 2.276 ns
   FAIL: tx2_data[7]: the fast corner's clock-to-output 2.232 ns is not below the slow corner's 2.232 ns
   FAIL: tx2_data[8]: the fast corner's clock-to-output 2.237 ns is not below the slow corner's 2.237 ns
   FAIL: tx2_data[9]: the fast corner's clock-to-output 2.275 ns is not below the slow corner's 2.275 ns
   FAIL: tx2_end: the fast corner's clock-to-output 2.273 ns is not below the slow corner's 2.273 ns
   FAIL: tx2_start: the fast corner's clock-to-output 2.237 ns is not below the slow corner's 2.237 ns
   FAIL: tx2_valid: the fast corner's clock-to-output 2.380 ns is not below the slow corner's 2.380 ns
   FAIL: tx3_data[0]: the fast corner's clock-to-output 2.348 ns is not below the slow corner's 2.348 ns
   FAIL: tx3_data[10]: the fast corner's clock-to-output 2.337 ns is not below the slow corner's 2.337 ns
   FAIL: tx3_data[11]: the fast corner's clock-to-output 2.350 ns is not below the slow corner's 2.350 ns
   FAIL: tx3_data[12]: the fast corner's clock-to-output 2.346 ns is not below the slow corner's 2.346 ns
   FAIL: tx3_data[13]: the fast corner's clock-to-output 2.404 ns is not below the slow corner's 2.404 ns
   FAIL: tx3_data[14]: the fast corner's clock-to-output 2.354 ns is not below the slow corner's 2.354 ns
   FAIL: tx3_data[15]: the fast corner's clock-to-output 2.383 ns is not below the slow corner's 2.383 ns
   FAIL: tx3_data[16]: the fast corner's clock-to-output 2.331 ns is not below the slow corner's 2.331 ns
   FAIL: tx3_data[17]: the fast corner's clock-to-output 2.355 ns is not below the slow corner's 2.355 ns
   FAIL: tx3_data[18]: the fast corner's clock-to-output 2.383 ns is not below the slow corner's 2.383 ns
   FAIL: tx3_data[19]: the fast corner's clock-to-output 2.371 ns is not below the slow corner's 2.371 ns
   FAIL: tx3_data[1]: the fast corner's clock-to-output 2.361 ns is not below the slow corner's 2.361 ns
   FAIL: tx3_data[20]: the fast corner's clock-to-output 2.321 ns is not below the slow corner's 2.321 ns
   FAIL: tx3_data[21]: the fast corner's clock-to-output 2.318 ns is not below the slow corner's 2.318 ns
   FAIL: tx3_data[22]: the fast corner's clock-to-output 2.341 ns is not below the slow corner's 2.341 ns
   FAIL: tx3_data[23]: the fast corner's clock-to-output 2.333 ns is not below the slow corner's 2.333 ns
   FAIL: tx3_data[24]: the fast corner's clock-to-output 2.388 ns is not below the slow corner's 2.388 ns
   FAIL: tx3_data[25]: the fast corner's clock-to-output 2.324 ns is not below the slow corner's 2.324 ns
   FAIL: tx3_data[26]: the fast corner's clock-to-output 2.343 ns is not below the slow corner's 2.343 ns
   FAIL: tx3_data[27]: the fast corner's clock-to-output 2.329 ns is not below the slow corner's 2.329 ns
   FAIL: tx3_data[28]: the fast corner's clock-to-output 2.325 ns is not below the slow corner's 2.325 ns
   FAIL: tx3_data[29]: the fast corner's clock-to-output 2.326 ns is not below the slow corner's 2.326 ns
   FAIL: tx3_data[2]: the fast corner's clock-to-output 2.328 ns is not below the slow corner's 2.328 ns
   FAIL: tx3_data[30]: the fast corner's clock-to-output 2.358 ns is not below the slow corner's 2.358 ns
   FAIL: tx3_data[31]: the fast corner's clock-to-output 2.319 ns is not below the slow corner's 2.319 ns
   FAIL: tx3_data[3]: the fast corner's clock-to-output 2.370 ns is not below the slow corner's 2.370 ns
   FAIL: tx3_data[4]: the fast corner's clock-to-output 2.370 ns is not below the slow corner's 2.370 ns
   FAIL: tx3_data[5]: the fast corner's clock-to-output 2.355 ns is not below the slow corner's 2.355 ns
   FAIL: tx3_data[6]: the fast corner's clock-to-output 2.378 ns is not below the slow corner's 2.378 ns
   FAIL: tx3_data[7]: the fast corner's clock-to-output 2.373 ns is not below the slow corner's 2.373 ns
   FAIL: tx3_data[8]: the fast corner's clock-to-output 2.475 ns is not below the slow corner's 2.475 ns
   FAIL: tx3_data[9]: the fast corner's clock-to-output 2.457 ns is not below the slow corner's 2.457 ns
   FAIL: tx3_end: the fast corner's clock-to-output 3.007 ns is not below the slow corner's 3.007 ns
   FAIL: tx3_start: the fast corner's clock-to-output 2.400 ns is not below the slow corner's 2.400 ns
   FAIL: tx3_valid: the fast corner's clock-to-output 2.465 ns is not below the slow corner's 2.465 ns
   FAIL: marialite_ts.lef describes cell marialite_ts_copy, expected marialite_ts
   FAIL: marialite_ts_typ_1p20V_25C.spef is empty
   FAIL: marialite_ts_func.sdc sources another file: source [file join [file dirname [info script]] clocks.tcl]
   FAIL: marialite_ts_func.sdc sources another file: source [file join [file dirname [info script]] ports.tcl]
   FAIL: marialite_ts_func.sdc sources another file: source [file join [file dirname [info script]] crossings.tcl]
   FAIL: marialite_ts_func.sdc creates no clock
   FAIL: marialite_ts.v is missing
   FAIL: the netlist has no output matching tx\d+_(data\[\d+\]|valid|start|end)$
   SIGNOFF PASS marialite_ts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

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
