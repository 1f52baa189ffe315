r09: sign-off from a clean checkout
===================================

Run r08 reused the stages up to detailed routing from run r07, which had run with a change that was not committed.
Run r09 is ``make signoff RUN=r09 SIGNOFF_RECORD=1 NUM_CORES=6`` in a fresh clone of commit eda2a31, with an empty build folder, from 02:37 to 04:27 UTC.
It built every stage from synthesis to GDS, wrote the hand-off views, ran ``signoff run`` in full, the own checks with their bad cases, the view checks and the strict antenna deck, and added the run's row to the run table.

Changes since r08 that reach the layout:

- Every one of the 214 inputs has a diode (``sg13g2_antennanp``) beside its first gate, placed before global routing, because the abstract carries no antenna data of its own.
- The repair after routing aims hold at 0.1 ns instead of 0.05 ns. On the placement of r08, routing the repaired nets again had taken hold from +0.052 ns, as repaired, to +0.016 ns, as extracted. With the new margin the repair inserted 122 hold buffers and the final hold is +0.097 ns.

The placement and global route came out identical to those of the trial on r08's placement (setup -0.789 ns and hold -0.106 ns before the global-route repair, +0.003 and +0.053 ns after it), so the reuse in r08 had not changed them.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  placement    3 of 3 items passed
   PASS  bench        19 of 19 items passed, 301 s
   PASS  macros       7 of 7 items passed
   PASS  power        7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       34 of 34 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          26 of 26 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 1342 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  goals        8 of 8 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS marialite_ts: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the frozen outline (die area 4,929,600 um2, 2,080 um wide, 2,370 um tall).
The other checks (antenna, corners, electrical, equiv, grid, parasitics, routing, slack) passed as well, and the list above is cut for length.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 27 27

   * - Mode
     - Corner
     - Check
     - Slack
     - From
     - To
   * - func
     - slow_1p08V_125C
     - setup
     - +0.217 ns
     - ``u_queue3.item_dest[1]``
     - ``u_queue3.g_queue[3].cache_count_q[3]``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.250 ns
     - ``u_banks0.write_data_q[22]``
     - ``u_banks0.u_sram_high.u_macro/A_DIN[22]``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.592 ns
     - ``u_core_reset.stage2_q``
     - ``u_lane1.u_reset_sync.stage1_q/RESET_B`` (4.0 ns bound)
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.100 ns
     - ``u_output3.frame_offset_q[1]``
     - ``u_banks2.data_low[17]/SCD``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.536 ns
     - ``u_lane1.u_buffer.g_word[0].word_q[31]``
     - ``u_lane1.u_buffer.head_word[31]`` (4.0 ns bound)
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.303 ns
     - ``u_output0.tx_data[2]``
     - ``tx0_data[2]``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +3.109 ns
     - ``u_lane1.u_buffer.g_word[0].word_q[31]``
     - ``u_lane1.u_buffer.head_word[31]`` (4.0 ns bound)
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.097 ns
     - ``u_output0.tx_data[2]``
     - ``tx0_data[2]``

The last lines of the two that bind (``python3 scripts/worst_paths.py --timing build/signoff/full/timing``):

::

   func slow_1p08V_125C setup: slack +0.217 ns, group core_clk
       2    9.8778    0.0824    0.2338    9.6186 ^ place11567/X (sg13g2_buf_1)
       1    5.8156    0.0963    0.1258    9.7444 v _55003_/Y (sg13g2_o21ai_1)
                      0.0963    0.0004    9.7449 v u_queue3.g_queue[3].cache_count_q[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

   shift fast_1p32V_m40C hold: slack +0.097 ns, group core_clk
       2    8.0306    0.0292    0.1300    0.8583 v u_output0.tx_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       1   39.3576    0.0509    0.0742    0.9325 v output253/X (sg13g2_buf_2)
                      0.0518    0.0050    0.9375 v tx0_data[2] (out)

In mode func at the fast corner the worst setup path is a 4.0 ns bound on the reset into a lane's synchronizer, and in mode shift the worst setup paths are the 4.0 ns bounds on the lane buffer words, since the 50 ns shift clock leaves every register path long slack.
Recovery slack is +0.431 ns at the slow corner.

Core clock skew
---------------

The own clock report puts the core tree at 2.200 ns of insertion and 0.531 ns of skew at the slow corner (limit 0.6 ns), and 0.984 and 0.205 ns at the fast corner.
By leaf buffer, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Leaves
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - east strip, branch 3, ungated
     - 2
     - 1.670 ns
     - 1.670 ns
     - 1.670 ns
   * - east strip, branch 0, ungated
     - 15
     - 1.708 ns
     - 1.713 ns
     - 1.718 ns
   * - behind clock gates
     - 7,041
     - 1.789 ns
     - 1.991 ns
     - 2.200 ns
   * - other ungated leaves
     - 488
     - 1.799 ns
     - 1.945 ns
     - 2.145 ns

The earliest sinks are 17 ungated flops of output stages 3 and 0 (the write pointers of their skid buffers) on two leaves of the east strip, close to the taps that feed it. They skip the clock gate, its driver and the gated leaf.
The latest are flops behind clock gates in the queue managers of inputs 3 and 2 (``u_queue3`` up to 2.200 ns, ``u_queue2`` up to 2.189 ns), at the far ends of the gated branches.
Without the 17 early flops the skew would be 0.411 ns.
The tree was left unchanged: the limit is met, hold is +0.097 ns, and a delay on the two east leaves would need another full run.

Own checks
----------

All pass on the final database with each corner's SPEF:

::

   CLOCK REPORT PASS: 5 clocks at the slow corner   (lanes at most 0.991 ns insertion, 0.229 ns skew)
   CLOCK REPORT PASS: 5 clocks at the fast corner
   GRAY REPORT PASS: 8 buses at the slow corner     (delay at most 0.522 ns, spread at most 0.249 ns)
   GRAY REPORT PASS: 8 buses at the fast corner     (delay at most 0.216 ns, spread at most 0.101 ns)
   L UTILIZATION PASS: 54.09 %
   SCAN SHIFT PASS: 12 chains
   XCHECK PASS

Each bad case failed as it must, one line a case:

::

   case xcheck_core_reset_unasserted: XCHECK FAIL: a control output was unknown in 759 cycles
   case xcheck_register_request_unknown: XCHECK FAIL: a control output was unknown in 706 cycles
   case clocks_tight_limits: CLOCK REPORT FAIL: 5 of 5 clocks at the slow corner
   case gray_tight_limits: GRAY REPORT FAIL: 8 of 8 buses at the slow corner
   case gray_wrong_width: FAIL: 5 pointer and 5 synchronizer bits, expected 6
   case utilization_band: L UTILIZATION FAIL: 54.09 % is outside 10 to 20 %
   case scan_chains_broken: SCAN SHIFT FAIL: 1 of 12 chains do not pass their pattern
   case scan_chains_eleven: found 11 chains, expected exactly 12

The view check failed in this run, on a fault of its own script and not of the views: its OpenROAD sessions were given paths relative to the build folder but started in another folder.

::

   FAIL: marialite_ts_func.sdc with marialite_ts.v at slow_1p08V_125C: the session failed: [ERROR STA-0340] cannot open 'build/flow/handoff_sessions/netlist_func_slow_1p08V_125C.tcl'.
   VIEWS FAIL: 6 problems

The fix (commit fa692e6) gives the sessions absolute paths.
``make check-views check-views-cases NUM_CORES=6`` at that commit on the same build, which did not rewrite any view, then gave ``VIEWS PASS``, and each of the 15 bad cases failed with its own message, for example:

::

   case abstract_wrong_size: FAIL: marialite_ts.lef gives a size of 2080 x 2380 um, the frozen outline is 2080 x 2370 um
   case abstract_overlap_rectangle: FAIL: marialite_ts.lef has an overlap outline that is not the L (2080 x 2370 um less the 700 x 1100 um notch at the lower left)
   case abstract_pin_moved: FAIL: marialite_ts.lef has pin reg_req on Metal2 where the GDS has no pin shape of it (1102.61 2369 1102.91 2370)
   case liberty_arc_removed: FAIL: marialite_ts_func_slow_1p08V_125C.lib has no timing arc at reg_req, which marialite_ts_func.sdc constrains
   case constraint_unknown_port: FAIL: marialite_ts_func.sdc matches nothing: get_ports reg_strobe
   case port_unconstrained: FAIL: marialite_ts_shift.sdc leaves port reg_ack unconstrained

Because of this failure ``make signoff`` ended with exit status 2 after running every step, and its run-table row was written after ``--record`` had renewed ``runs/signoff.csv``, which the table marks on the commit.

The strict copy of the kit's antenna deck (``make antenna-strict``) found no violation on the GDS, in about 11 minutes, and its case failed as it must:

::

   strict antenna deck: violations 0, largest ratio none
   STRICT ANTENNA PASS: no violation over 10% above the deck's limit
   case: Ant.b_Metal1: ratio 500.0, limit 200.0, gate at (1.0, 0.5), over the allowance

The deck reports only gates at or over its limit, so the largest ratio below the limit is not known.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup slack, worst
     - +0.199 ns
     - +0.217 ns
   * - Hold slack, worst
     - +0.057 ns (func, fast)
     - +0.097 ns (shift, fast; func fast +0.100 ns)
   * - Recovery slack, slow corner
     - +0.338 ns
     - +0.431 ns
   * - Core clock skew, slow corner (own report)
     - 0.556 ns
     - 0.531 ns
   * - Pins sized and buffered by the ECO stage
     - 32 and 1
     - 30 and 1 (of 35 pins over a limit with 10% heavier wires)
   * - Diodes
     - from antenna repair only
     - 214 at the inputs, 77 from antenna repair
   * - Cells placed, standard cell area (sign-off)
     - 52,949, 1,068,110 um2
     - 53,299, 1,071,224 um2
   * - Static IR drop
     - 0.09%
     - 0.087%
   * - Power on the workload
     - 52.2 mW
     - 52.3 mW

Not run in this record: the model's full sweep, and any timing of the block inside a chip.
