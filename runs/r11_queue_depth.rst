r11: queue depth with the write-side effects
============================================

Run r11 is the model's sweep and the witness runs of the probe bench at the commit that adds this record, from 07:58 to 08:46 UTC.
The model had left out three effects at the slot lengths where the queues have no page to spare: the hold of a marker in the deskew and the burst of words that follows it, the cycle of jitter on each word through the pointer synchronizer, and the write port.
It now takes them as the RTL has them, and the witnesses of its sweep are replayed on the RTL with the lanes at exactly +100 and -100 ppm.

::

   python3 model/ts_model.py --sweep --witness-file tests/cases/page_witnesses.txt --workers 10   40 min, RESULT PASS
   python3 model/ts_model.py --sweep --effects none --fixed --workers 3                           7 min, RESULT PASS
   make model-check bench-probes bench-probes-cases bench-witness bench-witness-cases PROBE_JOBS=4   5 min, exit 0

Model
-----

A marker reaches the queue one to 13 cycles later than a streamed word would, and the words behind it follow at one per cycle.
Jitter is bounded by allocating at each word's earliest cycle and reading at its latest, and the older fragments of the window may be held a cycle more or less.
The sweep covers every hold, every fragment length from 2 to 768 and every phase, as before.
The write port adds nothing beyond the minimum hold of one cycle, because a marker behind its lane's ``end`` word is decided like any other.

.. list-table:: Peak pages of one input, map-order rotation, before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Slot cycles
     - Without the effects (r09's model)
     - With them (r11)
   * - 16
     - 30
     - 31
   * - 32, 64, 128
     - 28, 27, 28
     - 28, 27, 28
   * - 156
     - 31
     - 32
   * - 157 to 162
     - 32
     - 32
   * - 256
     - 29
     - 30
   * - Most at any slot length
     - 32
     - 32

The effects add one page at 26 of the 241 slot lengths, and no slot length needs more than 32.
The sweep without them reproduces the tables of r09's model.

The sweep printed the worst case of every slot length at which one input needs 31 pages or more, under the map 0,1,2,3 (any spread map gives the same):

::

   witness slot 16 length 737 map 0123: 31 pages (cycle replay 31/30), timeframe 4 of the run at phase 2 of 64 with sub-cycle fraction 0.000, marker held 11 cycles, peak at cycle 36 of the rotation at page 24
   witness slot 146 length 737 map 0123: 31 pages (cycle replay 30/29), timeframe 4 of the run at phase 294 of 584 with sub-cycle fraction 0.000, marker held 12 cycles, peak at cycle 32 of the rotation at page 8
   witness slot 151 length 737 map 0123: 31 pages (cycle replay 30/30), timeframe 4 of the run at phase 222 of 604 with sub-cycle fraction 0.000, marker held 7 cycles, peak at cycle 32 of the rotation at page 10
   witness slot 152 length 737 map 0123: 31 pages (cycle replay 30/31), timeframe 4 of the run at phase 170 of 608 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 22 of the rotation at page 11
   witness slot 153 length 737 map 0123: 31 pages (cycle replay 30/31), timeframe 4 of the run at phase 163 of 612 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 11 of the rotation at page 11
   witness slot 154 length 737 map 0123: 31 pages (cycle replay 31/31), timeframe 4 of the run at phase 156 of 616 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 0 of the rotation at page 11
   witness slot 155 length 737 map 0123: 31 pages (cycle replay 31/31), timeframe 4 of the run at phase 149 of 620 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 609 of the rotation at page 11
   witness slot 156 length 737 map 0123: 32 pages (cycle replay 31/31), timeframe 4 of the run at phase 146 of 624 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 28 of the rotation at page 12
   witness slot 157 length 737 map 0123: 32 pages (cycle replay 32/32), timeframe 4 of the run at phase 143 of 628 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 21 of the rotation at page 12
   witness slot 158 length 737 map 0123: 32 pages (cycle replay 32/32), timeframe 4 of the run at phase 140 of 632 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 14 of the rotation at page 12
   witness slot 159 length 737 map 0123: 32 pages (cycle replay 32/32), timeframe 4 of the run at phase 137 of 636 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 7 of the rotation at page 12
   witness slot 160 length 737 map 0123: 32 pages (cycle replay 32/32), timeframe 4 of the run at phase 134 of 640 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 0 of the rotation at page 12
   witness slot 161 length 737 map 0123: 32 pages (cycle replay 32/32), timeframe 4 of the run at phase 131 of 644 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 637 of the rotation at page 12
   witness slot 162 length 737 map 0123: 32 pages (cycle replay 32/32), timeframe 4 of the run at phase 127 of 648 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 633 of the rotation at page 12
   witness slot 168 length 737 map 0123: 31 pages (cycle replay 30/31), timeframe 4 of the run at phase 72 of 672 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 670 of the rotation at page 14
   witness slot 169 length 737 map 0123: 31 pages (cycle replay 30/31), timeframe 4 of the run at phase 73 of 676 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 671 of the rotation at page 14
   witness slot 170 length 737 map 0123: 31 pages (cycle replay 30/31), timeframe 4 of the run at phase 74 of 680 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 672 of the rotation at page 14
   witness slot 218 length 737 map 0123: 31 pages (cycle replay 30/31), timeframe 4 of the run at phase 207 of 872 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 25 of the rotation at page 16
   witness slot 219 length 737 map 0123: 31 pages (cycle replay 30/31), timeframe 4 of the run at phase 203 of 876 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 17 of the rotation at page 16
   witness slot 220 length 737 map 0123: 31 pages (cycle replay 30/31), timeframe 4 of the run at phase 198 of 880 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 8 of the rotation at page 16
   witness slot 221 length 737 map 0123: 31 pages (cycle replay 31/31), timeframe 4 of the run at phase 193 of 884 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 883 of the rotation at page 16
   witness slot 222 length 737 map 0123: 31 pages (cycle replay 31/31), timeframe 4 of the run at phase 188 of 888 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 878 of the rotation at page 16
   witness slot 223 length 737 map 0123: 31 pages (cycle replay 31/31), timeframe 4 of the run at phase 184 of 892 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 874 of the rotation at page 16
   witness slot 224 length 737 map 0123: 31 pages (cycle replay 31/31), timeframe 4 of the run at phase 179 of 896 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 869 of the rotation at page 16
   witness slot 225 length 737 map 0123: 31 pages (cycle replay 31/31), timeframe 4 of the run at phase 174 of 900 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 10 of the rotation at page 17
   witness slot 226 length 737 map 0123: 31 pages (cycle replay 31/31), timeframe 4 of the run at phase 169 of 904 with sub-cycle fraction 0.000, marker held 1 cycles, peak at cycle 215 of the rotation at page 2

Witness runs
------------

::

   witness2: slot 157, length 737, hold 0, aim timeframe 4 in model cycle 4540 for 4540.000 + 0 (miss 0.00), RTL peak_pages 32 (input 0: 32), model replay 32 (rtl release 32), model_peak 32, model_bound 32, limit 32, 5.2 s, pass
   witness7: slot 162, length 737, hold 0, aim timeframe 4 in model cycle 4664 for 4664.000 + 0 (miss 0.00), RTL peak_pages 30 (input 0: 30), model replay 32 (rtl release 30), model_peak 32, model_bound 32, limit 32, 9.4 s, pass
   skew_100ppm: max_skew_words 7.04, elastic_peak_words 13 (11 words at the tolerance, 13 beyond it), 2.3 s, pass

.. list-table:: Peak pages of input 0 at the witnesses
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Slot cycles
     - Model, closed form
     - Model, replayed
     - RTL
     - Model on the RTL's writes, model release / RTL release
   * - 156
     - 32
     - 31
     - 31
     - 31 / 31
   * - 157 to 161
     - 32
     - 32
     - 32
     - 32 / 32
   * - 162
     - 32
     - 32
     - 30
     - 32 / 30

No word was lost, truncated or discarded in any run, so the RTL and the layout of release 1.0 stand.
The first version of the probe counted the pages in the use map only, and read 31 at 157 cycles where the model's replay of the same writes gave 32.
The difference was a release in the cycle of an allocation, which the use map shows only a cycle later, so the probe now counts the page asked for as the model does, and reads 32.
At 162 cycles the RTL frees two pages at their last word that the model frees a read later.
Replayed with the RTL's rule of release, the model gives the RTL's peak at every witness, and the target now fails when it does not.

The skew run at exactly +-100 ppm held 59 timeframes over one whole slip of the lane clocks (62.5 us), 5 of them at 7 words or more and the largest at 7.04, with no word lost.
The early lane's buffer reached 11 of 14 words at the tolerance.
Beyond it, 5 of 8 late fragments at 8.31 to 8.94 words were discarded and counted, and 3 were still aligned.

Not run or not covered
----------------------

- The witnesses are run at their own hold of one cycle. Other holds are swept by the model but not run on the RTL.
- The RTL simulation has no synchronizer jitter, so the model's bound for it is not exercised.
- Only input 0 is aimed. The other inputs see the same traffic at other phases of the rotation, and peaked at 24 to 29 pages.
- The timeframes other than the aimed one reach the queue one cycle after the model's, because a lane can start a timeframe only on its own clock edge and the bench's core period is 8.696 ns, not 8.69565. The model does not snap a timeframe's start to the lane's edge.
- The model's cross check compares the closed form with the cycle simulation under the same hold. Run once with the closed form's jitter swapped it failed in five places, but a hold that was 8 cycles off went unnoticed on its sample cases, because a shift of every fragment by the same hold moves few allocations across a read.
