r12: sign-off of release 1.1
============================

Run r12 is ``make signoff RUN=r12 NUM_CORES=6`` at commit 8814086 in a fresh clone with an empty build folder, from 08:46 to 10:24 UTC (98 minutes).
Release 1.1 changes the model, the probe bench and the documents, and nothing that the flow reads, so r12 rebuilds the database of release 1.0 and adds the witness runs of r11.

::

   PASS  bench        19 of 19 items passed, 377 s
   PASS  slack        39 of 39 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1592 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS marialite_ts: 30 passed; not applicable: frozen, rebuilt, levels, faults
   XCHECK PASS
   CLOCK REPORT PASS: 5 clocks at the slow corner
   CLOCK REPORT PASS: 5 clocks at the fast corner
   GRAY REPORT PASS: 8 buses at the slow corner
   GRAY REPORT PASS: 8 buses at the fast corner
   L UTILIZATION PASS: 54.09 %
   SCAN SHIFT PASS: 12 chains
   VIEWS PASS
   STRICT ANTENNA PASS: no violation over 10% above the deck's limit
   RESULT PASS
   witness2: slot 157, length 737, hold 0, aim timeframe 4 in model cycle 4540 for 4540.000 + 0 (miss 0.00), RTL peak_pages 32 (input 0: 32), model replay 32 (rtl release 32), model_peak 32, model_bound 32, limit 32, pass
   skew_100ppm: max_skew_words 7.04, elastic_peak_words 13 (11 words at the tolerance, 13 beyond it), pass

Every own check passed and all 30 bad cases failed with their own messages, the four new cases of ``make bench-witness`` among them.
The witness runs gave the figures of r11 exactly.
The record check held all 23 figures of ``runs/signoff.csv`` within 2%, so that file was not renewed.

.. list-table:: Release 1.0 and 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r09 (1.0)
     - r12 (1.1)
   * - Setup and hold slack, worst
     - +0.217 and +0.097 ns
     - +0.217 and +0.097 ns
   * - Cells and area
     - 53,299, 2,276,425 um2
     - 53,299, 2,276,425 um2
   * - Lost words at the witnesses, +-100 ppm
     - not run
     - 0, input 0 at 32 of 32 pages at 157 to 161 cycles
   * - Skew run at exactly +-100 ppm
     - not run
     - 7.04 words, no word lost

The LEF, the netlist, the Liberty views, the SDCs and the register-port reports are byte for byte those of r09.
The SPEF files differ from r09's in their date line only.
The GDS differs in 1,440 bytes, which were compared as bytes only and not by layout.
The worst paths of each mode and corner were not printed again, since the slack figures equal r09's.
