r02: placement at DEPTH 14
==========================

``DEPTH`` was set to 14 after r01, the value nearest the planned size.
The flow was ``make flow`` with six threads on commit f022aab.

Synthesis gave 47,015 cells (9,786 flip-flops, 555 clock gates), and 38,791 logic cells remained after the flow removed the synthesis buffers at the floorplan.
Placement ended with 50,357 cells, of which 7,025 are buffers.

::

   cells placed: total 50357, buffers 7025, macros 8, logic without buffers 43324
   Design area 2189936 um^2 50% utilization.
   worst slack max 0.093
   tns max 0.000

The 50% is the flow's own figure over the bounding box.
The floorplan check of the same commit, run by ``.ci/run`` in a clean checkout, measured 60.6% over the L (984,735 um2 of cells and 1,205,201 um2 of SRAMs over 3,615,314 um2), against the planned 52%.
That run passed the keep-out, pin, macro and layer checks, and the negative cases of every own check failed as they must.
The whole of ``.ci/run`` took 11 minutes.
The layout picture ``layout_placed.png`` comes from this run's database.
