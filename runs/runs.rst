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
   * - r04
     - c6fbbe1
     - RTL bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     -
   * - r05
     - a12724c
     - routed, GDS, full sign-off
     - -1.046 (sign-off)
     - -3.382 (sign-off)
     - -0.103 (sign-off, fast)
     - 0
     - 0
     - 56,102
     - 2,371,920 (cells and SRAMs)
   * - r06
     - c3ef7ff
     - RTL bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     -
   * - r07
     - 5429ed0 (doc modified)
     - routed, GDS, full sign-off (FAIL)
     - +0.201
     - 0.000
     - +0.058
     - 0
     - 0
     - 52,948
     - 2,273,233 (cells and SRAMs)
   * - r08
     - ca9df15
     - routed, GDS, full sign-off (PASS)
     - +0.199
     - 0.000
     - +0.057
     - 0
     - 0
     - 52,949
     - 2,273,311 (cells and SRAMs)
   * - r09
     - eda2a31 (signoff.csv renewed by the run)
     - routed, GDS, full sign-off (PASS)
     - +0.217
     - 0.000
     - +0.097
     - 0
     - 0
     - 53,299
     - 2,276,425 (cells and SRAMs)
   * - r11
     - 8814086
     - model sweep and witness runs (probe bench)
     -
     -
     -
     -
     -
     -
     -
   * - r12
     - 8814086
     - routed, GDS, full sign-off (PASS)
     - +0.217
     - 0.000
     - +0.097
     - 0
     - 0
     - 53,299
     - 2,276,425 (cells and SRAMs)
   * - r14
     - bf8931e
     - detailed route, stopped before the ECO stage (legalization among decap cells)
     - -1.365 (ECO stage's extraction)
     - -27.224
     - +0.071
     - 0
     - 0 (router)
     -
     -
   * - r15
     - 6bc84af (on r14's build)
     - stopped in the repair after routing (DPL-0036, 128 cells without room)
     -
     -
     -
     -
     -
     -
     -
   * - r16
     - 8133fbc (on r14's build)
     - routed, GDS, sign-off not run
     - -0.030 (flow's extraction)
     - -0.030
     - +0.097
     - 0
     - 0 (router)
     -
     -
   * - r17
     - 7936228, then f6436bd from global route on its build
     - detailed route at 7936228 (stopped before the repair, -0.777 ns); from global route at f6436bd: GDS, flow's report
     - +0.305 (flow's extraction)
     - 0.000
     - +0.100
     - 0
     - 0 (router)
     -
     -
   * - r18
     - f6436bd (runs/signoff.csv renewed by --record)
     - routed, GDS, full sign-off (PASS)
     - +0.305
     - 0.000
     - +0.100
     - 0
     - 0
     - 54,521
     - 2,295,022 (cells and SRAMs)
   * - r19
     - 208470b (on r18's build)
     - release run, signoff run --release (PASS)
     - +0.305
     - 0.000
     - +0.100
     - 0
     - 0
     - 54,521
     - 2,295,022 (cells and SRAMs)
   * - r22
     - fbd05a7
     - routed, GDS, full sign-off (PASS)
     - +0.165
     - 0.000
     - +0.099
     - not reported (incremental global route)
     - 0
     - 54,521
     - 2,295,022 (cells and SRAMs)
   * - r23
     - 5b89699 (modified)
     - routed, GDS, full sign-off (PASS)
     - +0.423
     - 0.000
     - +0.097
     - 0
     - 0
     - 54,821
     - 2,297,542 (cells and SRAMs)
   * - r24
     - 65e7331
     - routed, GDS, full sign-off (PASS)
     - +0.423
     - 0.000
     - +0.097
     - 0
     - 0
     - 54,821
     - 2,297,542 (cells and SRAMs)

Setup figures are at the slow corner in mode ``func`` with 5% derate and the setup uncertainty, with ideal clocks up to placement and from sign-off's own extraction for routed runs.
Hold figures are the worst over modes and corners.
Cell counts include buffers, tap and fill cells and the eight SRAMs.
Rows of full sign-off runs from r07 on are written by ``scripts/run_table.py`` from the sign-off report and the global-route log; bench rows have no layout figures.
