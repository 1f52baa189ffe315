r03: bench, mutants and coverage at DEPTH 14
============================================

``signoff run signoff/marialite_ts.toml --only lock,design,bench,mutants,coverage`` on commit f022aab, with six cores.

All eleven bench runs ended in BENCH PASS, in 35.5 s of simulation together.
The workload printed ``lost_words`` 0 and ``lane_load_pct`` 99.79, with a largest lane skew of 6.62 words.
Coverage reached 100% of lines and 100% of branches.
Mutants were caught at 86.7% of 30 over all modules and 95% of 20 in control logic, against bars of 85% and 70%.

::

   PASS  bench        18 of 18 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 374 s
   SIGNOFF PARTIAL marialite_ts (not signed off): 5 passed

Five mutants survived and are listed in the README as open:

::

   rtl/ts_deskew.sv:49: '~sign' inverted, in the logic of u_deskew.pair_order
   rtl/ts_sram_2p512x32.sv:17: '~test_mode' stuck at 1, in the logic of u_banks3.u_sram_low.write_select
   rtl/ts_queue_manager.sv:261: u_queue2.g_page[11].end_q is never reset
   rtl/ts_regs.sv:209: u_regs.g_lane_counter[10].count_q[1] stuck at 0
   rtl/ts_queue_manager.sv:165: u_deskew.wr_valid[1] stuck at 1 in 'wr_valid & wr_first'

The same run at ``DEPTH`` 16 (commit 74e6c3d) gave the same verdicts and survivors.
