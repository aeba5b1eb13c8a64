Lane partition
==============

``cabac_lane`` is hardened once and placed ``LANES`` times. It has no parameters, and every copy is the same layout. Lane i is the instance ``g_lane[i].u_lane`` of the top. Its ports connect to the top's west strip (bin and return channels), to its neighbours in the ring (south and north edges), and to the top's east column (stream, initialization and status).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk_core``
     - in
     - 1
     - east
     - core clock
   * - ``rst_n``
     - in
     - 1
     - east
     - synchronous reset, active low, from the top's reset synchronizer
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - east
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - east
     - the lane's four scan chains
   * - ``lane_id``
     - in
     - 3
     - east
     - lane number, tied by the top
   * - ``lane_enable``
     - in
     - 1
     - east
     - the lane's bit of ``CTRL``, in the core domain
   * - ``bin_data``, ``bin_valid``, ``bin_ready``
     - in, in, out
     - 64, 1, 1
     - west
     - bin channel
   * - ``ret_data``, ``ret_valid``, ``ret_ready``
     - out, out, in
     - 16, 1, 1
     - west
     - return channel
   * - ``ring_in_valid``, ``ring_in_head``, ``ring_in_data``
     - in
     - 1, 1, 64
     - south
     - snapshot words from the previous lane
   * - ``ring_in_busy``
     - out
     - 1
     - south
     - the slot is filling or full
   * - ``ring_out_valid``, ``ring_out_head``, ``ring_out_data``
     - out
     - 1, 1, 64
     - north
     - snapshot words to the next lane
   * - ``ring_out_busy``
     - in
     - 1
     - north
     - the next lane's slot is filling or full
   * - ``init_req``
     - out
     - 1
     - east
     - the lane waits for an initialization pass
   * - ``init_type``, ``init_qp``
     - out
     - 2, 6
     - east
     - initType and clipped QP of the request
   * - ``init_valid``, ``init_addr``, ``init_data``
     - in
     - 1, 8, 64
     - east
     - initialization words of a pass that this lane takes part in
   * - ``out_valid``, ``out_data``, ``out_last``, ``out_keep``, ``out_ready``
     - out, out, out, out, in
     - 1, 64, 1, 8, 1
     - east
     - encoded words to the arbiter
   * - ``in_valid``, ``in_data``, ``in_last``, ``in_ready``
     - in, in, in, out
     - 1, 64, 1, 1
     - east
     - bitstream words from the arbiter
   * - ``stream_room``
     - out
     - 1
     - east
     - the lane's ``s_axis_room`` bit
   * - ``sbuf_level``, ``sbuf_full``
     - out
     - 9, 1
     - east
     - substream buffer level in words (0 to 256), and full flag, set while the level is 256; the top reads the level only
   * - ``stall_full``
     - out
     - 1
     - east
     - the bin channel was held by a full buffer in the last cycle
   * - ``status``
     - out
     - 32
     - east
     - the lane's ``LANE_STATUS`` word, with its sticky error flags in bits 27:24 in the order of ``ERROR`` (shown in ``ERROR``, not in ``LANE_STATUS``)
   * - ``error_clear``
     - in
     - 4
     - east
     - one-cycle pulse that clears the matching error flags

Every output comes from a flop, and every input reaches a flop through at most two gate levels, except ``out_ready``, ``in_valid`` and ``init_valid``, which may pass through the lane's local control within the east budget of half a period.

Protocols
---------

Bin channel. ``bin_ready`` comes from a flop. Words with opcodes 0x2 to 0x5 (BIN, TERM, DCTX and DBYP) are requests, and ``bin_ready`` stays high behind them whether the lane carries them out or drops them. Any other word (START, SAVE, END or an opcode that the lane does not know) closes the channel. ``bin_ready`` is low after the edge that transfers such a word, and it rises at the edge after the one at which the word leaves the head of the two-entry buffer, by being dropped or carried out. A START or SAVE that is carried out keeps the channel closed while the lane is in LOADING or SAVING, and ``bin_ready`` then rises at the edge after the lane leaves that state. For a word transferred at edge n into an empty buffer, ``bin_ready`` is high again after these edges:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - word
     - ``bin_ready`` high after
   * - dropped, not a request
     - edge n+2
   * - END, encoding
     - edge n+2, or later while the pipeline is held
   * - END, decoding
     - the edge after the END is carried out, which waits until B, C1 and C2 are empty (edge n+5 when a request was transferred at edge n-1)
   * - START from the table
     - the third edge after the one at which the lane takes the word with ``init_addr`` 255
   * - START from the snapshot
     - edge r+259, where r is the edge at which the restore begins. It begins at the edge after the START is carried out (edge n+2 at the earliest), or at the second edge after the lane samples the last word of a set that is still arriving
   * - SAVE
     - edge s+258, where s is the edge at which the lane begins to send (edge n+2 at the earliest). It begins once the lane is in SAVING with B, C1, C2 and the write register empty and with ``ring_out_busy``, as registered at the port, low

A START that reaches the head in IDLE or DRAINING waits there, with ``bin_ready`` low, until the lane is idle and enabled and its pipeline is empty. A decoding START also waits until the input of the previous decoding substream has been closed for two edges.

Request pacing. The bin channel paces requests from its own flops, so that a DCTX that waits a cycle in C1 does not delay the requests behind it past the latency of the Interface chapter, section Return channel. The count at an edge is the number of edges until the last request taken before that edge enters C2. A request enters C2 two edges after it is taken or one edge after the request before it, whichever is later, and one edge later again when it is a DCTX and the request before it was a DCTX on the same context word (bits 58:51). Words that are not requests are passed over in this comparison. At an edge that transfers a word, ``bin_ready`` stays high only if the count is at most one, and at other edges only if it is at most three. DCTX a, DCTX a, DBYP and DCTX b offered back to back are therefore taken at edges n, n+1, n+2 and n+4. With a word offered in every cycle, ``ret_ready`` high and the input buffered, the lane behaves as follows:

- A run of DCTX on one context word is taken on consecutive edges for its first three requests and on every second edge from the fourth on.
- With the returns taken, the request after one taken at a count of two or more is taken two edges later, and every other request at the next edge. A DCTX that waits in C1 after a dropped request costs no edge, since the dropped word's own cycle covers it. The lane bench checks this spacing exactly (``+test=decode``, ``+test=hazards``, ``+test=dropped``).
- The return queue is loaded once a cycle, so a request transferred at edge n, one edge after a DCTX that waited, has its return valid after edge n+5, not n+4.

Because the count looks at opcodes only, a SAVE or START between two DCTX on one word does not end the run, which can cost one edge after it. For the same reason, two DCTX words on one context word that an encoding lane drops back to back make ``bin_ready`` fall for one cycle. A request enters B only while the five-entry return queue can hold a return for it and for every request in B, C1 and C2. With ``ret_ready`` held low, a decoding lane therefore takes at most seven requests whose returns have not been taken, five in the return queue and in B, C1 and C2, and two in the bin channel's buffer.

Context store word. The 512 contexts are kept two to a word. Context c is in bank ``c[8]`` (A for 0, B for 1), word ``c[7:1]``, in bits 27:0 for even c and 59:32 for odd c. Within its 28 bits a context has ``p0`` in bits 9:0, ``p1`` in bits 23:10 and ``shift_idx`` in bits 27:24. The other bits are 0.

Initialization. A lane that takes a START from the table raises ``init_req`` with ``init_type`` and ``init_qp`` and holds them until it has taken the word with ``init_addr`` 255. The top begins a pass only when no pass runs and at least six cycles after the last one ended. The lanes of a pass are those whose request, with the pass's initType and QP, the top saw in the cycle the pass began. During a pass the top sends one word a cycle for addresses 0 to 255 in order, with ``init_valid`` high to each lane of the pass. Address a is bank ``a[7]``, word ``a[6:0]``, in the context store word layout.

Ring. A set is sent as 257 words on consecutive cycles: a head word with ``ring_out_head`` set, the tag in bits 7:0 and zeros in its other bits, then bank A words 0 to 127 and bank B words 0 to 127. A lane begins to send only while ``ring_out_busy`` is low, and the receiving lane raises ``ring_in_busy`` when the head word arrives and lowers it when the slot has been emptied. Every ring port is registered at both ends, and the top adds two register stages on the wrap from the last lane to lane 0. The busy flag is therefore seen by the sender within eight cycles, which is well inside a transfer.

Stream. ``out_*`` and ``in_*`` are valid and ready handshakes. ``in_ready`` comes from a flop and is high while the lane's two-word staging register can take two more words. It also falls for one cycle whenever a read of the window takes the stream buffer's SRAM port. ``stream_room`` is set from a decoding START until the word with ``in_last`` has been written or discarded (it stays set while the lane discards after an early END), while the buffer and staging have at least 24 free words. The top registers it once more to drive ``s_axis_room``, and holds that bit low from the transfer of a word with ``s_axis_tlast`` for the lane through the edge after the lane takes it as ``in_last``.

Draining. END moves an encoding lane to DRAINING at the edge at which the END enters B, and a decoding lane at the edge at which the END is carried out. In DRAINING the lane takes words as an idle lane does. It keeps a START at the head of its buffer and drops every other word, a START with initType 3 included, with the bad-command flag and the ``bin_ready`` timing given under Bin channel. An encoding lane keeps the rest of the ended substream and sends it on ``out_*``. It leaves DRAINING at the edge that transfers the word with ``out_last``, and a waiting START is carried out at the next edge at the earliest. A decoding lane keeps the return words of the requests before the END and sends them on ``ret_*``. At the END it empties its stream buffer, staging register and read buffer, and until the word with ``in_last`` arrives it takes every ``in_*`` word and discards it without setting the stray-word flag. It leaves DRAINING at the second edge after the transfer of that word, or at the edge after the END when that word had already arrived. A waiting START is carried out at the third edge after that transfer at the earliest, or at the fourth for a decoding START.

Status. Every field of ``status`` except the error flags is the lane register that it shows, registered once more, and so changes one edge after that register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bits
     - field
     - timing
   * - 2:0
     - state
     - A START transferred at edge n into an idle lane shows LOADING after edge n+2. When the lane leaves LOADING or SAVING, the field shows ENCODING or DECODING after the edge at which ``bin_ready`` rises, so the first word after a START or SAVE is taken with the new state shown. IDLE shows one edge after the lane leaves DRAINING.
   * - 3
     - slot full
     - For a set whose last word the lane samples at edge m, the slot is full after edge m+1 and the bit is set after edge m+2. ``ring_in_busy`` rises at the edge after the lane samples the head word, and it falls at the same edge as the slot register, one edge before the bit.
   * - 12:4
     - level
     - ``sbuf_level`` one edge earlier
   * - 13
     - decoding input open
     - The input opens at the edge at which a decoding START is carried out and closes at the edge after the transfer of the word with ``in_last``. ``stream_room`` is set and cleared at these edges too (while the buffer has room), one edge ahead of the bit.
   * - 23:16
     - slot tag
     - The tag register is loaded at the edge after the lane samples the head word and keeps the tag after the slot is emptied.
   * - 27:24
     - error flags
     - The flags themselves, with no further register. A dropped word sets bit 24 at the edge at which it leaves the head of the buffer (edge n+1 for a word transferred at edge n into an empty buffer). A set with another tag sets bit 25 at the edge at which it is discarded. A deferred bit that is lost sets bit 26 at the edge at which its bin leaves A2. A stray stream word sets bit 27 at the edge after its transfer. A flag is cleared at the edge that samples its ``error_clear`` bit, and a cause at that edge sets it again.

``sbuf_level`` and ``sbuf_full`` change at the edge of each write or read of the stream buffer's SRAM, and fall to 0 at the edge at which a decoding END empties the buffer. They count the words in the SRAM only, not those in the two-word staging register or the two-word read buffer. ``stall_full`` is high in the cycle after one in which the packer held a piece because the staging register was full. The staging register fills only while the SRAM holds 256 words, so ``stall_full`` is high at most one cycle after ``sbuf_full`` has fallen.

Reset
-----

``rst_n`` is a synchronous reset. The lane's registers that have a reset take their values at the first edge of ``clk_core`` that samples ``rst_n`` low and keep them until the release.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - outputs
     - during the reset and after the release
   * - ``bin_ready``, ``in_ready``
     - 0, until both rise at the fourth edge that samples ``rst_n`` high, whether or not the lane is enabled
   * - ``ret_valid``, ``out_valid``, ``ring_out_valid``, ``init_req``, ``stream_room``, ``ring_in_busy``, ``stall_full``, ``sbuf_full``
     - 0, and 0 after the release until the lane has a cause to raise them
   * - ``sbuf_level``, ``status``
     - 0 in every bit, the slot tag in ``status`` bits 23:16 included
   * - ``ret_data``, ``out_data``, ``out_last``, ``out_keep``, ``ring_out_head``, ``ring_out_data``, ``init_type``, ``init_qp``
     - qualified by ``ret_valid``, ``out_valid``, ``ring_out_valid`` or ``init_req``, and may hold any value while it is low. ``out_data`` and ``ring_out_data`` have no reset and are unknown in a four-state simulation until the first word.
   * - ``scan_out``
     - 0 in the RTL. In the netlist it is the end of a scan chain and is read only in shift.
