r06: bench with a test-mode phase
=================================

Run r04 left four mutants alive.
The bench now drives ``test_mode``: ``test=pages`` writes words while ``test_mode`` is high, checks that none of them arrives as sent, and reads ``FREE_PAGES`` as 0x0A0A0A0A after the phase, and ``test=deskew`` has two more ties across the lane pairs.

``signoff run signoff/marialite_ts.toml --only lock,design,bench,mutants,coverage --out build/ci/bench -j 8`` (``make bench``) on commit c3ef7ff, whose bench is that of commit 4126758:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 255 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - Mutants caught, all modules
     - 90.0%
     - 96.7% (29 of 30)
   * - Mutants caught, control logic
     - 95%
     - 95% (19 of 20)
   * - Line and branch coverage
     - 100%, 100%
     - 100% (647 of 647), 100% (221 of 221)
   * - Simulation time of the eleven runs
     - 31.4 s
     - 33.2 s

Caught since r04: the inverted term of the deskew's pair-order compare (mutant 0, by ``test=deskew``) and the SRAM write disable in test mode (mutant 5, by ``test=pages``).

Still alive, each argued here to be equivalent but not proved:

- Mutant 16, ``rtl/ts_queue_manager.sv:261``: one page's ``end_q`` is never reset. The flag is written at every allocation of its page, before any read of it, so the reset value is never observed.
- Mutant 107 (control), ``rtl/ts_queue_manager.sv:165``: ``wr_valid`` stuck at 1 in ``wr_valid & wr_first``. The deskew raises ``wr_first`` only together with ``wr_valid``, so the term is redundant.

Mutant 11 (a clock gate's test enable) was set aside by the sign-off's own rule, and mutant 28 was proved equivalent by it.
The gate-level simulation was not run on this bench.
