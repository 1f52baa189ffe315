Design Review
=============

The architecture of Marialite-TS was reviewed before design work by reviewers who had no part in it and worked from the requirements and the architecture alone.
Each finding below was shown with a concrete failing case.
Findings R1 to R10 come from the first review, and S1 to S6 from a second review of the corrected architecture.
The specification states every fix as a rule of the design.

The last column names the bench run, model run or sign-off run that exercises the case.
It records what covers a finding, not that the run has passed.

.. list-table::
   :header-rows: 1
   :widths: 14 28 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. Frame closing words had no credit, and frames could overrun their slot.
     - A slot's last payload word sits in the skid buffer when ``tx<n>_ready`` drops. Only that word holds a credit, so seven reads of the next slot are issued, and with the descriptor and CRC the skid buffer needs 10 of 8 entries. With ``ready`` high, two fragment ends in one 64-cycle slot push the next slot's first word to 8 cycles after the boundary.
     - Serious
     - The descriptor and CRC of every frame hold credits (see S2). The read issue leaves two cycles after each fragment end and stops when fewer than three cycles of the slot remain.
     - test=backpressure, test=spread16
   * - R2. The queue budget held for one traffic shape only.
     - At 256-cycle slots back-to-back 768-word fragments need 33 of 32 pages. Mixed back-to-back lengths (768, 200, 200, 200) need 41, and 2 to 8-word fragments back to back cannot be carried at all.
     - Serious
     - The traffic envelope is defined as one fragment per lane per timeframe on a common period of at least 768 slowest-lane words, with a spread map. Pages stay at 32 words as required.
     - ``python3 model/ts_model.py --sweep``, test=workload, test=spread16, test=spread256
   * - R3. Lane clock drift defeated the deskew.
     - Lanes at +100 and -100 ppm sending back-to-back fragments drift 0.154 words per timeframe, so after about 53 timeframes the slow lane is more than 8 words late and loses every later fragment.
     - Serious
     - Markers follow the common period in absolute time, and a fast lane sends the extra skip words.
     - test=workload (66 timeframes at +100 and -100 ppm)
   * - R4. The deskew deadlocked on markers that disagree.
     - Three lanes show timeframe 0x0001_2345 and the fourth shows 0x0011_2345 without an ``err`` flag. No rule fires, all lanes stay held and every buffer overflows. A plain compare also fails when the number wraps.
     - Serious
     - A round ends when every taking-part lane holds a marker or after (``DEPTH``/2 + 1) lane words. The majority number is released, the older on a tie, and the other markers are discarded and counted. Numbers compare modulo 2^32 within half the range.
     - test=deskew
   * - R5. A lane reset cleared core flops asynchronously.
     - ``rx2_rst_n`` falls 0.2 ns before a ``core_clk`` edge in mid-fragment. The head register and read pointer clear while the deskew, CRC check and queue manager sample them, so a page can leak or be handed out twice until a core reset.
     - Serious
     - A lane reset reaches the core only through a two-flop synchronizer, as a synchronous flush that loads the read pointer from the synchronized write pointer. Only the core reset clears both pointers.
     - test=lane_reset
   * - R6. A fragment closed without its ``end`` word leaked its page.
     - The reader of queue (1, 2) has read word 99 of an open fragment when ``rx1_rst_n`` closes it. The page is never read again, so it is never freed, and the queue head never moves on.
     - Serious
     - The closing is recorded in the page metadata, and the read side finishes the fragment when its head reaches the tail, freeing the page.
     - test=lane_reset, test=errors
   * - R7. The elastic depth range and the pointer code were inconsistent.
     - At ``DEPTH`` = 8 the skew budget needs 11 entries, and a binary-reflected Gray pointer at depth 24 changes three bits at the wrap.
     - Minor
     - ``DEPTH`` takes even values from 14 to 24, pointers count modulo 2 x ``DEPTH`` in a code that changes one bit per step, the waiting marker sits in the head register, and the round trip is counted stage by stage (7 lane words).
     - test=workload at the tolerated skew, Gray code assertion in every bench run
   * - R8. Output and ``ready`` budgets left out the clock insertion.
     - Counting the full 2.7 ns insertion, the output path keeps about 0.6 ns and ``ready`` hold needs about 2.3 ns of delay.
     - Minor
     - Output and ``ready`` budgets count from the mean clock arrival at the block's registers, lane budgets from the pin. The SRAM write-data hold of 1.03 ns is budgeted.
     - Sign-off timing runs, modes ``func`` and ``shift``, slow and fast corners
   * - R9. The SRAM's fast view is at -55 C.
     - The kit has no SRAM Liberty at the cells' fast corner of -40 C.
     - Minor
     - The fast corner pairs the cells at -40 C with the SRAM view at -55 C.
     - Sign-off timing runs, fast corner
   * - R10. The slot boundary latency is five cycles, not four.
     - Counting address, SRAM, read-data, output, skid and pin registers gives five.
     - Minor
     - The specification gives five and notes that the read pipeline has no spare stage.
     - Latency assertion in test=workload, test=spread16, test=backpressure
   * - S1. A page was freed while its fragment was still open.
     - The reader of a queue has caught up and reads the last word of page 5 while the fragment is still being written. Page 5 is freed and allocated to another queue, and when the writer opens the next page it writes the link into a page that is no longer this fragment's, so the reader follows a wrong link.
     - Serious
     - A fully read page is freed only when the reader has moved to its successor, or when the fragment that closed in it has been read completely.
     - test=pages, test=workload, ``python3 model/ts_model.py --sweep``
   * - S2. The descriptor and CRC had no skid space when the last read was not known to be last.
     - A frame grows while its queue receives words. The queue runs dry and the slot ends, so the read that turned out to be the frame's last took one credit. With ``ready`` low the skid buffer must take the words in flight plus the descriptor and CRC, two more than the credits allowed.
     - Serious
     - The first read of every frame takes three credits and holds two of them until the frame closes. The skid buffer has ten entries.
     - test=backpressure
   * - S3. An asynchronous lane reset could corrupt the write pointer it should keep.
     - ``rx1_rst_n`` falls just before an ``rx1_clk`` edge that advances the write pointer. The write enable clears while the pointer register loads, so the pointer can take a value that is not one Gray step on, and the core flush loads that value into the read pointer.
     - Serious
     - A lane reset clears no flop. It is synchronized into the lane clock as a synchronous write disable and into the core as a synchronous flush.
     - test=lane_reset at several phases, Gray code assertion in every bench run, and sign-off's crossings check, in which ``rx<n>_rst_n`` may reach only synchronizer chains
   * - S4. One lost ``end`` flag left a fragment open and blocked its queue.
     - The ``end`` word of a lane 3 fragment arrives with its flag lost. The fragment stays open and takes the next timeframe's marker and words as its own, so they go to the wrong output, and it grows until no page is free.
     - Serious
     - An open fragment is closed as truncated when a new marker arrives on its lane, when the lane is disabled or reset, when its 769th word arrives, or when no page is free.
     - test=errors
   * - S5. A truncated fragment whose words were all sent was never reported.
     - The reader has sent all 100 queued words of an open fragment in frames without the last-piece flag when a lane reset truncates it. No word is left to carry the last piece and the error flag, so the framer never learns that the fragment ended or that it was bad.
     - Serious
     - The next slot of the queue sends a frame of only the descriptor (start flagged, last piece and error set) and its CRC.
     - test=lane_reset (reset with the reader dry), test=errors
   * - S6. Most spread maps overflowed the page store at long slots, and 129 to 255-cycle slots were not covered.
     - With output j reading input (j + s) mod 4, the map 0, 1, 3, 2 needs 33 pages at 201-cycle slots and the map 0, 3, 2, 1 needs 35 pages at 220-cycle slots, where the throughput guarantee made no statement.
     - Serious
     - The rotation follows the map's order, so every spread map is served like the stepping-up map. The model gives at most 32 pages for every spread map at every slot length from 16 to 256, with no margin at 157 to 162 cycles.
     - ``python3 model/ts_model.py --sweep``, test=spread256, test=workload

Pages of 16 words were proposed so that every map order fits at 256-cycle slots.
The requirement fixes 32-word pages, so they were kept, and S6 removes the need.
