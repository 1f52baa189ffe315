Revision 2
==========

Revision 2 of Marialite-TS is release 1.3.
It adds a sticky page-exhaustion flag for each input in ``STATUS`` bits 8:5, and ``ID`` reads 0x4D54_5302 so that software can tell the revision.
The interface document gives the register rules of both revisions.
Everything else is that of release 1.2, and the change is made in the metal layers alone on release 1.2's routed database, with its spare cells.
Its scripts and patches run at commit 685a877, since the RTL of release 1.4 no longer takes the patches exactly.

Run r11 showed that input 0 needs all 32 of its pages at slot lengths of 157 to 161 cycles.
When an input runs out of pages, revision 1 shows the loss only in ``TRUNCATED``, which counts five causes, so software cannot tell that the queues ran dry.

RTL
---

The RTL of revision 2 is ``eco/rtl.patch`` on the RTL of revision 1, and its testbench is ``eco/tb.patch`` on the testbench.
Make applies both to a copy in ``build/eco1/src`` and writes the copy's ``design.json`` there (``make eco1-src``).
``rtl/``, ``tb/``, ``constraints/`` and the flow that builds release 1.2 are unchanged, so releases 1.0 to 1.2 stay buildable from their commits.

``ts_queue_manager`` gains the output ``event_no_page``, which is its ``no_page`` term (``need_page & ~any_free``).
``ts_regs`` holds the flags in ``page_flag_q[3:0]`` on the ungated core clock, cleared by the core reset:

.. code-block:: systemverilog

   assign status_write = write_access && address_q == 8'h04;
   page_flag_q <= event_no_page | (page_flag_q & ~({4{status_write}} & wdata_q[8:5]));

``STATUS`` reads ``{23'b0, page_flag_q, map_spread, lane_reset}``, and the identifier is 0x4D54_5302.

Layout
------

The start is release 1.2's final database, which ``make release-1.2`` builds from commit 208470b in ``build/release_1_2`` at six threads.
``make eco1-layout`` runs ``eco/eco1.tcl`` on it and keeps the checksums of the start's DEF, netlist and database in ``build/eco1/layout/start_checksums.txt``, for later changes to compare with.

No cell is added, removed, moved or resized, decap and fill included, and the stage stops if one is.
The change wires 50 spare cells of 15 clusters, and every gate of it is a spare.
A spare is taken only if all its inputs are on a tie cell and its output has no load.

The existing nets that the change reads were found by random-pattern simulation of the start's netlist against the patched synthesis (``eco/netsim.py``), and the stage checks the cell that drives each of them.
A net found so may agree with a term only in the usual states, and the first version of the stage read four such nets: input 0's page request ``_04569_`` and the no-page nets of inputs 2 and 3 (``_11245_``, ``_11444_``) also hold the fragment-length limit (they are 0 for a body word at 768 words, when the RTL still needs a page), and input 1's free-page net ``_22167_`` covers pages 0 to 21 alone.
Sign-off's ``equiv`` found all four flags' next states wrong on run r21's layout.
The screen (``eco/netsim_check.py``) now fills each queue's free-page map, or all of it but one page, in a quarter of the patterns each, and puts the fragment length at its limit in a quarter; it fails on r21's netlist, and its case ``netsim_partial`` puts ``_22167_`` back into the change's netlist and must fail.
Only ``equiv`` proves the result.

.. list-table:: Gates of the change
   :header-rows: 1
   :widths: 18 26 32 24

   * - Function
     - Spare cells
     - Inputs
     - Output
   * - ``STATUS`` address
     - ``spare_c13_buf_0``
     - ``_10446_`` (``address_q`` is 0x04)
     - ``eco1_status_address``
   * - ``STATUS`` write
     - ``spare_c03_inv_0``, ``spare_c03_nor2_0``
     - ``eco1_status_address`` through the inverter, ``_06973_`` (no write access)
     - ``eco1_status_write``
   * - ``STATUS`` write, cluster 14
     - ``spare_c14_nor2_0``
     - ``eco1_status_address_n``, ``_06973_``: the same decode as cluster 3's
     - ``eco1_status_write_c14``, to the clears of flags 1 to 3
   * - ``ID`` bit 0
     - ``spare_c13_inv_0``, ``spare_c13_nor2_0``
     - The old next value of ``reg_rdata[0]`` through the inverter, ``_08374_`` (address 0)
     - ``eco1_read[0]``, the old value and not address 0
   * - ``ID`` bit 1
     - ``spare_c13_inv_1``, ``spare_c13_nand2_0``
     - The old next value of ``reg_rdata[1]`` through the inverter, ``_08701_`` (not address 0)
     - ``eco1_read[1]``, the old value or address 0
   * - Page request, input 0
     - ``spare_c24_mux2_0``
     - S ``_04545_`` (body word), A1 ``u_queue0.page_fill_q[5]`` (page full), A0 ``_04540_`` (start word)
     - ``eco1_need_page[0]``
   * - No page, input 0
     - ``spare_c24_inv_0``, ``spare_c24_nor2_0``
     - ``eco1_need_page[0]`` through the inverter, ``net21854`` (a page is free)
     - ``eco1_no_page[0]``
   * - No page, input 1
     - ``spare_c41_nor2_0``
     - ``_07255_`` (page request inverted), ``net12017`` (a page is free)
     - ``eco1_no_page[1]``
   * - No page, input 2
     - ``spare_c61_inv_0``, ``spare_c52_inv_0`` and ``_1``, ``spare_c41_buf_0``, ``spare_c37_inv_0`` and ``_1``
     - ``_11243_`` (no page, inverted)
     - ``eco1_no_page[2]_5``
   * - No page, input 3
     - ``spare_c81_inv_0``, then the buffers of clusters 74, 67, 57, 52, 37, 33 and 19
     - ``_11443_`` (no page, inverted)
     - ``eco1_no_page[3]_7``
   * - Clear of flag n
     - ``spare_c03_nand2_0`` (flag 0), ``spare_c24_nand2_0`` (1), ``spare_c19_nand2_0`` (2), ``spare_c14_nand2_0`` (3); flag 0's through ``spare_c03_buf_0``, flag 2's through ``spare_c34_buf_0``
     - ``eco1_status_write`` (flag 0) or ``eco1_status_write_c14`` (flags 1 to 3), ``wdata_q[5 + n]``
     - ``eco1_clear_n[n]``
   * - Next value of flag n
     - ``spare_cXX_a21o_0`` of the flag's cluster
     - A1 the flag, A2 ``eco1_clear_n[n]``, B1 the no-page event
     - ``eco1_flag_next[n]``
   * - Flag n
     - ``spare_cXX_flop_0`` (``sg13g2_sdfrbpq_1``)
     - ``eco1_flag_next[n]``
     - ``u_regs.page_flag_q[n]``
   * - Read of flags 1 and 2
     - ``spare_c24_buf_0`` (flag 1); ``spare_c19_inv_0`` and ``_1``, ``spare_c14_inv_0``, ``spare_c03_inv_1`` (flag 2)
     - The flag
     - ``eco1_flag_read[n]_k``
   * - Flag reset
     - ``spare_c14_buf_0``
     - ``rtree_level1_1029_net``
     - ``eco1_flag_reset_0``
   * - ``STATUS`` bits 8:5
     - ``spare_c13_mux2_0`` (bit 5), ``spare_c03_mux2_0`` (6), ``spare_c13_a21o_0`` (7), ``spare_c03_a21o_0`` (8)
     - A multiplexer: S ``eco1_status_address``, A0 the old next value of ``reg_rdata[5 + n]``, A1 flag n. An AND-OR: A1 ``eco1_status_address``, A2 flag n, B1 the old next value, which is 0 at address 4
     - ``eco1_read[5]`` to ``eco1_read[8]``

The ``STATUS`` address is buffered because its own net already has five loads.
The ``eco1_read`` nets replace the old next values at the D pins of ``u_regs.reg_rdata[0]``, ``[1]`` and ``[8:5]``.
The no-page terms of inputs 2 and 3 exist as nets, inverted, but lie about 700 and 1,700 um from their flags.
They pass through a spare in each row of clusters on the way, the first an inverter, so that no new wire is long enough to break the antenna rule and each queue's own net takes a single new load.
No diode can be added, and the routed hops showed the reach of a new wire: into a gate input about 400 um upright on Metal4 or 230 um across, into a buffer or inverter about 370 um.
The write decode is made twice, in clusters 3 and 14, since a single NOR of the smallest size driving all four clears (about 1 mm of wire) took 1.47 ns and left flag 2 0.024 ns short of setup.
An XOR input has 0.44 um2 of gate against 0.24 at a NAND's, so a spare XOR with one input on its tie-low cell is the buffer with the most reach; a trial that drove two clears from one took 1.03 ns in it, too slow here.

Each flag stands in a cluster between its input's queue and the registers, on an ungated leaf of the core clock with room for one more sink under the fanout limit of 8.
The clock tree keeps its cells, and the four new sinks go under the except list of the frozen comparison.

.. list-table:: Flags
   :header-rows: 1
   :widths: 10 12 40 38

   * - Flag
     - Cluster
     - Clock leaf
     - Spare flop
   * - 0
     - 24
     - ``ctree_core_west0_leaf_1518_net``
     - ``spare_c24_flop_0``
   * - 1
     - 33
     - ``ctree_core_west0_leaf_1513_net``
     - ``spare_c33_flop_0``
   * - 2
     - 34
     - ``ctree_core_west0_leaf_1516_net``
     - ``spare_c34_flop_0``
   * - 3
     - 14
     - ``ctree_core_west0_leaf_1521_net``
     - ``spare_c14_flop_0``

``spare_c14_buf_0`` is a new leaf of the core reset tree on ``rtree_level1_1029_net``, which has room for it under the fanout limit, and it drives the four ``RESET_B`` pins.
The flags are therefore below ``u_core_reset``'s output and the ``test_mode`` term, as every core flop is.
They are released synchronously and held out of reset in test mode.
Neither the ``core_rst_n`` port nor ``u_core_reset.stage2_q`` can be used, because the flags would then be released unsynchronized and the reset would hold them during a shift.

Each flag is stitched in metal into a core chain, ahead of a chained flop on its own clock leaf, so that the shift path out of the flag has no clock skew to hold.
Of the chained flops on that leaf, the one in the shortest chain is taken, the nearest on a tie, to keep the core chains even.
The flag's ``SCE`` takes that flop's scan enable net, or the nearest scan enable net with room under the fanout limit when that one is full.
The stage rewrites the chain description (``scan_chains.txt``) with the new lengths, and the scan shift check reads it.
The chain of each flag is listed in ``doc/integration.rst``.

Routing
-------

The edits are made inside an incremental global route.
The wires of every net whose pins changed are then destroyed and routed again by the detailed router, and every other wire stays.
Fill and decap stay in place.
No diode can be added. The detailed router also rips up nets beside the changed ones, and one so moved can lose the lower-layer path to its driver (in one trial ``scan_in_buffered_8``, a net of release 1.2, reached a ratio of 797 on Metal4 after its long run moved from Metal3 to Metal5).
The wires of each net that ``check_antennas`` then names are destroyed and routed again from the global route, in up to three rounds; a violation left after them stops the stage, and the strict antenna deck is run on the GDS.
A setup or hold repair, if one is needed, uses spare buffers or inverter pairs and routing alone.

Sign-off
--------

The change has its own configuration, ``signoff/marialite_ts_eco1.toml`` (``marialite_ts-eco1``), which includes the same locked limits.
Its design is ``build/eco1/src/design.json``, and ``files.synth`` is the patched RTL through the project's synthesis (``make eco1-synth``).
``[frozen]`` compares the change with release 1.2's final database and keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers`` and ``clock_tree``, with the four flag flops under except.

.. list-table:: Goals of the frozen comparison
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - At most 0
   * - ``nets_rerouted``
     - Recorded, with the nets whose pins changed and those that the router moved beside them

The frozen figures match cells by name, so the layout keeps every spare's instance name.
``equiv`` proves the change's netlist against the patched synthesis, and ``rtl`` against the patched RTL.
The registers are matched by their output net names, which is why each flag's ``Q`` net is named ``u_regs.page_flag_q[n]``.
The project's own checks run on the change's database as on a release's.

Verification
------------

The testbench has twelve runs, the most that ``design.json`` takes, so the checks of revision 2 join existing runs.
``pages`` and ``unspread`` see the flags of the inputs that run dry, ``registers`` clears one flag while the others stay and reads ``ID``, and ``core_reset`` resets the core in mid-traffic with an access in the first cycle after it.
Every input's flag is seen set and cleared.

The pins cannot tell a clear in the cycle of a no-page event from a clear one cycle earlier, nor a read in that cycle from a read one cycle earlier.
These cases are probe cases on the patched copy (``make eco1-probes``, ``make eco1-probes-cases``), aimed by the queue manager's no-page term and the register access.
On the netlists they rest on ``equiv`` and ``rtl`` of ``marialite_ts-eco1``.
