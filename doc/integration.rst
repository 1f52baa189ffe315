Integration
===========

Marialite-TS is delivered as a hardened block, ``marialite_ts``, with an L-shaped outline that wraps around the receive PHY.
The chip places four copies, each with its PHY in the notch.
The views in this document are those of release 1.4, from run r23 (the flow of commit db13bcf in a fresh clone with an empty build folder, signed off at commit 5b89699), and every figure below is from that run unless another run is named.
Release 1.4 is a new layout of the RTL with the deskew and counter mends: its LEF outline and pins equal release 1.0's, as sign-off's frozen comparison of r23's final database with 1.0's routed database shows (ports, pins, pin order and outline 0 changes), and ``make check-views`` shows the LEF equal to that database's outline and the GDS pins.
The GDS, the netlist, the SPEF, the Liberty views, the register-port reports, the spare list and the chain description are new; the SDCs are those of release 1.0.
Software sees the mends as described in the interface document (section Deskew and the lane counters); the registers and their addresses are those of release 1.2.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Bounding box
     - 2,080 x 2,370 um, origin at the lower left corner
   * - Notch
     - 700 x 1,100 um at the lower left, from (0, 0) to (700, 1,100)
   * - Block area (the L)
     - 4,159,600 um2
   * - Signal layers
     - Metal1 to Metal5
   * - Supply layer
     - TopMetal1
   * - Chip wiring over the L
     - None on Metal1 to TopMetal1. TopMetal2 is free, and the chip's supply straps cross the block there.
   * - Notch
     - Free for the PHY and for chip wiring on every layer

The LEF gives the L as two OVERLAP rectangles, so a placer keeps other cells and macros out of the L but not out of the notch.
Every layer from Metal1 to TopMetal1 is an obstruction over the whole L apart from the pins.

Orientation
-----------

The LEF states ``SYMMETRY X Y``, so a copy may be placed in N, FS (mirrored about the horizontal axis), FN (mirrored about the vertical axis) or S (rotated by 180 degrees).
A rotation by 90 degrees is not allowed, because the routing directions of the block's layers would no longer match the chip's.

A mirror changes only where things are, never their timing.
Every wire of the block is mirrored with it, so the Gray pointer buses of the lane buffers keep their lengths, delays and spread, and the clock trees keep their insertion delay and skew.
The timing views therefore hold in every orientation.

A mirror about the vertical axis (FN) moves the notch to the lower right and the output edge to the west, and it reverses the order of the pins along the top edge and the notch's top edge.
A mirror about the horizontal axis (FS) moves the notch to the upper left and the register, clock and test pins to the bottom edge, and it reverses the order of the pins along the east edge and the notch's vertical edge.
S does both.
``core_clk`` enters the top edge 1,109.76 um from the left corner in N, which is 970.24 um from the left corner of the placed copy in FN and S.

The pins lie on the block's Metal2 and Metal3 tracks, at multiples of 0.48 um in x and 0.42 um in y from its origin.
The width of 2,080 um is 0.16 um over a multiple of 0.48 um, and the height of 2,370 um is 0.36 um over a multiple of 0.42 um.
On a chip whose tracks start at its origin with the same pitches, a copy in FN or S therefore needs its placed x origin at 0.32 um past a multiple of 0.48 um, and a copy in FS or S its y origin at 0.06 um past a multiple of 0.42 um, so that its pins stay on the tracks.

Four copies fit in a group of 4,160 x 4,740 um with their PHYs at the group's outer corners: the lower left copy in N, the lower right one in FN, the upper left one in FS and the upper right one in S.
Every output edge then faces the group's vertical centre line, and every ``core_clk`` pin faces its horizontal centre line, so the chip's core clock tree reaches all four copies from the middle.

Pins
----

Signal pins are 0.30 x 1.00 um rectangles with one end on the edge, on Metal2 along horizontal edges and on Metal3 along vertical edges, at a pitch of about 6 um.
The table gives the pin centres along each edge in the N orientation, measured from the lower left corner of the bounding box.

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 30

   * - Edge
     - Layer
     - Pins
     - Span
   * - Top (y = 2,370)
     - Metal2
     - ``reg_rdata[31:0]``, ``reg_wdata[31:0]``, ``reg_addr[7:0]``, ``reg_ack``, ``reg_write``, ``reg_req``, ``core_rst_n``, ``core_clk``, ``test_mode``, ``scan_en``, ``scan_in[0:11]``, ``scan_out[0:11]``, from left to right
     - x = 653.76 to 1,265.76
   * - East (x = 2,080)
     - Metal3
     - Four groups, ``tx0`` highest, each with ``tx<n>_valid``, ``tx<n>_start``, ``tx<n>_end``, ``tx<n>_ready`` and ``tx<n>_data[0:31]`` from top to bottom
     - y = 735.00 to 1,664.88
   * - Notch top (y = 1,100)
     - Metal2
     - Lanes 0 and 1, each with ``rx<n>_data[0:31]`` (``rx<n>_clk`` among them), ``rx<n>_flags[0:3]`` and ``rx<n>_rst_n`` from left to right
     - x = 26.88 to 672.96
   * - Notch right (x = 700)
     - Metal3
     - Lanes 2 and 3, lane 2 higher, each with ``rx<n>_rst_n``, ``rx<n>_flags[3:0]`` and ``rx<n>_data[31:0]`` (``rx<n>_clk`` among them) from bottom to top
     - y = 126.84 to 972.72
   * - Left, bottom
     - none
     - none
     -

Each lane clock sits in the middle of its lane's data pins (x = 170.88 and 520.80 for lanes 0 and 1, y = 828.66 and 278.88 for lanes 2 and 3), so that the PHY's clock and data wires to the block are of similar length.
``rx<n>_data`` and ``rx<n>_flags`` are timed at the pin against ``rx<n>_clk`` at its pin, so the PHY must match the delays of its wires to these pins within the budget below.

Antennas at the pins
--------------------

The block's input pins reach gates inside it, and the chip's router cannot see those gates in an abstract.
Every input pin therefore has an antenna diode (``sg13g2_antennanp``) beside its first gate inside the block, placed before routing.
The LEF gives each pin's ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` from the routed database, diodes included, so the chip's router can check its own wires into the block.
Every input pin gives an ``ANTENNAGATEAREA`` of 0.1807 to 1.4508 um2 and an ``ANTENNADIFFAREA`` of 2.0154 um2, the diode's, and every output pin the diffusion of its driver (0.7068 or 1.4136 um2).
The figures are written without a layer, so they hold on every layer.
The diode is joined to its pin through the block's own lower metals, so it protects the gates behind the pin whichever chip layer reaches the pin.

Supply
------

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``.
The stripes run vertically, 2.2 um wide, alternating between the two nets every 37.8 um (75.6 um pitch for each net), 27 for ``VDD`` and 28 for ``VSS``.
Over the right part of the L (x from 700 um) they run the full height, from y = 10.7 to 2,359 um, and over the upper left arm from y = 1,101.6 um.

The chip's TopMetal2 straps must run horizontally across the L and connect to each stripe of their net that they cross, with TopVia2 cuts.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Static IR drop, each rail
     - Limit
     - Result
   * - Block, from its TopMetal1 stripes (sign-off, every stripe a source)
     - 3%
     - 0.163% (1.95 mV) on ``VDD`` and 0.080% on ``VSS``, 0.251% in release 1.2 and 0.087% in release 1.0
   * - Left for the chip's grid down to the stripes
     - 3%
     - 2.83%

The block's figure counts every stripe as an ideal source, so the chip's own drop from its bumps to the stripes must stay within what is left of the 3%.

Clocks
------

The chip's trees and the PHY must balance against the block's insertion delays.
Insertion delay is measured from the clock pin to every sink, SRAM clock pins included, as late rising arrivals with the constraints' derates.
The mean is sign-off's mean arrival at the registers, which the output and ``tx<n>_ready`` budgets count from.
The limits are 2.7 ns of insertion for every clock, and 0.6 ns of skew for ``core_clk`` and 0.5 ns for each lane clock.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - Period
     - Slow: mean / max insertion
     - Slow: skew
     - Fast: mean / max insertion
     - Fast: skew
   * - ``core_clk``
     - 8.696 ns
     - 1.847 / 2.199 ns
     - 0.434 ns
     - 0.820 / 0.969 ns
     - 0.171 ns
   * - ``rx0_clk``
     - 12.498 ns
     - 0.816 / 0.925 ns
     - 0.183 ns
     - 0.359 / 0.417 ns
     - 0.091 ns
   * - ``rx1_clk``
     - 12.498 ns
     - 0.826 / 0.934 ns
     - 0.182 ns
     - 0.363 / 0.418 ns
     - 0.084 ns
   * - ``rx2_clk``
     - 12.498 ns
     - 0.874 / 1.009 ns
     - 0.210 ns
     - 0.387 / 0.464 ns
     - 0.107 ns
   * - ``rx3_clk``
     - 12.498 ns
     - 0.872 / 0.992 ns
     - 0.193 ns
     - 0.383 / 0.437 ns
     - 0.087 ns

The mean is sign-off's; the maximum and the skew are the project's clock report (``scripts/clock_report.tcl``) on sign-off's SPEF of each corner.
The mean arrival of ``core_clk`` at the slow corner is 1.847 ns, 0.130 ns earlier than release 1.2's 1.977 ns and 0.021 ns earlier than release 1.0's 1.868 ns, so a chip tree balanced to 1.2's views must be balanced again to 1.4's.
The earliest ``core_clk`` sink is ``u_banks0.out_bank`` at 1.765 ns and the latest ``u_banks3.write_data_q[7]`` at 2.199 ns.

In mode ``shift`` all five clocks run at 20 MHz (50 ns), with ``scan_en`` and ``test_mode`` high.
The five clocks are asynchronous to each other in both modes, and the block contains every crossing between them.

Port budgets
------------

Budgets are external delays, given as minimum and maximum in ns.
Lane ports count from the lane clock's edge at its pin.
Output and ``tx<n>_ready`` budgets count from the mean arrival of ``core_clk`` at the block's registers (the mean insertion above), because the chip balances its tree to that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - Ports
     - Mode
     - Budget
     - Counted from
   * - ``rx<n>_data``, ``rx<n>_flags`` (input)
     - func
     - 1.0 / 4.4 ns
     - ``rx<n>_clk`` at its pin
   * - ``tx<n>_ready`` (input)
     - func
     - 0.3 / 4.3 ns
     - ``core_clk`` mean arrival
   * - ``tx<n>_data``, ``tx<n>_valid``, ``tx<n>_start``, ``tx<n>_end`` (output)
     - func
     - 0.3 / 4.3 ns
     - ``core_clk`` mean arrival
   * - every input
     - shift
     - 1.0 / 20.0 ns (2% / 40%)
     - mean arrival of the port's clock
   * - every output
     - shift
     - 0.0 / 20.0 ns (0% / 40%)
     - mean arrival of the port's clock

``scan_in[n]`` and ``scan_out[n]`` take the budget of their chain's clock in both modes.
The inputs are timed with the chip's ``sg13g2_buf_4`` as driver and the outputs with a 20 fF load.

Register port
~~~~~~~~~~~~~

The register port is four-phase and unclocked.
The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata``, then raises ``reg_req`` and holds all of them until ``reg_ack`` rises.
``reg_req`` passes a two-flop synchronizer.
With ``reg_req`` first sampled high at core edge 1, the synchronized request is seen after edge 2 and the access is made in the cycle from edge 3 to edge 4: counters are read or cleared, a register is written and ``reg_rdata`` is loaded at edge 4, and ``reg_ack`` rises at edge 5.
``reg_rdata`` holds until the next read.
The master then lowers ``reg_req``, and the block lowers ``reg_ack`` when it sees ``reg_req`` low.

Inside the block every path from a ``reg_*`` input to its first flop, and from the ``reg_ack`` and ``reg_rdata`` flops to their pins, is held to 4.0 ns by ``set_max_delay``.
These paths are not arcs of the Liberty views, so their figures are given here.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Limit
     - Slow
     - Fast
   * - ``reg_addr`` pin to first flop (worst ``reg_addr[4]``)
     - 4.0 ns
     - 0.241 ns
     - 0.086 ns
   * - ``reg_req`` pin to first synchronizer flop
     - 4.0 ns
     - 0.106 ns
     - 0.045 ns
   * - ``reg_wdata`` pin to first flop (worst ``reg_wdata[2]``)
     - 4.0 ns
     - 0.194 ns
     - 0.074 ns
   * - ``reg_write`` pin to first flop
     - 4.0 ns
     - 0.119 ns
     - 0.049 ns
   * - ``reg_ack`` flop clock pin to pin
     - 4.0 ns
     - 0.659 ns
     - 0.261 ns
   * - ``reg_rdata`` flop clock pin to pin (worst ``reg_rdata[25]``)
     - 4.0 ns
     - 0.697 ns
     - 0.270 ns

The chip must hold each wire from the slow-control block to a ``reg_*`` input, and from ``reg_ack`` and ``reg_rdata`` back to it, to 4.0 ns (``set_max_delay 4.0 -datapath_only`` between the two blocks' pins).
With both halves at 4.0 ns, ``reg_rdata`` is settled at the master at least 0.7 ns before ``reg_ack`` rises there, and address and data are settled at their first flops more than one core cycle before the synchronized request samples them.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Alone
   * - ``core_rst_n``
     - Clears every core register, every queue and the configuration. Through a synchronizer in each lane domain it also clears each lane's write side, so both halves of every lane buffer restart empty. While it is low, every ``tx<n>_valid`` and ``reg_ack`` is 0.
   * - ``rx<n>_rst_n``
     - Stops lane n's writes and keeps its write pointer. In the core it flushes the lane's buffer, closes its open fragment as truncated, and the lane rejoins deskew (its first marker after the reset is dropped at once when it is not newer than the last released number). The other lanes, the queues and the outputs run on.

Both resets are asserted asynchronously and released through synchronizers, so they need no timing from the chip beyond a clean edge.
``rx<n>_rst_n`` must stay low for at least eight cycles of a running ``rx<n>_clk`` (100 ns).
The release order is ``core_rst_n`` first, with every lane clock running, and then each ``rx<n>_rst_n`` once its PHY has locked, in any order.
The registers, ``LANE_ENABLE`` last, are written after ``core_rst_n`` is released.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 28 28

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0
     - ``core_clk``
     - 942
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``core_clk``
     - 943
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``core_clk``
     - 943
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``core_clk``
     - 943
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``core_clk``
     - 942
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - ``core_clk``
     - 943
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``core_clk``
     - 943
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``core_clk``
     - 943
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - ``rx0_clk``
     - 564
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - ``rx1_clk``
     - 564
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - ``rx2_clk``
     - 564
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - ``rx3_clk``
     - 564
     - ``scan_in[11]``
     - ``scan_out[11]``

``scan_en`` selects shift in every chain and opens the clock gates.
``test_mode`` holds the outputs of the reset synchronizers inactive and disables the SRAMs, so that shift does not depend on the memories.
Both are 0 in operation, and the func views hold them at 0.
``core_rst_n`` must be high during shift and capture, since it clears the core reset synchronizer's two flops, which are in a core chain.

Each chain runs on one clock and ends on a flop of that clock, with no lock-up latch at either end.
Chains of the same clock can be joined directly.
Where the chip joins a chain to one of another clock, it must place a lock-up latch between them, because the lane clocks and ``core_clk`` are asynchronous in operation and have different insertion delays.
The tester must drive all five clocks in shift, the lane clocks through the PHY's test path.

Spare cells and decap
---------------------

Release 1.2 adds spare cells and decap to the layout of release 1.0.
The block holds 101 clusters of spare cells for a metal-only fix after tape-out, spread so that every point of a placement row is within 150 um of a full cluster.
Each cluster has a two-input NAND and NOR, two inverters, a buffer, a two-input multiplexer, an XOR, an AND-OR, a scan flop with asynchronous reset, a tie-high cell, and the tie-low cell that ties every spare input of the cluster.
The spare outputs are open, and the flops are held in reset with their clock low, off every clock tree, reset tree and scan chain.
``marialite_ts_spares.csv`` lists each spare with its place in the block's N orientation, so that an ECO on the chip can find the nearest ones.
A fix connects a spare's inputs in place of its tie, and its output to the logic, in the metal layers alone.
The specification gives the plan and its reasons.

It also holds 3,097 pF in 93,298 cells of decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) at the typical corner, about ten times the capacitance that it switches in a core cycle (budget 3,156 pF; the cells that the repair after routing and the ECO stage added or resized took the place of the rest): 1,607 pF over the upper arm, 505 pF over the lower arm, 312 pF in the memory column and 674 pF in the east strip (``make check-decap``).
They are cells of the netlist view with supply pins only, so a chip LVS sees their devices.

Views
-----

``make views`` writes the views from the routed database into ``build/flow/handoff/``, and ``make check-views`` reads them back in fresh OpenROAD sessions.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - Content
   * - ``marialite_ts.lef``
     - Abstract of the L with its pins, obstructions, ``SYMMETRY X Y`` and each pin's antenna areas
   * - ``marialite_ts.gds``
     - Layout, with the SRAM and cell layouts merged
   * - ``marialite_ts.v``
     - Routed netlist, with power pins left out
   * - ``marialite_ts_<mode>_<corner>.lib``
     - Timing view of mode ``func`` or ``shift`` at ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``, six files
   * - ``marialite_ts_<corner>.spef``
     - Extracted parasitics of each corner, three files
   * - ``marialite_ts_func.sdc``, ``marialite_ts_shift.sdc``
     - Constraints of each mode, in one file each with no sourced file
   * - ``marialite_ts_register_port_<corner>.rpt``
     - Register-port paths at the slow and fast corners, as in the table above
   * - ``marialite_ts_spares.csv``
     - New in release 1.2: every spare cell with its cell, cluster, lower-left corner in um and orientation, for a metal-only ECO

Each Liberty view is written in an OpenROAD session of its own, from that corner's extracted parasitics and without driving cells on the ports.
The SRAM's fast Liberty view is at -55 C, and the standard cells' at -40 C.

The view checks compare the LEF with the frozen outline and the GDS pins, and they read each mode's SDC with the netlist and each Liberty view, reporting unconstrained ports, constrained ports without an arc, and constraints that match nothing.
Not checked here: the views in a chip's own timing run with the four copies and the PHY, the chip's antenna rules on its nets into the block, a chip-level DRC of the block beside its neighbours, and the drop of the chip's grid.
The SPEF files are written by OpenROAD's extractor from the kit's nominal rules, scaled by 1.12 for the slow corner and 0.88 for the fast one, as sign-off scales them.

Release 1.3 (revision 2)
------------------------

Release 1.3 is release 1.2's routed database with revision 2 wired into its spare cells in the metal layers alone (``doc/revision2.rst``).
At commit 685a877, ``make signoff`` builds it and signs it off under ``signoff/marialite_ts_eco1.toml`` (``marialite_ts-eco1``); from release 1.4 on its make file (``eco/eco1.mk``) is no longer included, and it is outside the build and CI. The figures of this section are those of run r22 (``runs/r22_release_1_3.rst``), which passed sign-off but has had no release run.
Release 1.3 is release 1.2's logic with revision 2, so it does not carry the deskew and counter mends of release 1.4.
No cell is added, removed, moved or resized, so the base layers, the outline, the pins and their order equal release 1.2's, as sign-off's frozen comparison with release 1.2's final database checks (``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` and ``clock_tree``, with the four flag flops as the only new clock sinks).
The LEF is therefore release 1.2's, and the chip's floorplan, pin assignment, supply and clock plans do not change.
The netlist, the GDS, the SPEF, the Liberty views, the register-port reports, the spare list and the chain description are new; the SDCs are unchanged.

Software sees two changes (``doc/interface.rst``):

- ``STATUS`` bits 8:5 hold a sticky page-exhaustion flag for inputs 3 to 0, set when an input needed a page and none was free, and cleared by writing a one to the bit; bits 4:0 are unchanged.
- ``ID`` reads 0x4D54_5302, where release 1.2 reads 0x4D54_5301.

The flags are four spare scan flops, so three core chains are one flop longer:

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Chain
     - Release 1.2
     - Release 1.3
     - Flag
   * - 0
     - 941
     - 942
     - ``u_regs.page_flag_q[3]`` (``spare_c14_flop_0``), ahead of ``u_regs.reg_ack``
   * - 1
     - 941
     - 942
     - ``u_regs.page_flag_q[0]`` (``spare_c24_flop_0``), ahead of ``u_slot.count_q[3]``
   * - 2
     - 941
     - 943
     - ``u_regs.page_flag_q[1]`` (``spare_c33_flop_0``), ahead of ``u_queue1.item_dest[0]``, and ``u_regs.page_flag_q[2]`` (``spare_c34_flop_0``), ahead of ``u_slot.g_credit[2].credit_q[2]``

``marialite_ts_scan_chains.txt`` gives each chain's clock, length, scan input and output; ``make eco1-check-views`` traces the chains in the netlist and compares them with it.
A tester program for release 1.2 must take the new lengths and the four flag positions.
``marialite_ts_spares.csv`` marks the 50 spare cells that the change took in its ``used`` column; the other 1,061 stay free for a later change, and ``make eco1-checks`` reports the free spares of each kind and the farthest row point from one.
