r05: first routed design and full sign-off
==========================================

The placed design of r02 was taken through scan stitching, clock tree synthesis, global and detailed routing, filler and GDS (``make stitch cts grt route finish`` with eight threads), and then through ``signoff run signoff/marialite_ts.toml`` in full, in both modes and at the slow, typical and fast corners.
The flow scripts are those of the commit that adds this record, except the repair pass after routing (``flow/extract.tcl`` and ``flow/route_repair.tcl``), which was added after this run and is not yet judged by sign-off.

Twelve scan chains were stitched by location: eight of 941 or 942 flops on ``core_clk`` and one of 564 flops in each lane domain.
The detailed router ended with no violation, and antenna repair after global routing left none.

The sign-off run gave SIGNOFF FAIL.
Every check of function, logic, layout and decks passed, among them the bench on both netlists from four starts, equivalence, the RTL comparison, crossings, DRC and LVS of the GDS, the power grid and static IR drop (0.19%).
The misses are timing, clocks, electrical rules and the record:

::

   fail setup/func/slow_1p08V_125C | -1.0464 ns, u_banks0.out_bank$_DFF_PN0_/Q to u_crossbar.g_output[2].data_q[0]$_DFF_PN0_/D; 10 of 20555 endpoints miss
   fail hold/func/fast_1p32V_m40C | -0.1025 ns, u_output1.tx_end$_DFF_PN0_/Q to u_output1.event_frame$_DFF_PN0_/D; 6 of 20463 endpoints miss
   fail port_skew/func/slow_1p08V_125C/core_clk | 0.54101 ns (at most 0.5); 3 of 212 port registers over
   fail slew/func/typ_1p20V_25C | 315.37 ps (at most 150), u_crossbar.g_output[1].close_q$_DFF_PN0_/CLK; 2 of 9786 pins over
   fail slew/func/slow_1p08V_125C | 43 pins over; worst _52661_/A 3.779 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C | 33 pins over; worst _52827_/Y 386.4 fF (at most 300)

The own scripts on the routed database with sign-off's parasitics gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
     - Result
   * - ``core_clk`` insertion and skew
     - 3.350 ns, 1.026 ns
     - 1.584 ns, 0.528 ns
     - fails at the slow corner
   * - Lane clocks, worst insertion and skew
     - 1.249 ns, 0.135 ns
     - 0.542 ns, 0.065 ns
     - pass
   * - Gray buses, worst delay and spread
     - 0.553 ns, 0.254 ns
     - 0.222 ns, 0.110 ns
     - pass
   * - Scan shift through 12 chains
     - 
     - 
     - pass

The setup miss and the clock miss have one cause.
The latest core sink is the bank register ``u_banks0.out_bank`` at 3.350 ns, against 2.324 ns for the earliest, so every path that leaves a bank register starts a nanosecond late and the crossbar path from it misses by 1.05 ns.
The flow's own report after routing showed +0.677 ns, because it timed the tree with estimated parasitics.
The tree builder put the 555 clock gates and the 16 SRAM clock pins on branches of their own and balanced them against the ungated flops with up to 13 buffers in series.
Clustering the gates at eight within 100 um and a buffer distance of 200 um brought the insertion from 4.18 to 3.37 ns at the tree stage, still over the limit.

Extracted wire capacitance on the long nets was 1.4 to 1.8 times the global-route estimate (net ``_18355_``: 0.149 pF estimated, 0.209 pF extracted), and these nets carry the slew and capacitance misses.
The repair pass after routing re-times on extracted parasitics and reroutes the changed nets (385 in its first run, with no DRC or antenna left); its own timing report showed -0.275 ns on a reset recovery path, so it may trade the slew misses for reset margin until sign-off has judged it.

The next step is the planned core tree, with a trunk down the column's west side and a tap at each channel's mouth, so that the bank registers in the channels are clocked with the rest, and then an ECO for hold, slew and capacitance on the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
   * - Cells placed, fill excluded
     - 56,102
   * - Utilization over the bounding box (sign-off's figure)
     - 54.1%
   * - Wire length
     - 3.54 m
   * - Power in the workload
     - 65.6 mW
   * - Static IR drop
     - 0.19%
