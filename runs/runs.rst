Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 12 16 10 10 10 10 10 8 18

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - de5f1e1
     - placement, global route estimate
     - +0.123
     - 0
     - -0.486 (before the clock tree)
     - 0
     - not routed
     - 51,932
     - 2,219,015 (cells and SRAMs)
   * - r02
     - f022aab
     - placement
     - +0.093
     - 0
     - not read
     - not run
     - not routed
     - 50,357
     - 2,189,936 (cells and SRAMs)
   * - r03
     - f022aab
     - RTL bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     -

Setup figures are at the slow corner in mode ``func`` with ideal clocks, 5% derate and the setup uncertainty.
Cell counts include buffers, tap cells and the eight SRAMs.
