r01: first placement at DEPTH 16
================================

The first full synthesis and placement of the complete RTL, on the plan's L outline of 1,980 x 2,260 um with the 700 x 1,100 um notch.
The flow was ``make flow`` with six threads, at commit de5f1e1.

Synthesis gave 48,232 cells, of which 39,826 are logic and 8,398 buffers, against the planned 31,000.
Of the cells, 10,082 are flip-flops and 543 clock gates.
Synthesis at other depths gave these counts:

.. list-table::
   :header-rows: 1

   * - DEPTH
     - Cells
     - Logic without buffers
   * - 14
     - 46,831
     - 38,700
   * - 16
     - 48,232
     - 39,826
   * - 24
     - 52,072
     - 43,283

One step of ``DEPTH`` moves about 700 cells, not the 180 of the plan, so no depth in the allowed range comes near 31,000.
Depth 14 is nearest and was taken for r02.

Placed timing in ``func`` at the slow corner met with a worst slack of +0.123 ns and no negative slack.
The worst paths run from the crossbar's valid register into the output CRC of output 3 (26 levels, mostly xnor2 and nand2) and through the free-page priority chain of queue manager 3.

::

   0.123  u_crossbar.g_output[3].valid_q -> u_output3.crc_q[17]      26 levels
   0.139  u_queue3.item_dest[1]          -> u_queue3.free_pages[4]   26 levels

Reset recovery from the core reset synchronizer to about 10,000 reset pins had 0.125 ns of slack when placement repair built the reset net as a long chain of buf_1 cells.
Buffer trees built by gain ahead of placement raised it to 0.406 ns.

A global route estimate with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above had no overflow (Metal2 57.7%, Metal3 36.9%, Metal4 17.5%, Metal5 3.9%).

Utilization over the L was 61.4% after placement (1,013,814 um2 of cells and 1,205,201 um2 of SRAMs over 3,615,314 um2), 55.0% at the floorplan and 59.0% after scan replacement, against the planned 52%.
The floorplan check fails on this figure, which stands in ``signoff/pending``.
The Gray pointer buses measured 0.688 ns worst delay and 0.244 ns worst spread at the slow corner, and 0.293 ns and 0.108 ns at the fast corner, with ideal clocks.
Hold before the clock tree was -0.486 ns at the slow corner, as expected without a tree.
