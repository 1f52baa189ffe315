r04: bench aimed at two surviving mutants
=========================================

Run r03 left five mutants alive.
Two of them looked reachable by the bench: bit 1 of lane 1's ``CRC_ERRORS`` counter stuck at 0, which survived because no lane ever had more than one CRC mismatch, and an inverted term in the deskew's pairwise age compare, which the single two-against-two tie with the older number on lanes 0 and 1 did not expose.
The bench now sends three more fragments with a wrong CRC on every lane in ``test=errors``, and a second tie with the older number on lanes 2 and 3 in ``test=deskew``.

``signoff run signoff/marialite_ts.toml --only lock,design,bench,mutants,coverage`` on commit c6fbbe1:

::

   PASS  bench        18 of 18 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 450 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Mutants caught, all modules
     - 86.7%
     - 90.0%
   * - Mutants caught, control logic
     - 95%
     - 95%
   * - Simulation time of the eleven runs
     - 35.5 s
     - 31.4 s

The counter mutant is now caught.
The age-compare mutant still survives: ``test=deskew`` passes with it switched on (``+signoff_mutant=0``), so the tie decision does not depend on that term in the cases that the bench drives, and a test that does is still open.
The other three survivors (the SRAM write disable in test mode, the reset of one page's end flag and a redundant valid term) were not addressed.
