Interface
=========

Livenza-CABAC is seen by the codec core through three kinds of port: a bin channel and a return channel for each lane on the west edge, a pair of AXI4-Stream bitstream ports on the east edge, and an AHB-Lite register port on the north edge. The core clock ``clk_core`` times every port except the AHB-Lite port, which is timed by ``clk_fabric``. This chapter gives what is seen at these ports. The numbers given here are the ones the testbench checks.

Ports
-----

The top level is ``livenza_cabac``. The table shows lane ``<i>`` for ``i`` from 0 to ``LANES-1`` (0 to 3 as built).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz (10 ns in ``shift``)
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, asserted low asynchronously, released through a two-flop synchronizer
   * - ``bin<i>_data``
     - in
     - 64
     - core
     - bin channel word
   * - ``bin<i>_valid``, ``bin<i>_ready``
     - in, out
     - 1, 1
     - core
     - bin channel handshake
   * - ``ret<i>_data``
     - out
     - 16
     - core
     - decoded-bin return word
   * - ``ret<i>_valid``, ``ret<i>_ready``
     - out, in
     - 1, 1
     - core
     - return handshake
   * - ``s_axis_tdata``
     - in
     - 64
     - core
     - bitstream words to the decoding lanes
   * - ``s_axis_tdest``
     - in
     - 3
     - core
     - lane that the word is for
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last word of a substream
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - core
     - handshake
   * - ``s_axis_room``
     - out
     - ``LANES``
     - core
     - bit ``i`` set: lane ``i`` can take an 8-word burst
   * - ``m_axis_tdata``
     - out
     - 64
     - core
     - bitstream words from the encoding lanes
   * - ``m_axis_tkeep``
     - out
     - 8
     - core
     - valid bytes, contiguous from byte 0
   * - ``m_axis_tid``
     - out
     - 3
     - core
     - lane that produced the word
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - last word of a substream
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - core
     - handshake
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - AHB bus reset, released in step with ``clk_fabric``
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fabric
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, forces clock gates open
   * - ``scan_en``
     - in
     - 1
     - core, fabric
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``4*LANES+2``
     - core, fabric
     - scan chains: bits ``4i`` to ``4i+3`` are lane ``i``, bit ``4*LANES`` is the top's core chain and bit ``4*LANES+1`` the top's fabric chain

Every input is registered within two gate levels, and every output comes from a flop. Each port with a valid and a ready follows the usual rule: a word is transferred at a rising edge where both are high, valid must not fall before the transfer, and the word must not change while valid is high.

Bin channel
-----------

Each 64-bit word carries one command in ``data[63:60]``. Fields that a command does not use should be zero and are ignored. A lane processes its words in order.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - opcode
     - command
     - meaning
   * - 0x1
     - START
     - begin a substream in the given direction, with the context set from the table or from the snapshot slot
   * - 0x2
     - BIN
     - encode an optional context-coded bin and 0 to 4 bypass bins, in that order
   * - 0x3
     - TERM
     - encode a terminating bin, or decode one when the substream is decoding
   * - 0x4
     - DCTX
     - decode one context-coded bin
   * - 0x5
     - DBYP
     - decode one or two bypass bins
   * - 0x6
     - SAVE
     - send the current context set, with a tag, to the next lane's snapshot slot
   * - 0x7
     - END
     - end the substream: flush when encoding, discard the remaining input when decoding

Fields by command:

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - command
     - bits
     - field
   * - START
     - 59
     - direction: 0 encode, 1 decode
   * - START
     - 58
     - source: 0 initialize from the table, 1 restore from the snapshot slot
   * - START
     - 57:56
     - initType (0, 1 or 2), used when the source is the table
   * - START
     - 55:48
     - slice QP, two's complement; it is clipped to 0..63 for initialization
   * - START, SAVE
     - 47:40
     - snapshot tag: the tag that the restored set must carry (START), or the tag sent with the set (SAVE)
   * - BIN
     - 59
     - a context-coded bin is present
   * - BIN, DCTX
     - 58:50
     - context index, 0 to 511
   * - BIN, TERM
     - 49
     - value of the context-coded or terminating bin to encode
   * - BIN, DBYP
     - 48:46
     - number of bypass bins: 0 to 4 for BIN, 1 or 2 for DBYP
   * - BIN
     - 45:42
     - bypass bin values, the first in bit 45

A word that does not fit the lane's state is dropped and sets the lane's bad-command flag, and the lane keeps its state. A lane is idle, encoding or decoding. An idle lane takes only START. An encoding lane takes BIN, TERM, SAVE and END, and a decoding lane takes DCTX, DBYP, TERM, SAVE and END. START is also dropped for an initType of 3, whatever its source, and BIN or DBYP for a bypass count out of range. Any other opcode is dropped.

Each lane codes one substream at a time. The context-coded bin rate is one a cycle, with up to four bypass bins alongside it when encoding. When decoding, each cycle takes one DCTX, one TERM or one DBYP of one or two bins.

The lane drops ``bin<i>_ready`` while it cannot take a word: while it loads a context set, while it sends one after SAVE, while its substream buffer is full, while the return queue could not hold the answers to the requests in flight, while a START waits for the previous substream to drain, and, when encoding, while it writes out a run of more than 54 outstanding bits. It also drops it from the cycle after it takes a START, SAVE or END (or a word whose opcode it does not know) until that word has been carried out or dropped, and it paces a chain of DCTX requests on one context word to one request in two cycles from the third request on, so that every return keeps the latency given under Return channel. The pacing counts requests, not cycles, so a gap in ``bin<i>_valid`` inside such a chain can leave a request waiting one cycle that the gap made unnecessary. It looks at opcodes alone, so it also paces DCTX words that an encoding lane drops: two of them on one context word back to back cost one cycle.

Outside these cases an encoding lane keeps ``bin<i>_ready`` high from the first word after its START until it takes a SAVE or END, so it takes a BIN or TERM word in every cycle in which one is offered, however the words are spaced.

Coding
------

The arithmetic coding follows the CABAC parsing process of ITU-T H.266 (Versatile Video Coding), clause 9.3, with its 9-bit range, its two-rate probability estimator and its terminating and bypass bins. A context holds ``p0`` (10 bits, pStateIdx0), ``p1`` (14 bits, pStateIdx1) and ``shift_idx`` (4 bits), and is initialized from the table word of its initType and the clipped slice QP by the initialization process for context variables.

The encoder is the arithmetic encoding process that accompanies the parsing process, with the same range derivation, including the first-bit rule and the outstanding bits. END on an encoding lane performs the encoder flush (range set to 2, renormalization, one bit from the low register, then two bits of which the last is 1) and pads with zero bits to the next byte boundary. The last 1 serves as the stop bit, so a substream must end with a TERM of value 1 before END, as VVC requires after the last CTU of a substream. Nothing may be coded between that TERM and the END. On a decoding lane, the bins returned for requests after a decoded terminating bin of 1 are unspecified. The encoder's count of outstanding bits is 16 bits wide. A run of up to 65,535 deferred bits is coded in full and sets no flag. The count holds at 65,535, a deferred bit beyond that is lost, and the loss sets the lane's outstanding-count saturation flag, after which the substream is not valid. The decoder starts with a range of 510 and the first 9 bits of the substream. Bits past the end of the last input word are read as zeros.

A substream's bytes are in stream order with byte 0 in bits 7:0 of a word, and within a byte the first bit is bit 7. Each substream starts in a new word. On ``m_axis`` every word of a substream but the last has ``m_axis_tkeep`` equal to 0xFF, and the last has the lowest N bits set for its N bytes. ``s_axis`` has no byte enables, and bytes after the end of a substream in its last word are ignored.

Return channel
--------------

Every decoding request (DCTX, DBYP or TERM on a decoding lane) returns one word on ``ret<i>``, in request order.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 15:8
     - sequence number of the request, counted modulo 256 from 0 at the START
   * - 7:4
     - opcode of the request (0x3, 0x4 or 0x5)
   * - 3:2
     - number of decoded bins (1 or 2)
   * - 1
     - second decoded bin (DBYP of two bins), else 0
   * - 0
     - first decoded bin

With ``ret<i>_ready`` high and input data buffered, a request accepted at rising edge n has its return word valid after rising edge n+4. A DCTX whose context word was used by the request just before it waits one cycle, so its return comes after edge n+5, and the next one on the same word after edge n+6. The return queue takes one word a cycle, so a request accepted one edge after such a DCTX also has its return after edge n+5. No return takes longer without back-pressure on ``ret<i>_ready`` or an empty substream buffer.

Snapshot hand-off
-----------------

The lanes form a ring in which lane k sends to lane (k+1) mod ``LANES``. Each lane has one snapshot slot that holds a context set and its tag. SAVE on lane k waits until the slot of lane k+1 is empty, then sends the context set as it stands after every bin before the SAVE, together with the SAVE's tag. The lane takes no word meanwhile (about 260 cycles). A START from the snapshot waits for a full slot. If the slot's tag equals the START's tag, the set is copied into the context store (256 cycles) and the slot is emptied. Otherwise the set is discarded, the lane's tag-mismatch flag is set, and the START goes on waiting.

SAVE must be sent when, and only when, the next row will start from the snapshot. A START from the table leaves the slot as it is. Sets are therefore taken in the order in which they were sent. A set that is never taken holds the sender's next SAVE until a core reset.

Bitstream ports
---------------

An encoding lane writes its bitstream into its substream buffer, which holds 256 words. The bitstream arbiter serves the lanes round-robin, one word at a time, from every lane that holds a full word or the last word of an ended substream, and sends it on ``m_axis`` with ``m_axis_tid`` set to the lane. The last word of a substream has ``m_axis_tlast`` set. Words of different lanes interleave, and the words of one lane are in order. The encoder writes at most 10 bits a cycle in normal flow, so four encoding lanes need about 44 bits a cycle of the 64 that ``m_axis`` can carry.

A decoding lane receives its bitstream from ``s_axis``, in words addressed by ``s_axis_tdest``. Lane i sets ``s_axis_room[i]`` once it has taken a decoding START, while its buffer has room for two bursts of 8 words. The bit is clear after the edge that transfers the word with ``s_axis_tlast`` for that substream, whatever the buffer's level, and stays clear until the lane has carried out its next decoding START. The stream DMA must follow these rules:

- A burst of up to 8 words to lane i is begun only while ``s_axis_room[i]`` is set. A burst begun on a bit one cycle old still fits.
- After the word with ``s_axis_tlast``, nothing is sent to that lane until ``s_axis_room[i]`` has been clear and is set again. It stays clear for at least two cycles.
- Every word of a substream, through its ``s_axis_tlast``, is sent, even when the decoder has already ended it.

``s_axis_tready`` is high while the input stage can take a word for any lane. A word for a lane that has no open decoding substream, or for a lane number of ``LANES`` or more, is taken and discarded, and sets the stray-word flag of that lane (or of the block). END on a decoding lane discards the buffered words of the substream, and the words that still arrive up to and including its ``s_axis_tlast``. A START on that lane waits until ``s_axis_tlast`` has arrived.

END on an encoding lane flushes the encoder. A START on that lane waits until the arbiter has taken the last word of the ended substream from the lane. The arbiter's output stage holds at most three words and sends them in order, each with its own ``m_axis_tlast`` and ``m_axis_tkeep``, so the words of the next substream follow them and never overtake them.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]`` and serves 32-bit transfers only. A transfer of another size ends with an ERROR response and has no effect. An offset that the table does not list reads 0, ignores writes and ends with OKAY. Bits that the table does not list read 0 and ignore writes. Every register resets with ``ahb_hresetn``, except those kept in the core domain (marked core), which reset with ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4C5A_0000 plus ``LANES`` in bits 11:8
   * - 0x004
     - ``CTRL``
     - RW
     - bits ``LANES-1:0`` lane enables (reset 0), bit 16 clears the stall counters when written with 1 (reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 core side ready (the core is out of reset and the clearing handshake after the last reset of either side has completed), bit 1 initialization pass running, bits ``8+i`` lane i busy, bits ``12+i`` lane i decoding, bits ``16+i`` lane i slot full; bit 24 reads 0 and is held for a later sticky stall flag; the rest read 0
   * - 0x00C
     - ``ERROR``
     - W1C, core
     - lane i in bits ``4i+3:4i``: bad command (``4i``), snapshot tag mismatch (``4i+1``), outstanding-count saturation (``4i+2``), stray stream word (``4i+3``); bit 31 is a stream word for a lane number of ``LANES`` or more
   * - 0x010
     - ``TABLE_INDEX``
     - RW
     - bits 8:0: context index of the table window (reset 0); it increments after each access to ``TABLE_DATA``
   * - 0x014
     - ``TABLE_DATA``
     - RW
     - table word of the context at ``TABLE_INDEX``: initType 0 in bits 9:0, 1 in bits 19:10 and 2 in bits 29:20, each with the init value in its low 6 bits and ``shift_idx`` in its high 4
   * - 0x020 + 4i
     - ``STALL_COUNT<i>``
     - RO, core
     - core cycles in which lane i's encoder was held because its substream buffer was full, whether or not a bin word was waiting, saturating at 2^32-1
   * - 0x040 + 4i
     - ``LANE_STATUS<i>``
     - RO, core
     - bits 2:0 state (0 idle, 1 loading, 2 encoding, 3 decoding, 4 saving, 5 draining), bit 3 slot full, bits 12:4 buffer level in words, bit 13 decoding input open, bits 23:16 tag of the set in the slot

A lane enable governs new substreams only: a lane whose enable is 0 takes no START, finishes the substream it is coding, and has its clock gated while idle.

Registers marked core are copied to the fabric side as one snapshot by a handshake, so a read returns a value that is consistent across all of them and at most 32 fabric cycles old. A write that clears ``ERROR`` bits or the stall counters, a write to ``CTRL`` and each access to ``TABLE_DATA`` are carried to the core side by a request and acknowledge handshake. Writes to ``CTRL`` complete without waiting for the core side. An access to ``TABLE_DATA`` holds ``ahb_hreadyout`` low until the core side has done it, and a read returns the word in the same transfer. A write to ``ERROR`` or to the counter clear completes without waiting for the core side, and the bits read as cleared once the next snapshot has arrived.

Every transfer has at least one wait state. An ERROR response comes after one wait cycle, or after one or two for a ``TABLE_DATA`` access refused because the core is in reset, and then takes its two ERROR cycles. An access to ``TABLE_DATA`` takes about 10 to 25 wait states when it does not wait for an initialization pass. ``TABLE_INDEX`` advances after every completed ``TABLE_DATA`` access, read or write, wraps from 511 to 0, and does not advance on an ERROR response. An offset that is not a multiple of 4 reads 0 and ignores writes. Bits 31:30 of ``TABLE_DATA`` read 0.

In ``STATUS``, lane i is busy while its state (``LANE_STATUS<i>`` bits 2:0) is not idle, and decoding while the state is 3. The lane fields of ``STATUS`` are laid out for four lanes, and a five-lane build moves them together with the ports that it adds.

Resets
------

A reset of each domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_core_n``
     - Ends every substream: lanes go idle, substream buffers and snapshot slots are emptied, and the return queues, stall counters and error flags are cleared. ``bin<i>_ready``, ``ret<i>_valid``, ``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` are low from the first ``clk_core`` edge after the assertion until at least three ``clk_core`` edges after the release. Counted from the first ``clk_core`` edge that samples ``rst_core_n`` high, ``s_axis_tready`` rises at the third edge and ``bin<i>_ready`` of every lane at the sixth, whether or not the lane is enabled. A word transferred at that first edge is lost. The fabric registers and the table keep their values. An AHB access that needs the core side during the reset, or that was waiting for it when the reset came, ends with an ERROR response. After the release, the core side takes ``CTRL`` again before any lane takes a START.
   * - ``ahb_hresetn``
     - Resets the fabric registers, so every lane enable is 0 and no new substream starts until firmware enables the lanes again. Running substreams go on untouched. The first transfer after the release is accepted. An access to the core side after the release waits until a clearing handshake has shown both sides idle, so an access that was pending when the reset came is either finished by the core side with its own data or not done at all, and never mixed with a later one.

Each domain's ports take nothing while that domain is in reset. During ``ahb_hresetn`` the slave ignores transfers, and ``ahb_hreadyout`` is high from the first ``clk_fabric`` edge after the assertion.

After a core reset, the stream DMA must finish any burst it had begun on ``s_axis`` (the words are discarded) and must treat every substream that it was receiving on ``m_axis`` as ended without ``m_axis_tlast``.

Meeting requests
----------------

The outcome where requests meet on one address or resource:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - one context word in consecutive bins, or two and three bins apart
     - Each bin sees the updates of every bin before it, exactly as if the bins were coded one by one. A decoding request whose word was used by the request just before it waits one cycle.
   * - SAVE against a full slot
     - SAVE waits, with ``bin<i>_ready`` low, until the slot has been taken by a START from the snapshot.
   * - START against an undrained substream buffer
     - START waits, with ``bin<i>_ready`` low, until the arbiter has taken the previous substream's last word from the lane (encoding) or its ``s_axis_tlast`` has arrived (decoding).
   * - START from the snapshot against an empty or filling slot
     - START waits until the set has arrived whole.
   * - START from the table against a running initialization pass
     - The request waits for the next pass, even when its initType and QP equal those of the running pass. Requests with equal initType and clipped QP that are waiting when a pass begins share it. Otherwise the waiting requests are served in lane order starting after the lane last served.
   * - table access against an initialization pass
     - The access waits until the pass ends. A pass that becomes due while an access is being done begins after it.
   * - the substream buffer's single port
     - Encoding: the packer's writes go first, and the arbiter reads in the other cycles. Decoding: the unpacker's reads go first while its two-word read buffer is not full, and the arbiter writes in the other cycles. Neither side loses a word.
   * - write to ``CTRL`` against a running substream
     - Clearing a lane enable does not stop the substream. It only holds the next START.

Revision A1
-----------

Revision A1 is a metal-only change of A0 with two additions: the bitstream arbiter serves nearly full substream buffers first, and ``STATUS`` bit 24 records that a full buffer has held an encoder. The ports and the other rules of this chapter are the same in both revisions. On A0, ``CTRL`` bit 8 has no effect and ``STATUS`` bit 24 reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 10 6 14 60

   * - offset
     - name
     - bit
     - access
     - contents in A1
   * - 0x004
     - ``CTRL``
     - 8
     - WO, reset 0
     - 1 turns the arbiter's level priority off, 0 turns it on. The bit reads 0.
   * - 0x008
     - ``STATUS``
     - 24
     - RO, core
     - stall flag, set when a lane's encoder has been held by a full substream buffer since the last counter clear or core reset

Arbiter priority
~~~~~~~~~~~~~~~~

In each cycle the arbiter chooses the lane that it takes the next word from, and registers the grant at the rising edge of ``clk_core`` that ends the cycle. In A1 a lane is urgent in that cycle when it has a word for the arbiter (its ``out_valid`` is set) and its ``sbuf_level`` is 192 or more, that is, when its substream buffer holds at least three quarters of its 256 words. Both are registered outputs of the lane (Lane partition chapter, section Ports), taken as they stand in that cycle. The top compares the level without registering it again.

- With no urgent lane, the grant is as in A0, to the first lane with a word after the last granted lane, in the order 0, 1, ..., ``LANES``-1, 0.
- With one or more urgent lanes, the grant goes to the first urgent lane after the last granted lane, in the same order. The other lanes wait.
- The last granted lane is one pointer for both cases, and each grant moves it. A core reset sets it to ``LANES``-1, so that lane 0 is looked at first.
- As in A0, no grant is made while the output stage could not hold the word.

.. list-table::
   :header-rows: 1
   :widths: 16 50 14 20

   * - last granted lane
     - lanes with a word (``sbuf_level``)
     - ``CTRL`` bit 8
     - grant
   * - 3
     - 0 (100), 1 (191), 2 (192)
     - 0
     - 2
   * - 2
     - 0 (200), 1 (50), 2 (250), 3 (191)
     - 0
     - 0
   * - 0
     - 0 (200), 1 (50), 2 (250), 3 (191)
     - 0
     - 2
   * - 3
     - 0 (100), 2 (250), while lane 1 decodes with a level of 240
     - 0
     - 2
   * - 3
     - 0 (100), 2 (250)
     - 1
     - 0

Because the arbiter takes one word for each grant, the rule cannot split a transfer. It changes only the order in which the words of different lanes leave on ``m_axis``. The words of each lane still leave in buffer order with their ``m_axis_tid``, ``m_axis_tlast`` and ``m_axis_tkeep``, and a START on an encoding lane still waits until the arbiter has taken the last word of the previous substream. A lane below the threshold waits for as long as any lane with a word is urgent. Urgency is judged in each cycle, so in a cycle in which the urgent lanes have no word at the arbiter (a lane's ``out_valid`` can fall for a cycle after two grants in a row, while its stream buffer refills its output register), the grant goes round-robin to the other lanes with a word. A decoding lane has no word for the arbiter and is not urgent, however full its buffer is.

A level of exactly 192 counts as over three quarters. The test then reads only bits 8:6 of each level (bit 8, or bits 7 and 6), at one gate a lane, while a strict test for 193 words or more reads all nine bits and takes the change past the 30 gates that a metal-only change may use.

Switching the priority off
~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the effect of the rule on rate control is not yet approved, ``CTRL`` bit 8 can turn it off. While the bit is 1, no lane is urgent and the arbiter is round-robin as in A0. The bit is write-only and reads 0, because reading it back adds at least three gates to the read path and takes the change over its 30 gates. Each write to ``CTRL`` writes the bit, and firmware that changes the lane enables must write bit 8 again with the value that it wants.

The bit travels to the core side with the lane enables in the control command (section Registers) and applies once the core side has carried out that command. A ``TABLE_DATA`` access that completes with OKAY after the write shows that it has been taken, because a pending control command is sent ahead of a table access. After ``ahb_hresetn`` the bit is 0, and the core side keeps its previous setting until it takes ``CTRL`` again after the clearing handshake. A core reset empties every substream buffer, and the core side takes ``CTRL`` as written before any lane takes a START, so the setting applies to all words after a core reset too.

Stall flag
~~~~~~~~~~

The core side keeps one stall flag for all lanes. It is set at each rising edge of ``clk_core`` at which a lane's ``stall_full`` is 1, which are the edges that the stall counters count (``STALL_COUNT<i>``). It is cleared by ``rst_core_n`` and at the edge at which the core side applies a counter clear (a ``CTRL`` write with bit 16 at 1). A ``stall_full`` at the edge of a clear is counted neither by the counters nor by the flag.

The flag reaches the fabric side inside the status snapshot. The core side loads a hold bit with the rest of the snapshot, and the fabric side copies it with the rest under the same request and acknowledge. No further synchronizer is used, and bit 24 is as old as the other core registers. In each snapshot, bit 24 is 1 exactly when one of its ``STALL_COUNT<i>`` is not 0. Like the other core fields of ``STATUS``, bit 24 reads 0 from the time the fabric side sees the core side in reset until the first snapshot after it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - ``STATUS`` bit 24
   * - ``rst_core_n``
     - The flag is cleared. Bit 24 reads 0 within five ``clk_fabric`` cycles of the assertion, and the first snapshot after the release shows the flag clear. A read in the first ``clk_fabric`` cycle after a core reset of at least four ``clk_fabric`` cycles returns 0.
   * - ``ahb_hresetn``
     - The flag and the fabric copy of the last snapshot are kept. A read in the first ``clk_fabric`` cycle after the release returns bit 24 from the last snapshot before the reset, with bit 0 at 0 until the clearing handshake has completed. A counter clear that has not reached the core side when the reset comes is either applied or dropped, as for any access.
