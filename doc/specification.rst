Marialite-TS Specification
==========================

Marialite-TS is the four-lane timeframe traffic shaper of the detector readout switch.
It takes four receive lanes from the neighbouring receive PHY, aligns them on timeframe markers, checks the CRC-32 of each fragment, stores the words in sixteen virtual output queues and sends them through a rotating crossbar to four output streams, so that no output ever receives from two inputs at once.
The chip holds four copies, one for each group of four front-end links.

The block is one flat design, ``marialite_ts``, in IHP SG13G2 at a 115 MHz core clock.
It contains about 39,000 standard cells and eight two-port 512x32 SRAMs.
Ports, lane format, frame format and registers are given in the Interface document, which is the reference for behaviour at the pins.

Design overview
---------------

Each lane delivers 32-bit words with four flags on its own recovered clock.
Skip words are dropped as they are written into the lane's elastic buffer, which crosses into ``core_clk``.
The deskew stage holds every lane on its timeframe marker until the lanes agree on a timeframe number, and then releases them together with the destination ``map[N mod 16]``.
From then on each lane runs alone until its fragment closes.

Each input writes its fragment into queue (input, destination) while the CRC of the fragment is checked.
The four queues of an input share that input's two SRAMs as 32 pages of 32 words.
Page links, page metadata and queue pointers are flops.

A slot counter divides time into slots of 16 to 256 core cycles.
In every slot each output reads exactly one input and each input serves exactly one of its queues, and the assignment rotates by one at every slot boundary.
Each output sends one frame for every stretch of one fragment that it reads in a slot, and closes the frame with a descriptor and a CRC-32 before the slot ends.

.. list-table:: Units
   :header-rows: 1
   :widths: 30 8 11 11 40

   * - Module
     - Copies
     - Cells (plan)
     - Cells (unit synthesis)
     - Function
   * - ``ts_lane_rx``, ``ts_elastic_buffer``
     - 4
     - 1,300
     - 1,419
     - Capture register, skip filter, buffer storage, Gray pointers and their synchronizers.
   * - ``ts_deskew``
     - 1
     - 800
     - 1,859
     - Marker alignment, destination map lookup.
   * - ``ts_crc_check``
     - 4
     - 600
     - 462
     - CRC-32 of each fragment as it is written.
   * - ``ts_queue_manager``
     - 4
     - 2,000
     - 2,202
     - Free page bitmap, page links and metadata, four queues.
   * - ``ts_bank_pair``
     - 4
     - 400
     - 192
     - Two SRAM wrappers with their port registers and read-data registers.
   * - ``ts_slot_control``
     - 1
     - 500
     - 318
     - Slot counter, rotation, read issue and credits.
   * - ``ts_crossbar``
     - 1
     - 1,500
     - 1,274
     - Read data from eight banks to four outputs in one cycle.
   * - ``ts_output_stage``
     - 4
     - 1,200
     - 1,497
     - Skid buffer, descriptor, CRC-32, pin registers.
   * - ``ts_regs``
     - 1
     - 5,500
     - 6,289
     - Register port, configuration and counters.
   * - ``ts_sync``, ``ts_reset_sync``, ``ts_clock_gate``, ``ts_sram_2p512x32``
     - many
     - 700
     - in the units above
     - Synchronizer, reset synchronizer, clock gate and SRAM wrappers.

The plan put the total at about 31,000 cells.
Unit synthesis (Yosys, before buffering, ``DEPTH`` 14) gives about 32,700 cells, and the flat synthesis of the whole block gives 38,700 logic cells and 8,100 buffers at ``DEPTH`` 14.
The difference from the plan is mostly flip-flops: the block has 9,786 of them, among which 1,403 are counters and configuration, 644 per queue manager (links, metadata and pointers) and 501 per output stage (ten-entry skid buffer and descriptor state).
The planned size is therefore corrected to about 39,000 logic cells, and the outline follows from it at the freeze of the RTL.
The size limit of sign-off is a ceiling of 62,000 cells, twice the first estimate, set on purpose because synthesis settings alone move the count by about half.
The corrected size lies well within it.
Every module is in its own file.
SRAMs, clock gates and synchronizers are used only through their wrappers.

Traffic envelope
----------------

The throughput guarantee holds for the following traffic, which is what the experiment's timing system produces.

Timeframes follow a common period of at least 768 words of the slowest lane clock.
At 80 MHz less 100 ppm this is 9,601 ns, or 1,104.11 core cycles.
Each lane sends at most one fragment of 2 to 768 words per timeframe and fills the rest of the period with skip words.
A lane whose clock runs fast therefore sends more skip words, and its markers keep their place in absolute time.
A 768-word fragment on the fastest lane (80 MHz plus 100 ppm) lasts 1,103.89 core cycles, so consecutive fragments of one lane never overlap.

The map is spread when any four consecutive timeframes go to four different outputs.
With sixteen entries this means that map[n + 4] = map[n] for every n and map[0] to map[3] are a permutation of the four outputs.

For this traffic, every lane can run at one word per recovered-clock cycle without a lost word, at every slot length from 16 to 256 cycles and with every spread map.
The margin is derived in Queue depth below.
A map that is not spread is accepted, but its queues can overflow, and what is lost is counted.

Function
--------

Lane receive and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane data and flags are captured in a register at the pins on ``rx<n>_clk``.
A word flagged ``skip`` is not written.
Every other word is written into the elastic buffer of ``DEPTH`` words (14 in this build), together with a loss flag that tells whether words were lost into a full buffer since the previous stored word.

The write and read pointers count modulo 2 x ``DEPTH`` in a Gray code that changes exactly one bit per step, the wrap included.
Each pointer crosses into the other domain through a two-flop synchronizer.
The word at the buffer's head is held in a core-side head register.

Deskew
~~~~~~

A lane that is enabled and out of reset takes part in deskew.
A marker at the head of such a lane is held in its head register.
A round starts when the first marker is held and ends when every taking-part lane holds a marker, or (``DEPTH``/2 + 1) lane words at 80 MHz later, rounded up to whole core cycles (12, 13 and 19 cycles at ``DEPTH`` 14, 16 and 24, so 12 in this build).

At the end of the round every held marker is consumed.
The lanes that carry the winning number are released together, and the destination is looked up once for all of them.
The winning number is the one that most voting lanes carry, and on a tie the older.
Numbers are compared modulo 2^32 within half the range, so a wrapping number is handled like any other.
The other held markers are discarded with their fragments and counted.

A marker votes when its number is newer than the last released number, or when every taking-part lane holds that one number and it is not the last released number itself.
The last released number moves only with a release of at least two lanes or of every taking-part lane, and it is forgotten after a core reset and while no lane takes part.
A lone corrupted marker therefore costs only its own fragment, and a restarted numbering is released once every lane shows it, while a lane whose marker arrives after its timeframe was released on at least two lanes still loses that fragment.
A rejoining lane drops its first marker at once when it is not newer, so that a stale marker cannot end the next round early.
The exact rules are in the Interface document, section Deskew.

Queue write and CRC check
~~~~~~~~~~~~~~~~~~~~~~~~~

A released fragment is written into queue (i, d) of its input i, where d is the destination of its timeframe.
Every fragment starts on a fresh page.
The CRC-32 is computed over the marker and payload as they are written and compared with the ``end`` word.
A mismatch, a word flagged ``err`` or a lost word marks the fragment as bad in its page metadata.
The loss flag travels beside ``err`` from the elastic buffer, so a loss is counted in ``OVERFLOWS`` alone and not in ``DECODE_ERRORS``.
The CRC and decode counts take only the words that the queue manager writes, since the deskew keeps streaming a fragment that the queue manager has already cut.

An open fragment is closed as truncated, and marked bad, in any of these cases:

- a new marker arrives on its lane,
- its lane is disabled,
- its lane is reset,
- its 769th word arrives, an ``end`` word included (the word is discarded; a marker there closes the fragment as in the first case),
- it needs a page and none is free.

Closing on a new marker is what keeps one lost ``end`` flag from holding its queue open.
The new marker then takes part in deskew as usual.
The lane's later words up to the next marker are discarded and counted.

Pages and queues
~~~~~~~~~~~~~~~~

Each input owns two SRAMs of 512 words, 32 pages of 32 words in all.
Page p lies in SRAM p[4] at word address {p[3:0], offset}.
The free pages of an input are a 32-bit bitmap, and the lowest free page is allocated.
One allocation and one release can happen in the same cycle, and a page released in a cycle can be allocated from the next cycle on.

Each page has a 5-bit link to the next page of its fragment and metadata that holds the fragment's end offset, whether the fragment closed in this page, and the error flag.
Each queue has a head and a tail pointer.
All of these are flops.

Port A of each SRAM only writes and port B only reads.
A word can be read from the cycle after it is written, so the two ports never address one word in the same cycle.

A page whose words have all been read is freed when one of two things has happened:

- the reader has moved on to the next page of the fragment, or
- the fragment closed in this page and all its words have been read.

A fully read page that is still the tail of an open fragment therefore stays allocated, because the writer still needs its link to the page that follows.

When a fragment is closed without its ``end`` word, the closing is recorded in its metadata.
The read side finishes the fragment when its head reaches the tail, frees the page and moves on to the next fragment of the queue.

Slots and rotation
~~~~~~~~~~~~~~~~~~

The slot counter counts ``SLOT_LENGTH`` core cycles and advances the rotation s by one, modulo 4, at every boundary.
A new length takes effect at a boundary.

Let P be map[0] to map[3] when the map is spread, and 0, 1, 2, 3 otherwise.
In slot s, output P[k] reads input (k + s) mod 4, for k = 0 to 3.

Following the map's order gives every spread map the same service pattern.
Timeframe N goes to output P[N mod 4], and the queue of input i that holds it is served in the slots where s = (i - N) mod 4.
The queue that holds timeframe N + 1 is therefore always served one slot before the queue that holds timeframe N in each turn of the rotation, whatever the permutation.
A fixed rotation (output j reads input (j + s) mod 4) gives the same pattern only when the map steps up by one output per timeframe, and needs up to 35 pages for other maps at long slots, as shown in Queue depth.

Output frames
~~~~~~~~~~~~~

A frame consists of the words of one stretch of one fragment as they were received, then a descriptor, then a CRC word.
The first word is flagged ``start`` and the CRC word ``end``.
The CRC word holds the CRC-32 of the frame's data words and its descriptor.
The CRC-32 is the IEEE 802.3 code with each word entered least significant byte first, so it equals ``zlib.crc32`` of the words packed little-endian.
The descriptor fields are listed in the Interface document, section Output frames.

The descriptor is built when the frame closes, so the last-piece and error flags are known.
The error flag can only be set in the frame that carries the last piece.

When a fragment is closed after all its queued words were already sent, its last piece has nothing to carry.
The next slot of its queue then sends a frame of only the descriptor (flagged ``start``, last piece and error set, offset equal to the number of words already sent) and its CRC.
This way every fragment ends with exactly one last piece, and a truncation is always reported.

Read issue and credits
~~~~~~~~~~~~~~~~~~~~~~

In each slot, the read issue of an input reads the queue that the rotation assigns, one word per cycle while words are readable.
The address of the slot's first read is prepared in the last cycle of the previous slot, so the boundary costs no cycle.
A queue whose read took the last word of a page before the next page existed moves to that page in its next read cycle, which reads no word.

The read issue leaves two cycles after every fragment end that it issues, in which the output sends the closing descriptor and CRC.
It stops when fewer than three cycles of the slot remain, so the last frame of the slot closes inside it.
The read part of a slot is therefore ``SLOT_LENGTH`` - 2 cycles.

Each output has a ten-entry skid buffer ahead of its pin register, and the read issue holds one credit for each entry.
A read takes one credit, which returns when its word leaves the skid buffer.
The first read of every frame takes three credits, one for itself and two for the frame's descriptor and CRC, and the last two are held until the frame closes.
Because the closing words are reserved when the frame opens, the read issue never needs to know in advance which read is a frame's last.
A frame that closes on ``tx<n>_ready`` low therefore always finds room for its descriptor and CRC, and no word is lost.

Pipeline
--------

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 18 12 70

   * - Path
     - Clock
     - Registers in order
   * - Lane write
     - ``rx<n>_clk``
     - capture register at the pins, skip filter, buffer write with the write pointer
   * - Core write
     - ``core_clk``
     - head register, deskew decision, CRC update and page allocation, SRAM port A registers, SRAM write
   * - Read
     - ``core_clk``
     - read address register, SRAM port B, bank read-data register, crossbar into the output register, frame and skid stage, pin register

The read address register is loaded at the slot boundary, the SRAM samples it one cycle later, and the bank read-data register, output register, skid stage and pin register follow one cycle each.
The first word of a slot is therefore at the pin five cycles after the boundary, or six when the slot begins with a page move, within the limit of six, unless an earlier hold has left the output behind (see below).
The read pipeline has no stage to spare.

The crossbar is one cycle from each of the eight bank read-data registers to each of the four output registers.
An input reads only one of its banks per cycle, so the bank select travels with the data.

The requirements limit the time from a slot boundary to the slot's first word at the pin to six cycles, and the design misses that limit after ``tx<n>_ready`` has held an output.
A held output keeps its words in the skid buffer.
Once ready is high again, the pin sends a word in every cycle, but the read issue refills the skid buffer as fast as it empties.
The output therefore stays behind by the words it held until its skid buffer is down to the one word in passage, and every first word in that time reaches the pin later by as many cycles.
While its queues keep data, this can last for many slots.
First words at 7 cycles (the probe build's pages run, 44 slots) and at 8 cycles (holds of 1 to 12 cycles ending 3 to 12 cycles before the boundary) have been seen with ready high from before the boundary on.
By this mechanism the delay is at most five cycles plus the nine words that the ten-entry skid buffer can hold ahead of the word in passage, 14 cycles, a bound that no run has measured.

The probe build (``make bench-probes``) measures the cycles from each boundary to the slot's first word at the pin, for every slot whose queue holds a word or an owed descriptor at the boundary.
The source of each first word is taken where the word enters the skid buffer, and every frame that the testbench assembles must begin at one of these words.
A slot is left out when its output is held or behind in any of the six cycles from the boundary, or when the core reset is asserted before its first word is due.
Each run prints the number of slots left out for each reason.
Every measured slot has its first word at 5 cycles, so the figure covers outputs that ready has not held or left behind, and not the miss above.

Resets
------

Each clock domain has its own active-low reset input.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Asserted asynchronously and released through a two-flop reset synchronizer on ``core_clk``: with ``core_rst_n`` first sampled high at core edge 1, the core leaves reset after edge 2, and the first slot boundary is edge 4. It clears every core register, every queue and the configuration. Through a reset synchronizer in each lane domain it also clears each lane's capture register, write side and write pointer, so both halves of every buffer restart empty. While it is low, every ``tx<n>_valid`` and ``reg_ack`` is 0, and the register port takes no access.
   * - ``rx<n>_rst_n`` alone
     - Clears no flop. It is synchronized into ``rx<n>_clk`` as a synchronous write disable, so the lane stops writing and keeps its write pointer. It is synchronized into the core as a synchronous flush, which loads the read pointer from the synchronized write pointer, closes the lane's open fragment as truncated, and the lane then rejoins deskew, dropping its first marker at once if it is not newer than the last released number. The other lanes, the queues and the outputs run on.
   * - Both together
     - The core reset governs. Both halves of the lane buffer restart empty, and the lane takes part in deskew from its first marker after both resets have ended.

A lane reset must never clear a flop asynchronously.
An asynchronous clear of the core half could hit the head register and read pointer in the cycle in which the deskew, CRC check and queue manager sample them, so a page could be lost or handed out twice.
Keeping the write pointer across a lane reset lets the core flush to it without a second reset path.

``rx<n>_rst_n`` must stay low for at least eight cycles of a running ``rx<n>_clk`` (100 ns).
The write disable then takes effect within three lane cycles, and the flush lasts until every word written before it has reached the core and been discarded.

The lane writes again from the third rising edge of ``rx<n>_clk`` after ``rx<n>_rst_n`` rises.
The core flush ends within three core cycles (26 ns) of that rise, while the first new word can reach the core's synchronized write pointer no earlier than two lane cycles and one core cycle (34 ns) after it.
A marker sent in the first cycle after a lane reset is therefore kept.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 14 16 24 24

   * - Clock
     - Enters
     - Period
     - Setup / hold uncertainty
     - Insertion / skew limit
   * - ``core_clk``
     - top edge
     - 8.696 ns
     - 0.26 / 0.05 ns
     - 2.7 / 0.6 ns
   * - ``rx0_clk`` to ``rx3_clk``
     - notch edges
     - 12.498 ns
     - 0.38 / 0.05 ns
     - 2.7 / 0.5 ns

The lane clocks are timed at 80 MHz plus 100 ppm.
The five clocks are asynchronous to each other.
Mode ``func`` runs them as above, and mode ``shift`` runs all five at 50 ns with ``scan_en`` and ``test_mode`` at 1.
Insertion and skew are measured over every sink of a clock, SRAM clock pins included.

Every crossing between a lane and the core is a Gray-coded pointer or a synchronized level.
Each bit of a Gray pointer bus must reach its first synchronizer flop within 4.0 ns of its launch flop, and all bits of one bus within 1.0 ns of each other.

The register port is unclocked.
``reg_req`` passes a two-flop synchronizer, and address, data and direction are sampled only after it.

Lane budgets count from the clock edge at the pin.
Output and ``tx<n>_ready`` budgets count from the mean arrival of ``core_clk`` at the block's registers, because the chip balances its tree to that mean insertion.

Floorplan
---------

The outline is an L around the receive PHY.
Its bounding box is 2,080 um wide and 2,370 um tall, and the PHY's notch, 700 um wide and 1,100 um tall, takes its lower-left corner.
The die is drawn as the L polygon if every stage and the sign-off accept it.
Otherwise it is the bounding box with the notch blocked for placement and for every routing layer.
In both cases the abstract shows the L.

The SRAMs block Metal1 to Metal4, and signals cross them only horizontally on Metal5.
They are therefore placed as one column, so that they are a wall to vertical traffic in one place only.
The column runs from x = 1,110 to 1,795 um, 35 um from the top and bottom edges, and holds four bank pairs stacked from the top for inputs 0, 1, 2 and 3.
In each pair the upper SRAM is placed R0 and the lower one MX, so both pin edges face a 100 um channel between them.
The channel holds the SRAM port registers, the read-data registers, tie cells and hold cells.
A pair is 539.5 um tall, so the four pairs leave about 47 um between pairs, which is blocked for placement.
Each channel opens west to its input's queue manager and east to the crossbar, and the data flows from west to east.

.. list-table:: Regions
   :header-rows: 1
   :widths: 50 50

   * - Logic
     - Region
   * - Lanes 0 and 1 (capture, buffers, synchronizers)
     - Band above the notch's top edge, lane 0 to the left
   * - Lanes 2 and 3
     - Band right of the notch's right edge, lane 2 above
   * - Deskew, slot control
     - Inner corner of the L
   * - Queue managers and CRC checks
     - West mouths of their pairs' channels
   * - Register port, configuration, counters
     - Top left, under the register pins
   * - Crossbar, output stages
     - East strip between the column and the right edge

.. list-table:: Pins
   :header-rows: 1
   :widths: 36 40 24

   * - Pins
     - Edge
     - Layer
   * - Lanes 0 and 1, each clock in the middle of its lane's pins
     - Notch's top edge
     - Metal2
   * - Lanes 2 and 3, each clock in the middle of its lane's pins
     - Notch's right edge
     - Metal3
   * - Outputs, ``tx0`` highest
     - Middle of the right edge
     - Metal3
   * - ``core_clk`` above the column's west side, ``core_rst_n``, register port, test ports
     - Top edge
     - Metal2

Signals use Metal1 to Metal5.

Clock trees
~~~~~~~~~~~

The core tree runs a trunk down the column's west side and taps each channel at its west mouth.
The trunk splits in two twice, so the wire and the buffers from the clock pin to every tap are the same.
Every sink belongs to the band of its nearest channel and to the west side, the channel or the east strip, and each of these parts gets a feed and a branch level below its tap.
The east strip is fed over the SRAMs on Metal5.
Clock gates stand at the level below the branches, each with a buffer beside it that drives its leaf buffers, because the gate cell is too weak for the wire to its flops.
Ungated flops and the SRAM clock pins get the same three buffer levels, so every sink is nine cells (buffers and gates) from the pin.
Branches whose sinks are clocked early are then padded with buffers at their inputs until the middle of their arrivals lies within 0.07 ns of the latest branch; in run r07 this put 4,591 of the 7,546 sinks ten to twelve cells from the pin.
Ungated flops skip the gate and its driver, so a leaf of few of them can reach its flops ahead of the gated ones.
The placement estimate of the tree stage does not show which, so the repair after routing reads the extracted arrivals at the slow corner and gives a buffer at its input to each leaf whose earliest flop leads the latest flop of the core clock by more than 0.42 ns.
No driver in the tree has more than eight loads, which is the kit's fanout limit.

Each lane tree stays inside its lane's band and is kept shallow, because lane input hold allows only about 1.0 ns of insertion at the capture flops before delay cells are needed.
It has the same gate and leaf levels as the core tree, upper levels as needed, and one root buffer beside the clock pin.
The trees are built by ``flow/clock_tree.tcl`` and ``flow/cts.tcl``, which find the sinks, gates and SRAMs by query.

The core reset reaches 7,226 flops.
Its net is given a buffer tree by location after global placement, with at most eight loads on each driver, because repair strings such a net as a chain of small buffers that misses recovery.

Power grid
~~~~~~~~~~

The grid is Metal1 cell rails and vertical TopMetal1 straps, and the cell rails join TopMetal1 directly.
Metal5 straps lie only over the SRAMs, where they join the SRAMs' vertical Metal4 supply pins to TopMetal1.
The TopMetal1 straps are the block's supply pins.
TopMetal2 is left to the chip.
Static IR drop is at most 3% on each rail, and this share is the block's part of the chip's budget.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 drew 52.3 mW at the typical corner in its sign-off power run (r09).
Counted as switching power at 1.2 V and 115 MHz, this is 316 pF switched in each core cycle, which over-states the switched capacitance because internal and memory power are in the figure.
The decap target is ten times that, 3,156 pF, so that the charge of one cycle taken from the decap alone would pull the rail down by a tenth at most.

The capacitance of each decap cell is taken from an ngspice AC analysis of the kit's cell netlist with its device models at the typical corner (1.2 V, 25 C), by ``scripts/decap_cap.py`` (``make decap-cap``).
It writes ``flow/decap_cap.txt``, which the flow reads.

.. list-table:: Decap cells
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell
     - Area (um2)
     - Typical (fF)
     - Slow / fast (fF)
   * - ``sg13g2_decap_8``
     - 12.70
     - 35.47
     - 33.77 / 36.87
   * - ``sg13g2_decap_4``
     - 7.26
     - 17.92
     - 17.07 / 18.62

The cells are placed after global routing and antenna repair and before fill and detailed routing, by ``flow/decap.tcl``.
Stretches of free row within 20 um of the core clock's root, trunk and tap buffers and the lane roots, of the SRAMs and of the output-stage flops are filled first.
The rest fills the free stretches in the order of the static drop of their 20 um bin, the drop of ``VDD`` and the rise of ``VSS`` added, as ``analyze_power_grid`` finds them at the slow corner with sources on the straps.
``insert_decap`` is not used, because it refuses a database that holds decap cells already.
A fifth of the free row area is kept as fill, for the buffers and diodes of the repair after routing.
The decap cells are firm, and a cell that the repair after routing or the ECO stage adds or resizes takes the place of the decap cells within 10 um of it, in its row and the rows beside, while every other cell stays locked.
Dynamic IR drop is not analysed.

Spare cells
~~~~~~~~~~~

Spare cells allow a late logic fix to be made in the metal layers alone.
They stand in clusters, each with one cell of every kind that a fix in this design is likely to need.

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 26 10 64

   * - Cell
     - Count
     - Use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - A changed enable, select or flag term
   * - ``sg13g2_inv_1``
     - 2
     - Polarity, or a buffer from both
   * - ``sg13g2_buf_2``
     - 1
     - A long or heavily loaded net
   * - ``sg13g2_a21o_1``
     - 1
     - An AND-OR term, as in the page and slot decode
   * - ``sg13g2_mux2_1``
     - 1
     - A changed data select in the crossbar, the output stages or the register file
   * - ``sg13g2_xor2_1``
     - 1
     - A CRC or Gray code term
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - An added state bit, the core's scan flop with its asynchronous reset
   * - ``sg13g2_tiehi``
     - 1
     - A constant one
   * - ``sg13g2_tielo``
     - 1
     - Ties every input of the cluster low and can give a constant zero

A cluster's sites form a triangular lattice of 240 um over the core, and each site is moved to the nearest point of a placement row.
Sites are then added at the row point farthest from any site until every row point is within 150 um of one, and sites whose row points all lie within 150 um of another site are dropped.
A fix then adds at most about 150 um of wire from its logic to the spare.
The strips beside the memory column are narrower than the lattice, so they need sites closer together, and the L takes 101 clusters (1,111 cells).
This is 2.1% of the 53,299 cells of release 1.0, or 1.7% counting the 909 gates and flops alone.

The clusters are created by ``flow/spares.tcl`` after the scan chains are stitched, so no chain reaches them, and before the clock trees are built.
Every input is tied to the cluster's ``sg13g2_tielo``.
The flop's clock, reset, data and scan inputs are therefore all low, so it is held in reset with its clock stopped and stays off the clock and reset trees.
Outputs are left open.
Every spare except the flop is dont_touch, and so is each tie net.
The flop is not, because the clock tree builder stops at a dont_touch flop, and nothing in the flow removes an unloaded flop.
The spares are placed as firm cells in free stretches of row near their site, and no later stage moves them.

``make check-spares`` (``scripts/check_spares.tcl``) reports the spares by kind and cluster and the largest distance from a point of a placement row to the nearest full cluster.
It fails when a cluster is not full, a spare input is not on its cluster's tie net, a spare output has a load, a spare flop is on a clock net, a dont_touch mark is missing, or a row point lies more than 150 um from a full cluster.
Cells cannot stand inside the SRAMs or the blocked strips between bank pairs, so those points are reported but not held to the limit.
The list of spares is a hand-off view (``marialite_ts_spares.csv``).

Test
~~~~

The block has full scan with twelve chains, eight in the core domain and one in each lane domain.
Chains are stitched by location and never mix clocks, and no chain ends on a synchronizer's first stage.
``scan_en`` drives the clock gates' test enable and ``test_mode`` holds the reset synchronizers' outputs inactive and the SRAMs disabled.
``core_rst_n`` must be high during shift and capture, since it clears the core reset synchronizer's two flops, which are in a core chain.
The lane resets do not reach the chains.
Clock gates cover every register group with an enable: buffer words, page entries, queue pointers, counters, configuration, skid entries and read-data registers.

Sizes and margins
-----------------

Elastic depth
~~~~~~~~~~~~~

While the deskew waits, the early lane's buffer holds the words that arrive behind its marker, which waits in the head register.
These are up to ``DEPTH/2`` words of skew, plus the words written while the release travels around the pointer loop.

.. list-table:: Pointer round trip
   :header-rows: 1
   :widths: 56 22 22

   * - Stage
     - Cycles
     - Lane words
   * - Write pointer register and two core synchronizer flops, with phase
     - 3 core
     - 2.09
   * - Head register and release decision
     - 2 core
     - 1.39
   * - Read pointer register and two lane synchronizer flops, with phase
     - 3 lane
     - 3.00
   * - Total
     -
     - 6.48, counted as 7

So ``DEPTH`` >= ``DEPTH/2`` + 7, which holds for ``DEPTH`` >= 14.
``DEPTH`` takes even values from 14 to 24.
At 14 the count leaves no spare word, but the stage count is rounded up from 6.48 words, and the unit simulations of the lane at 7 words of skew filled at most 12 of the 14 entries.
The testbench's skew run brings the markers 7.04 words apart at the pins, with the early lane at the phase that fills its buffer most, and the early buffer then holds at most 11 words.
The read pointer reaches the writer in at most two lane cycles in the RTL, one fewer than the table counts.
Beyond the tolerance a lane whose marker is held one cycle after the others are released starts its own round late, and its buffer reached 13 of the 14 entries in that run.
Each even step moves about 700 cells at synthesis (46,831 cells at 14, 48,232 at 16 and 52,072 at 24), not the 180 first estimated, because every buffer word is 36 flops with its clock gate and the deskew and head paths widen with it.
This build uses 14, the value nearest to the planned size, so the skew tolerance is ``DEPTH/2`` = 7 words.

Queue depth
~~~~~~~~~~~

The reference model computes the peak number of pages held by one input for the traffic envelope above.
It models the fastest lane (80 MHz plus 100 ppm), the core at 115 MHz, a timeframe period of 768 words of the slowest lane, one fragment per timeframe, a fresh page per fragment, pages freed as given in Pages and queues, reads one cycle after the write, and the read issue rules of Read issue and credits.
Every fragment length from 2 to 768 is swept, with every phase of the timeframe against the slot rotation in steps of one core cycle and four sub-cycle phases.

The write side follows the lane buffer and the deskew cycle by cycle.
A marker reaches the queue at least one cycle later than a streamed word would, because its round decides in the cycle after the head register holds it.
It reaches the queue at most 13 cycles later, when it waits the whole round of 12 cycles for a late lane.
The words that arrive meanwhile follow the marker at one per core cycle until the fragment has caught up with its lane, which is the burst of up to ``DEPTH/2`` words.
The sweep takes every hold from 1 to 13 cycles.
A word can cross the pointer synchronizer one cycle late, and the model bounds this by allocating every page at the word's earliest cycle while the read issue sees each word at its latest.
The older fragments of the window may be held one cycle more or less than the newest one, because two lanes at +100 and -100 ppm drift by 0.22 core cycles per timeframe.
The single write port of an input adds no delay beyond the hold.
A marker that follows its lane's previous ``end`` word is held in the cycle after that word is popped, and is decided a cycle later like any other marker.

The 24 permutations fall into six cyclic orders, and the model uses the one that starts with output 0 for each.
Under the fixed rotation, orders whose service slots differ only by a constant rotation step give equal results, which reduces the six orders to three classes: stepping up (0,1,2,3), stepping down (0,3,2,1), and the four others (0,1,3,2 and its class).
Under the map-order rotation all six orders fall into one class, equal to stepping up under the fixed rotation.
The model confirms the classes on all 24 permutations at 16, 32, 64, 128 and 256 cycles.

The map-order columns marked ideal, and the fixed rotation, leave out the deskew hold, the burst and the jitter.
The fixed rotation serves only maps that are not spread, so its columns show why the block rotates in map order.

.. list-table:: Peak pages of one input at the main slot lengths
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Slot cycles
     - Map-order, any spread map
     - Map-order, ideal
     - Fixed, 0,1,2,3, ideal
     - Fixed, 0,1,3,2 class, ideal
     - Fixed, 0,3,2,1, ideal
   * - 16
     - 31
     - 30
     - 30
     - 30
     - 30
   * - 32
     - 28
     - 28
     - 28
     - 28
     - 28
   * - 64
     - 27
     - 27
     - 27
     - 28
     - 28
   * - 128
     - 28
     - 28
     - 28
     - 29
     - 31
   * - 256
     - 30
     - 29
     - 29
     - 33
     - 33

From 17 to 127 cycles the map-order rotation needs 26 to 30 pages, with 30 at 17 to 20 and at 98.
From 128 to 256 cycles the results are below, where the ideal map-order column equals the fixed rotation's 0,1,2,3 column.

===========  =========  ================  ==============  ==============
Slot cycles  Map-order  Map-order, ideal  Fixed, 0,1,3,2  Fixed, 0,3,2,1
===========  =========  ================  ==============  ==============
128          28         28                29              31
129          28         28                29              30
130          28         28                30              30
131 to 134   27         27                29              29
135 to 137   28         28                29              29
138          29         28                29              29
139 to 140   29         29                28              28
141 to 142   29         29                29              28
143 to 145   30         30                29              28
146          31         30                30              28
147          30         29                29              28
148 to 150   30         30                30              28
151          31         30                30              28
152 to 153   31         31                30              28
154 to 155   31         31                30              29
156          32         31                31              29
157 to 158   32         32                31              29
159 to 162   32         32                31              30
163 to 164   30         30                30              29
165 to 167   30         30                31              29
168          31         31                31              29
169 to 170   31         31                31              28
171          30         30                31              28
172 to 178   30         30                32              28
179          29         29                31              28
180          29         29                31              29
181 to 183   29         29                32              29
184 to 185   29         29                31              29
186          29         29                31              30
187 to 188   28         28                31              30
189 to 190   28         28                32              30
191          29         28                32              30
192 to 193   29         28                32              31
194          29         29                32              31
195 to 196   28         28                32              30
197 to 200   28         28                32              31
201          29         28                33              31
202          29         29                33              31
203 to 204   29         29                33              32
205 to 206   29         29                32              32
207 to 208   30         30                32              32
209 to 210   30         30                32              33
211          29         29                32              33
212 to 213   30         30                32              33
214 to 215   30         30                33              34
216 to 217   30         30                32              34
218 to 219   31         31                32              34
220 to 222   31         31                32              35
223 to 226   31         31                33              35
227 to 228   29         29                32              34
229 to 236   30         30                32              34
237 to 241   29         29                32              34
242          29         29                33              34
243          29         28                33              34
244 to 247   29         29                33              33
248          29         28                33              33
249 to 254   29         29                33              33
===========  =========  ================  ==============  ==============

The map-order rotation keeps every spread map within the 32 pages at every slot length from 16 to 256.
The margin is zero at 156 to 162 cycles, where 32 pages are needed, and at least one page elsewhere.
The hold, the burst and the jitter add one page at 26 of the 241 slot lengths (16, 20, 44, 56, 70, 72, 82, 92, 95, 106, 116, 122, 123, 138, 146, 147, 151, 156, 191 to 193, 201, 243, 248, 255 and 256 cycles) and nothing at the others.
The worst fragment length is 737 words, because its last page holds a single word.
The fixed rotation would need up to 33 pages for the four orders of the 0,1,3,2 class from 201 cycles on, and up to 35 for the stepping-down map at 220 to 226 cycles.

Witnesses
~~~~~~~~~

For every slot length from 157 to 162, and for 156, where the sweep also reaches 32 pages, the model prints its worst case as a witness.
Each is a 737-word fragment whose marker is held the minimum of one cycle, so the lanes are aligned.
The peak falls in the fifth timeframe of a run that starts with an empty input, when that timeframe allocates its twelfth page.
The witnesses are kept in ``tests/cases/page_witnesses.txt`` and replayed on the RTL by ``make bench-witness``, which builds the testbench with probes into the design and runs the lanes at exactly +100 and -100 ppm.

.. list-table:: Witnesses, 737-word fragments, marker held one cycle, map 0,1,2,3 (run r11)
   :header-rows: 1
   :widths: 12 18 14 14 14 14 14

   * - Slot cycles
     - Fifth timeframe's start in the rotation
     - Cycle of the peak
     - Model, closed form
     - Model, replayed
     - RTL, input 0
     - Model on the RTL's writes
   * - 156
     - 146 of 624
     - 28
     - 32
     - 31
     - 31
     - 31
   * - 157
     - 143 of 628
     - 21
     - 32
     - 32
     - 32
     - 32
   * - 158
     - 140 of 632
     - 14
     - 32
     - 32
     - 32
     - 32
   * - 159
     - 137 of 636
     - 7
     - 32
     - 32
     - 32
     - 32
   * - 160
     - 134 of 640
     - 0
     - 32
     - 32
     - 32
     - 32
   * - 161
     - 131 of 644
     - 637
     - 32
     - 32
     - 32
     - 32
   * - 162
     - 127 of 648
     - 633
     - 32
     - 32
     - 30
     - 32

The page count is taken as the model takes it: the pages in use in a cycle that asks for a page, with the page asked for.
A page released in that same cycle is still counted, because it can be allocated only from the next cycle on.
A page is lost exactly when this count would exceed 32.

The model frees a page when the first word of the next page is read.
The RTL frees it when its last word is read, if the next page already exists, or else in the first cycle of its queue's slot in which the next page exists.
A page is therefore never freed later in the RTL than in the model, and the model's count is an upper bound.
Replayed through the model, the write cycles of the RTL runs give two pages more than the RTL at 162 cycles and the RTL's peak elsewhere.
Replayed with the RTL's rule of release (``--release rtl``), they give the RTL's peak at every witness, and ``make bench-witness`` fails when they do not.

With the lanes aligned and at exactly +100 and -100 ppm, the RTL needs all 32 of its pages at 157 to 161 cycles and loses no word.
No page is to spare at 156 to 162 cycles by the model's bound, and at 157 to 161 cycles in the RTL runs.
At every other slot length a spread map leaves at least one page free in the model.

A map that is not spread overloads its outputs.
With the map 0, 0, 1, 1 and 768-word fragments, each input receives two fragments per four timeframes for each of two outputs that serve it a quarter of the time.
The input then holds about 1,460 to 1,630 words after the first four timeframes, and the backlog grows by about 890 to 1,150 words every four timeframes after that, so no depth is enough.
Over 64 timeframes such a map is carried without loss only for fragments of up to 485, 519, 536, 544 and 543 words at 16, 32, 64, 128 and 256-cycle slots, which is where two fragments per four timeframes still fit into one quarter of the read cycles.
Longer fragments are truncated when no page is free, and the truncations are counted.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Starting utilization is the area of the standard cells and macros over the L-shaped core as the floorplan places them, with scan flops in place and before any buffering.
At RTL freeze the standard cells take 0.904 mm2 (38,791 cells) and the eight SRAMs 1.205 mm2 (685.49 x 219.77 um each), so a starting utilization of 52% needs an L core of 4.06 mm2.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Bounding box
     - 2,080 x 2,370 um, 4,929,600 um2
   * - L outline (bounding box less the 700 x 1,100 um notch)
     - 4,159,600 um2
   * - L core (10 um margin, snapped to rows and sites)
     - 4,064,514 um2
   * - Starting utilization over the L core
     - 51.9%
   * - Utilization over the L core after placement (r07)
     - 54.1%

Timing budgets
~~~~~~~~~~~~~~

All figures are at the slow corner with 5% derate.
They are estimates until the first routed database, and the SRAM figures rest on the kit's SRAM timing model.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 26 44 30

   * - Path
     - Budget
     - Consequence
   * - SRAM read to read-data register
     - Access 6.56 to 6.86 ns, with derate, wire and setup, about 7.7 of 8.696 ns
     - Read-data registers sit in the channel under the SRAM outputs.
   * - Read-data register to output register (crossbar)
     - About 2 mm of wire and two mux levels, about 3 ns of 8.696 ns
     - One cycle, with output registers at the east strip's column side.
   * - Gray pointer buses
     - About 0.5 ns inside a lane band, against 4.0 ns and 1.0 ns of spread
     - Synchronizers and pointer logic sit in the lane bands.
   * - Lane input hold
     - Data changes 1.0 ns after the clock at the pin
     - About 1.0 ns of lane insertion at the capture flops before delay cells.
   * - Output and ``tx<n>_ready``
     - 4.3 ns output delay and 4.3 ns input delay from the mean clock arrival
     - About 2.5 ns left for the pin registers, less their distance from the mean arrival.
   * - SRAM input hold
     - 0.85 ns on address, 1.03 ns on write data
     - Delay cells, and SRAM clock pins advanced within the skew limit, which also helps the read path.

Skid buffer
~~~~~~~~~~~

The credit loop from a read issue through the read pipeline to the skid buffer's output and back to the read issue takes six cycles, so six credits keep one word per cycle moving.
An open frame holds two more for its descriptor and CRC.
After a fragment end, the next frame of the same slot can open while the previous frame's descriptor and CRC are still in the skid buffer, and that takes two more.
This gives the ten entries.

Reference model
---------------

The reference model is ``model/ts_model.py``, written in Python with numpy.
It holds the frame format (descriptor packing, CRC-32, splitting of a fragment into frames and their reassembly, the descriptor-only frame of a truncated fragment) and the queue occupancy of one input.

The occupancy is computed in closed form per service window, because the four queues of an input do not interact as long as each is read out before its next fragment arrives.
The model checks that condition for every case and fails where it does not hold.
The closed form is checked against a cycle-by-cycle simulation of the same input on ten sample cases, four of them with a held marker and two with every word a cycle late.
The worst case at the main slot lengths and every witness are replayed cycle by cycle, once with every word at its earliest cycle and once at its latest, and neither replay may exceed the closed form.
Clock ratios are held as exact integers, so both forms round in the same cycle.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Does
   * - ``python3 model/ts_model.py --check``
     - Frame self test, cross check, and a sweep of every fragment length over nine slot lengths under the map-order rotation, with one sub-cycle phase. Exits non-zero when a test fails or a spread map needs more than ``--pages`` pages (32 by default). About 45 s on four processes (``--workers 4``).
   * - ``python3 model/ts_model.py --sweep --witness-file tests/cases/page_witnesses.txt``
     - Full sweep of the map-order rotation as in Queue depth, the witnesses and their file, the cycle-by-cycle replays, the class check of all 24 permutations and the map 0, 0, 1, 1. About 45 minutes on ten processes (``--workers 10``).
   * - ``python3 model/ts_model.py --sweep --effects none --fixed``
     - The ideal columns and the fixed rotation in Queue depth. About 7 minutes on three processes.
   * - ``python3 model/ts_model.py --replay LOG SLOT MAP``
     - Replays the write cycles of input 0 that a witness run of the probe bench logged, and prints the peak that the model's page and read rules give for them. With ``--release rtl`` a page is freed at its last word, as in the RTL.
   * - ``python3 model/ts_model.py --check --pages 28``
     - Must exit non-zero, since 31 pages are needed at 16-cycle slots.

The map-order column and the witnesses in Queue depth were made by python3 model/ts_model.py --sweep --witness-file tests/cases/page_witnesses.txt, and the ideal columns and the fixed rotation by python3 model/ts_model.py --sweep --effects none --fixed.

Not modelled is the snapping of a timeframe's first word to its lane's clock.
The model starts every timeframe exactly one period after the previous one, while a lane can start it only on its next edge, up to one lane word (1.44 core cycles) later.
The phase sweep covers this for the newest timeframe of the window but not for the older ones, whose drift allowance of one cycle covers only their markers.
The witness runs of the probe bench start their timeframes on lane edges and stay within the model's bound.
