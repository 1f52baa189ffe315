Interface
=========

Marialite-TS has four receive lanes, four output streams, a register port, a core clock and reset, and scan ports.
Every port is a scalar or a packed vector on the top level ``marialite_ts``.
Lane ports are timed by their own recovered clock, output ports by ``core_clk``, and the register port is unclocked.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 115 MHz (8.696 ns).
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``rx<n>_clk``
     - in
     - 1
     - Recovered clock of lane n (n = 0 to 3), 80 MHz within 100 ppm.
   * - ``rx<n>_rst_n``
     - in
     - 1
     - Lane reset, active low, asynchronous to every clock.
   * - ``rx<n>_data``
     - in
     - 32
     - Lane word, sampled on the rising edge of ``rx<n>_clk``.
   * - ``rx<n>_flags``
     - in
     - 4
     - Lane flags: bit 0 ``skip``, bit 1 ``start``, bit 2 ``end``, bit 3 ``err``.
   * - ``tx<n>_data``
     - out
     - 32
     - Output word of output n.
   * - ``tx<n>_valid``
     - out
     - 1
     - Output word valid.
   * - ``tx<n>_start``
     - out
     - 1
     - First word of a frame.
   * - ``tx<n>_end``
     - out
     - 1
     - Last word of a frame (its CRC).
   * - ``tx<n>_ready``
     - in
     - 1
     - The framer takes the word when ``tx<n>_valid`` and ``tx<n>_ready`` are both high at a ``core_clk`` edge.
   * - ``reg_req``
     - in
     - 1
     - Register request, four-phase.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - Register address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - Read data.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Holds the reset synchronizers' outputs inactive and the SRAMs disabled. 0 in operation. ``core_rst_n`` must be high during shift and capture, since it clears the core reset synchronizer's two flops, which are in a core chain.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Drives the clock gates' test enable. 0 in operation.
   * - ``scan_in``
     - in
     - 12
     - Scan chain inputs. Chains 0 to 7 are in the core domain, chain 8 + n in lane n.
   * - ``scan_out``
     - out
     - 12
     - Scan chain outputs. Held low in the RTL, driven by the chains once they are stitched.

Lane input
----------

A lane word is taken at each rising edge of ``rx<n>_clk`` unless its ``skip`` flag is set.
A skipped word is dropped and its other flags are ignored.

A fragment is one lane's part of one timeframe.
It opens with a marker (``start`` set, data holds the 32-bit timeframe number), carries payload words and closes with a word flagged ``end``.
The data of the ``end`` word is the CRC-32 of the marker and the payload.
A fragment holds 2 to 768 words, marker and ``end`` word included.
A word with both ``start`` and ``end`` set is a marker.
A word flagged ``err`` is queued as received and marks its fragment as bad.

CRC-32 is the IEEE 802.3 code (reflected polynomial 0xEDB88320, initial value 0xFFFFFFFF, final inversion).
Each 32-bit word enters it as four bytes, least significant byte first, so the value equals ``zlib.crc32`` of the words packed little-endian.

Timeframes follow a common period of at least 768 words of the slowest lane.
Each lane sends at most one fragment per timeframe and skip words for the rest of the period.
The block carries every word of this traffic when the timeframes are spread, which means that any four consecutive timeframes go to four different outputs.
This holds for fragments that close with their end word.
A fragment that loses its end flag keeps its last page until its lane's next marker, so at slot lengths with no page to spare a later fragment of its input may lose words, which are counted and flagged as for any page exhaustion.

Each lane has an elastic buffer of ``DEPTH`` words (14 in this build, so the tolerated lane skew is 7 words).
A word that arrives while the buffer is full is lost, and the next word that is stored carries a loss flag that marks its fragment as bad and is counted in ``OVERFLOWS``.

Deskew
------

A lane takes part in deskew while it is enabled (``LANE_ENABLE``) and out of reset.
A marker at the head of such a lane is held there.
A deskew round starts when the first marker is held.
It ends when every taking-part lane holds a marker, or 12 core cycles after it started (at ``DEPTH`` 14), whichever comes first.
The round length is (``DEPTH``/2 + 1) lane words at 80 MHz, rounded up to whole core cycles, because markers that are ``DEPTH``/2 words apart at the pins can reach the head registers up to ``DEPTH``/2 + 1 lane periods apart.

At the end of a round every held marker is consumed.
A held marker takes part in the vote when its number is newer than the last released number, where A is older than B, and B newer than A, when (B - A) mod 2^32 lies in 1 to 2^31 - 1.
A marker whose number is not newer takes part only when every taking-part lane holds that same number in the round, and never when its number equals the last released number.
After a core reset no number has been released, so every marker takes part until the first release that sets the last released number.
The same holds while no lane takes part, that is while every lane is disabled or in reset.

A number wins when, against each other number that takes part, it has more votes, or as many and is older.
The lanes that carry the winning number are released together with the destination ``map[N mod 16]``.
When no number wins, nothing is released.
Every held marker that is not released is discarded with its fragment and counted in ``MARKERS_DISCARDED``.

The winning number becomes the last released number when at least two lanes carry it or when every taking-part lane carries it.
A lone lane that is released while other lanes take part leaves the last released number as it was, so one corrupted marker costs only its own fragment, and a restarted numbering is released as soon as every taking-part lane shows one number.
A lane that rejoins after a lane reset, or after its ``LANE_ENABLE`` bit is set again, discards its first held marker at once when that marker is not newer than the last released number, and still takes part, so a round waits for its next marker up to the round length.

The skew tolerance is ``DEPTH``/2 words at the pins.
A marker captured more than ``DEPTH``/2 words after the first marker of its round may or may not be aligned with it, depending on the clock phases, up to the round length plus one core cycle (about 9.0 lane words at ``DEPTH`` 14), and a later marker is not aligned.
A marker that is not aligned takes part in a round of its own, so it loses its fragment when its timeframe was released on at least two lanes, since its number is then not newer than the last released number, and is released when the timeframe was released on one lane alone.

After the release each lane runs alone until the fragment closes.
A lane word that is not a marker and arrives while the lane has no open fragment is discarded and counted in ``WORDS_DISCARDED``.

Queues and pages
----------------

Each input i has sixteen pages' worth of storage in each of its two SRAMs, 32 pages of 32 words in all, shared by its four queues (i, d), d = 0 to 3.
A released fragment goes to queue (i, map[N mod 16]), starting on a fresh page.
The lowest free page is allocated.

A fragment is closed normally by its ``end`` word.
It is closed as truncated, and marked bad, when any of the following happens while it is open:

- a new marker reaches the head of the lane (the marker then takes part in deskew),
- the lane is disabled by ``LANE_ENABLE``,
- the lane is reset,
- its 769th word arrives, an ``end`` word included (the word is discarded; a marker there closes the fragment as in the first case),
- a page is needed and none is free (the word is discarded).

After a truncation, the lane's words up to the next marker are discarded and counted in ``WORDS_DISCARDED``, and they add nothing to ``CRC_ERRORS`` or ``DECODE_ERRORS``.
A fragment whose marker finds no free page is discarded whole and counted once in ``TRUNCATED``, and its words after the marker are counted in ``WORDS_DISCARDED``.
Every truncation is counted in ``TRUNCATED``.
In revision 2, a page that is needed when none is free also sets the input's flag in ``STATUS`` (see Register port).
A truncated fragment adds nothing to ``CRC_ERRORS``.

A page is freed when its words have all been read and the reader has moved on to the next page of its fragment, or when the fragment closed in that page has been sent completely.
The free page count of each input can be read in ``FREE_PAGES``.

Slots and rotation
------------------

Time is divided into slots of ``SLOT_LENGTH`` core cycles (16 to 256).
At each slot boundary the rotation ``s`` advances by one, modulo 4.
``core_rst_n`` is released through a two-flop synchronizer: with ``core_rst_n`` first sampled high at core edge 1, the core leaves reset after edge 2, and the first slot boundary is edge 4.
The first slot has rotation 0.
Let P be map[0] to map[3] when the map is spread (map[k + 4] = map[k] for every k and map[0] to map[3] are four different outputs), and 0, 1, 2, 3 otherwise.
In slot ``s``, output P[k] reads input (k + s) mod 4, for k = 0 to 3.
Each input therefore serves exactly one of its queues per slot, and every output reads from exactly one input.

Output frames
-------------

An output sends one frame for each stretch of one fragment that it reads in a slot.
A frame consists of the stretch's words as they were received, a descriptor and a CRC word.
The first word is flagged ``start`` and the CRC word ``end``.
The CRC word holds the CRC-32 of the frame's data words and its descriptor, as defined above.
A frame grows while its queue receives words during the slot, and always closes inside its slot.

.. list-table:: Descriptor word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:30
     - Source input.
   * - 29
     - Last piece. The frame holds the fragment's last queued word, or the fragment was closed with all its words already sent.
   * - 28
     - Error. Set only with last piece, when the fragment had a CRC mismatch, a word flagged ``err``, a lane-side loss or a truncation.
   * - 27:26
     - 0.
   * - 25:16
     - Offset of the frame's first word within its fragment (the marker is at 0).
   * - 15:0
     - Bits 15:0 of the fragment's timeframe number.

When a fragment is closed as truncated after all its queued words were read, and a frame of it is still open in the current slot, that frame closes with last piece and error set.
Otherwise the next slot of its queue sends a frame of only its descriptor (flagged ``start``, last piece and error set, offset equal to the number of words already sent) and its CRC.

``tx<n>_valid`` may fall inside a frame while the queue is empty.
While ``tx<n>_valid`` is high and ``tx<n>_ready`` is low, the output holds its word and flags.
Every word that is read from a queue reaches the output, whatever ``tx<n>_ready`` does.

Throughput and latency, with ``tx<n>_ready`` high:

- the first word of a slot is at the output pin (``tx<n>_valid`` high) 5 core cycles after the slot boundary when its queue holds data at the boundary, or 6 when the queue's last read took the last word of a page before the next page was allocated, unless an earlier hold of ``tx<n>_ready`` has left the output behind, which delays it by the words that the output is behind, up to 14 cycles in all (this misses the requirements' limit of 6 cycles),
- the output moves one word per core cycle while its queue holds data, except for two cycles after each fragment end, which carry that frame's descriptor and CRC, and one cycle before the first word of a page that was allocated after the last word of the page before it had been read, so the next frame's first word follows the last data word within three cycles,
- a slot's reads are issued from the last cycle of the previous slot up to the slot's fourth-last cycle, and an open frame is closed in the third-last cycle.

Register port
-------------

The port is four-phase and unclocked.

1. The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``.
   It holds them until ``reg_ack`` rises.
2. ``reg_req`` passes a two-flop synchronizer.
   With ``reg_req`` first sampled high at core edge 1, the synchronized request is seen after edge 2 and the access is made in the cycle from edge 3 to edge 4: counters are read or cleared, a register is written and ``reg_rdata`` is loaded at edge 4, and ``reg_ack`` rises at edge 5.
   ``reg_rdata`` holds until the next read.
3. The master lowers ``reg_req``, and the block lowers ``reg_ack`` when it sees ``reg_req`` low.

While ``core_rst_n`` is low the port takes no access and ``reg_ack`` and ``reg_rdata`` are 0.
An access that a core reset interrupts is lost.
A request that is still high when the reset ends is taken as a new access.

Each address holds one 32-bit register.
An unmapped address reads 0, and writes to it or to a read-only register are ignored, with ``reg_ack`` given as usual.

The register file has two revisions, which differ in ``ID`` and ``STATUS`` alone.
Revision 2 adds a page-exhaustion flag for each input, because ``TRUNCATED`` counts five causes and does not show on its own that an input ran out of pages.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 12 20 18 50

   * - Revision
     - Releases
     - ``ID``
     - ``STATUS``
   * - 1
     - 1.0, 1.1, 1.2, 1.4
     - 0x4D54_5301
     - Bits 4:0, read-only.
   * - 2
     - 1.3
     - 0x4D54_5302
     - Bits 4:0 as in revision 1, and the page-exhaustion flags in bits 8:5.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0x4D54_5301 (revision 1), 0x4D54_5302 (revision 2)
     - Block identifier. Its value gives the revision.
   * - 0x01
     - ``LANE_ENABLE``
     - RW
     - 0xF
     - Bit n enables lane n. Bits 31:4 read 0.
   * - 0x02
     - ``SLOT_LENGTH``
     - RW
     - 64
     - Slot length in core cycles, bits 8:0. A value below 16 is stored as 16 and a value above 256 as 256. The whole written value is compared, so 0x200 or 0x8000_0040 is stored as 256.
   * - 0x03
     - ``MAP``
     - RW
     - 0xE4E4_E4E4
     - Destination map. map[n] is bits 2n+1:2n, n = 0 to 15.
   * - 0x04
     - ``STATUS``
     - RO (revision 1), bits 8:5 RW1C and bits 4:0 RO (revision 2)
     -
     - Bits 3:0: lane n is in reset. Bit 4: the map is spread. Bits 8:5 (revision 2): bit 5 + n is set when input n needed a page and none was free. Bits 31:5 (revision 1) or 31:9 (revision 2) read 0.
   * - 0x05
     - ``FREE_PAGES``
     - RO
     - 0x2020_2020
     - Free pages of input n in bits 8n+5:8n.
   * - 0x10 + 8n + k
     - lane n counter k
     - RW
     - 0
     - See the counter table. A write clears the counter.
   * - 0x30 + 2n + k
     - output n counter k
     - RW
     - 0
     - k = 0 ``FRAMES``: frames sent, counted at the frame's CRC word. k = 1 ``WORDS``: words transferred, descriptor and CRC included. A write clears the counter.

.. list-table:: Lane counters
   :header-rows: 1
   :widths: 8 22 70

   * - k
     - Name
     - Counts
   * - 0
     - ``FRAGMENTS``
     - Fragments released by deskew.
   * - 1
     - ``WORDS``
     - Words written into a queue, the marker included.
   * - 2
     - ``CRC_ERRORS``
     - Fragments whose ``end`` word is written into their queue and does not match their CRC.
   * - 3
     - ``DECODE_ERRORS``
     - Words flagged ``err`` that a released fragment writes into its queue. A loss into a full elastic buffer is counted in ``OVERFLOWS`` alone.
   * - 4
     - ``MARKERS_DISCARDED``
     - Markers discarded by deskew.
   * - 5
     - ``WORDS_DISCARDED``
     - Lane words discarded after the elastic buffer for any reason, markers excluded.
   * - 6
     - ``TRUNCATED``
     - Fragments closed without their ``end`` word.
   * - 7
     - ``OVERFLOWS``
     - Losses into a full elastic buffer. A run of consecutive lost words counts once.

Counters are 32 bits wide and wrap.
Each counter counts in the core cycle given below.
The register access is made in one core cycle (see Register port), and every counter treats an access in its counting cycle the same way: a read returns the count from before the event, and a clear leaves the counter at 1, so that the event is not lost.

.. list-table:: Read or clear in the counting cycle
   :header-rows: 1
   :widths: 14 30 28 14 14

   * - Kind
     - Counters
     - Counting cycle
     - Read returns
     - Clear leaves
   * - Lane
     - ``OVERFLOWS``, ``CRC_ERRORS``, ``DECODE_ERRORS``
     - The word with the loss flag leaves the elastic buffer, or the checked word leaves the CRC check
     - Count before
     - 1
   * - Deskew
     - ``FRAGMENTS``, ``MARKERS_DISCARDED``, ``WORDS_DISCARDED`` (deskew part)
     - The deskew releases or discards the marker or word
     - Count before
     - 1
   * - Queue
     - ``WORDS``, ``TRUNCATED``, ``WORDS_DISCARDED`` (queue part)
     - The queue manager writes, closes or drops the word
     - Count before
     - 1
   * - Output
     - ``FRAMES``, ``WORDS``
     - The cycle after the word leaves the output pins with ``tx<n>_ready`` high
     - Count before
     - 1

A deskew discard and a queue discard of the same lane in one cycle count once in ``WORDS_DISCARDED``.

In revision 2, ``STATUS`` bit 5 + n is the page-exhaustion flag of input n.
It is set in the cycle in which the input needs a page and none is free, which happens to a body word that finds no page (its fragment is truncated and the word discarded) or to a marker that finds no page (its fragment is discarded whole).
The flag then holds until software clears it.
A write to ``STATUS`` with a one in bit 5 + n clears that flag alone, a zero leaves its flag as it is, and bits 4:0 ignore the write.
An access in the cycle of a no-page event is treated as a counter treats an access in its counting cycle: a read returns the flag from before the event, and a clear leaves the flag set.
As for the counters, these same-cycle cases cannot be told apart at the pins from an access one cycle earlier, which gives the same result, so they are checked in the probe build and, on the netlists, by equivalence with the RTL.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``MAP`` written in the cycle a release reads it
     - The release uses the old map.
   * - ``MAP`` written in mid-traffic
     - Each fragment keeps the destination of its release. The rotation takes the map in the second-last cycle of each slot, so a write made in the last two cycles of a slot reaches the rotation at the boundary after next.
   * - ``SLOT_LENGTH`` written near a boundary
     - The slot counter loads the length at each boundary. A write made in the last cycle of a slot takes effect at the boundary after next.
   * - ``LANE_ENABLE`` cleared in mid-fragment
     - The open fragment is closed as truncated and the lane's later words are discarded. Its markers are counted in ``MARKERS_DISCARDED`` and its other words in ``WORDS_DISCARDED``.
   * - Counter read or clear in the cycle it counts
     - See the counter rules above.
   * - ``STATUS`` write that clears a flag, in the cycle of a no-page event of the same input (revision 2)
     - The flag stays set.
   * - ``STATUS`` read in the cycle of a no-page event (revision 2)
     - The read returns the flag from before the event, as a counter read does.
   * - Core reset (revision 2)
     - Every flag is cleared.
   * - Lane reset, ``LANE_ENABLE`` write, ``SLOT_LENGTH`` or ``MAP`` write (revision 2)
     - The flags hold.
   * - Page allocation and release in one cycle
     - Both take effect. A page released in a cycle can be allocated from the next cycle on.
   * - Register request around a core reset
     - See the register port rules above.

Resets
------

A core reset clears every core register, every queue and the configuration, and through a synchronizer in each lane domain it also clears each lane's write side and pointer, so both halves of every buffer restart empty.
While ``core_rst_n`` is low, every ``tx<n>_valid`` and ``reg_ack`` is 0.

A lane reset alone stops its lane's writes and keeps the write pointer.
In the core it acts as a synchronous flush through a two-flop synchronizer.
The flush empties the lane's buffer and closes its open fragment as truncated, and the lane then rejoins deskew as described in section Deskew.
The lane takes words again from the third rising edge of ``rx<n>_clk`` after ``rx<n>_rst_n`` rises, or the fourth when the rise misses the synchronizer's setup time.
Words held in the lane's buffer when the flush starts are dropped and not counted.
After a core reset a lane takes words from the fifth rising edge of ``rx<n>_clk`` after the core reset is released in the core, which is after core edge 2 as counted in section Slots and rotation.
``rx<n>_rst_n`` must stay low for at least eight cycles of a running ``rx<n>_clk`` (100 ns), so that the core sees the flush.
No core flop is cleared asynchronously by a lane reset.
