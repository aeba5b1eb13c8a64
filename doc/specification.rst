Specification
=============

Livenza-CABAC is the CABAC bin engine of one codec core. It has ``LANES`` lanes (4 as built), and each lane encodes or decodes one substream at a time, which is a WPP row or a tile. The START command of a substream sets its direction, and every substream of a slice has the same direction. The block is built in ASAP7 for a 900 MHz core clock.

The arithmetic coding is the CABAC process of ITU-T H.266 (Versatile Video Coding), clause 9.3. The fixed-cycle renormalization and the handling of outstanding bits follow "An Efficient Pipelined Arithmetic Encoder for H.264/AVC", section III (the Renormalization Unit and the Bit Arrangement Unit), with VVC's 9-bit range and two-rate estimator in place of the H.264 state table. What is seen at the block's ports and registers is given in the Interface chapter, and the ports and protocols of the lane in the Lane partition chapter. This chapter describes the implementation as built and derives its sizes and margins. A measured figure names the run that made it. A figure that rests on the typical-only SRAM views, on ideal clocks or on placement parasitics is an estimate, and so is every figure that no run has measured yet.

Levels
------

The design has two levels. The lane is hardened once and placed ``LANES`` times, and each level is signed off by itself. The project's flat timing script times the two netlists together.

The RTL was frozen at commit 3d58d87 and changed twice since. At commit a07a6b3, the RTL of release 1.3, each SRAM port got a clock gate of its own, because the power breakdown of release 1.2 put half of the block's power on the memories' clock pins (section Power, runs/power_r1.rst). At commit 7bdfaf9, the RTL of release 1.4, the stream input stage holds ``s_axis_room`` low after a tlast, because the testbench run ``+test=room_after_last`` failed on the input stage of release 1.3 (section Bitstream arbiter and stream input, runs/top_r17.rst). A later change to ``rtl/`` or ``macros/`` needs a reason from a report, a review or a failing test, and its commit message and run record name that reason.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - module
     - contents
   * - top
     - ``livenza_cabac``
     - ``LANES`` instances of ``cabac_lane``, the initialization engine with its two 256x32 SRAMs, the WPP ring's wrap registers, the bitstream arbiter, the AHB-Lite slave and register file, and the clock-domain crossings
   * - partition
     - ``cabac_lane``
     - one lane with its four SRAMs

The lane has no parameters. Its number arrives on the 3-bit ``lane_id`` input, which the top ties, and all copies are the same layout. The top has the one parameter ``LANES``, accepted from 3 to 5.

.. list-table:: Lane modules
   :header-rows: 1
   :widths: 28 72

   * - module
     - function
   * - ``cabac_lane``
     - partition top: port registers for ``lane_enable`` and ``ring_out_busy``, the lane's clock gate, ``stall_full``, wiring
   * - ``lane_bin_channel``
     - stage B: two-entry skid buffer, ``bin_ready`` flop, hold-off for three edges after reset, pacing of same-word DCTX chains
   * - ``lane_control``
     - command decode and legality, lane state, START, SAVE and END sequencing, ``init_req``, tag check, error flags, status word
   * - ``lane_context_stage``
     - B, C1 and C2 registers, banks A and B, write and second write registers, forwarding, SAVE reads
   * - ``lane_context_update``
     - two-rate update for bin 0 and bin 1
   * - ``lane_lps_candidates``
     - eight LPS ranges and their renormalization shifts from a 64-entry table indexed by ``pState[14:9]``, built by a constant function
   * - ``lane_range_stage``
     - A1: range and offset recurrence, 24-bit lookahead bit window, return word
   * - ``lane_low_stage``
     - A2: low recurrence with up to four bypass bins
   * - ``lane_bit_resolver``
     - P1: outstanding count, first-bit rule, flush bits. P2: drain of long runs
   * - ``lane_packer``
     - P3: two-word assembly, byte padding, last word and keep
   * - ``lane_stream_buffer``
     - substream buffer FIFO on the single-port SRAM, staging register, read buffer, ``out_*`` and ``in_*``, end address and keep, room, stray words, level
   * - ``lane_unpacker``
     - byte feed to the bit window from the read buffer, zeros past the end of the input
   * - ``lane_return_queue``
     - five entries (the ``ret_*`` port register and four more) and the sequence numbers
   * - ``lane_snapshot``
     - ring port registers, the snapshot SRAM slot, its tag, and restore

.. list-table:: Top modules
   :header-rows: 1
   :widths: 28 72

   * - module
     - function
   * - ``livenza_cabac``
     - ports for lanes 0 to 3, core reset synchronizer, the lane instances ``g_lane[i].u_lane``, ring and scan wiring
   * - ``cabac_init_engine``
     - pass scheduling, the table SRAMs ``u_table_even`` and ``u_table_odd``, the pass pipeline, ``TABLE_DATA`` accesses
   * - ``cabac_init_context``
     - the initialization arithmetic of one context in two stages, on a gated clock
   * - ``cabac_ring_wrap``
     - two register stages on the wrap from the last lane to lane 0
   * - ``cabac_stream_out``
     - round-robin encode arbiter, ``m_axis`` output register and a gated two-entry queue
   * - ``cabac_stream_in``
     - two-entry ``s_axis`` skid, routing by ``s_axis_tdest``, the ``s_axis_room`` register
   * - ``cabac_stall_counter``
     - 32-bit saturating stall counter, one per lane
   * - ``cabac_core_link``
     - core side of the crossings: capture, control, clearing handshake, snapshot sender
   * - ``cabac_fabric_link``
     - fabric side of the crossings: command hold registers, merged posted controls, clearing handshake, snapshot receiver
   * - ``cabac_ahb_regs``
     - AHB-Lite slave and register file

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``, ``regfile_128x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Lane pipeline
-------------

The lane is a fixed pipeline that takes one bin-channel word a cycle. When encoding, a word carries one context-coded bin and up to four bypass bins. When decoding, a word asks for one context-coded bin, one terminating bin, or one or two bypass bins.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - stage
     - encode
     - decode
   * - B
     - word into the skid buffer, decoded into the B register
     - same
   * - C1
     - request, one-hot forwarding source and merge selects registered, bank read issued at the end of C1
     - same, and the same-word wait
   * - C2
     - bank word through the forwarding mux with the update for the known bin merged, the bin-1 update, eight LPS ranges and shifts, valMps
     - bank word through the forwarding mux with the bin-0 update merged, the bin-1 update, eight LPS ranges and shifts, valMps, the bits that the request needs from the window
   * - A1
     - range recurrence: candidate select by ``range[7:5]``, subtract, shift
     - offset recurrence: candidate select, compare, bin decision, renormalization from the bit window, return word into the return queue
   * - A2
     - low recurrence with the bypass bins, bits shifted out of low with the carry
     -
   * - P1
     - outstanding count, first-bit rule, flush bits
     -
   * - P2
     - drain of long runs of resolved outstanding bits
     -
   * - P3
     - packer: two-word assembly, byte padding, last word and keep
     - unpacker: one byte a cycle into the bit window from the read buffer

A request accepted at edge n is in B in cycle n, C1 in cycle n+1, C2 in cycle n+2 and A1 in cycle n+3, and its return word is loaded at the end of A1. Two loops close within one cycle and set the clock: the range or offset recurrence (A1 to A1), and the context loop from the bank or the C2 register through the forwarding mux and the update back to C2.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - register
     - contents
   * - skid (B)
     - up to two command words
   * - B
     - the decoded request
   * - C1
     - the request, one-hot forwarding source and merge selects
   * - C2
     - the word with the encoded update merged (the bin-0 update when decoding), the bin-1 update, eight LPS ranges and shifts, valMps, the decoder's bit-need flags, bank and word address
   * - write
     - the word, the bin-1 update, the choice of update for each half (decoding), address and bit mask
   * - second write
     - the written word and its address, one cycle longer
   * - A1, A2
     - the request's fields for the next stage
   * - P2 record
     - a resolved piece of bits for the packer

The loop state is the range, offset and bit window in A1, low in A2, the outstanding count and first-bit flag in P1, and the fill of the packer in P3.

Hazards on the context word
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Contexts are stored two to a word, and hazards are resolved on the word rather than on the single context. The C2, write and second write registers hold the whole 64-bit word with its bank and word address. The bank's contents at a read edge include every write made at an earlier edge. A read and a write of the same word at one edge return unknown data, and the bank model shows this as X. C1 compares the addresses and registers a one-hot choice of the newest matching source (C2, write, second write, bank), so C2 spends no time on the compare. The second write register is needed because a read can meet a write at its own edge, and one cycle later the write register already holds the next request's word. The case below (decoding, r0 and r3 on one word, no waits) shows it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - request
     - accepted at edge
     - C1
     - C2
     - A1
     - write register
     - second write register
   * - r0
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - r1
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - r2
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - r3
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8

The numbers are the cycles in which each request is in each stage. r3 reads the bank at the end of cycle 4, the edge at which r0's word is written. In cycle 5 the write register holds r1's word, and r0's word is found in the second write register.

When encoding, the updated word is known in C2 and a bin sees the bins before it without waiting. When decoding, C2 prepares the updates for both bin values, and the write register takes the one that A1's decision selects, for each half of the word. A request whose word is the word of the request just before it therefore waits one cycle in C1 and then takes the word from the write register. From the third request of a chain of same-word DCTX on, ``lane_bin_channel`` takes one request in two cycles, so that the return latency stays within 6 cycles (Interface chapter, section Return channel).

Issue rules and holds
~~~~~~~~~~~~~~~~~~~~~

A global hold freezes B through P2 for a cycle in which one of the following is true:

- a decode request in A1 has fewer bits in the window than it needs: 9 for START, 6 for DCTX, 2 or 1 for DBYP, 1 for TERM,
- a P2 run is longer than 53 bits, because the lead bit, the run and 10 literal bits must fit in 64,
- P3 cannot take a piece, because its staging is full or a final word is pending.

The issue rules below hold words in B. Nothing is issued while the lane loads or saves a context set. A decode request is issued only while the return queue's occupancy plus the requests in flight is below 5, which is the size of the queue. START waits for ``lane_enable``, an empty pipeline, the idle state and a decoding input that has been closed for at least 2 cycles. A decode END waits until B, C1 and C2 are empty and then discards the rest of the input. SAVE waits for an empty context pipeline and for ``ring_out_busy`` low. ``bin_ready`` follows from these rules as the Interface chapter gives in section Bin channel.

Outstanding bits and packer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

P1 counts outstanding bits, applies the first-bit rule and produces the flush bits of END. A resolved run goes to P2 as a piece. A run longer than 53 bits holds the pipeline and drains at up to 64 bits a cycle. The outstanding count is 16 bits and holds at 65,535. Deferred bits beyond that are lost and the lane's outstanding-count saturation flag is set, which stays set until cleared through ``ERROR``. The bitstream of such a substream is not valid. P3 assembles 64-bit words in two word registers, pads the last byte, and marks the last word with its keep.

Substream buffer and unpacker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The substream buffer is a single-port 256x64 SRAM used as a FIFO between the packer or unpacker and the arbiter. It has a two-word staging register on the write side and a two-word read buffer on the read side. When encoding, staged packer words are written first and the arbiter's reads take the other cycles. The lane keeps the end address and keep of an ended substream until its last word has left on ``out_*``. When decoding, a read for the read buffer goes first whenever the read buffer, counting a read in flight, holds fewer than two words, and ``in_*`` words are written in the other cycles, directly or through the staging register.

The decoder's bit window is a 24-bit lookahead in A1. The unpacker refills it one byte a cycle from the read buffer and feeds zeros past the end of the input.

``stream_room`` is set when a decoding START is carried out, while the buffer and staging would have at least 24 free words after a word arriving now, and it stays set while the lane discards after an early END. It falls one cycle after the word with ``in_last`` is taken and stays low at least 3 cycles. A word taken while no input is open and the lane is not discarding is a stray word. ``sbuf_level`` counts the words in the SRAM and is registered. ``stall_full`` is set for a cycle in which a P2 piece waited on a full staging register.

Lane control and status
~~~~~~~~~~~~~~~~~~~~~~~

The lane state is idle (0), loading (1), encoding (2), decoding (3), saving (4) or draining (5). State 1 covers the waits for an initialization pass or a full slot as well as the copy itself. In the status word, bit 13 is set while the decoding input is open or the lane is discarding. A set and a clear of an error flag in the same cycle leave it set. ``init_req`` falls one cycle after the lane takes the word with ``init_addr`` 255.

The lane's clock gate is enabled while the state is not idle or a word is in the skid buffer. Datapath registers are on the gated clock. The valids, the state, the buffer pointers, the need flags and the return queue are on the free clock.

Context store
-------------

A context is 28 bits: ``p0`` (10 bits), ``p1`` (14 bits) and ``shift_idx`` (4 bits). The 512 contexts of a 9-bit index are kept in two 128x64 1R1W banks, two contexts to a word, and a context is written with the bit mask of its half. The word layout is given in the Lane partition chapter. A bin reads one word in C1 and writes it back from the write register. Initialization and restore write whole words at one a cycle, 256 cycles for the set, and SAVE reads the 256 words in the same way.

Shared logic
------------

Initialization engine
~~~~~~~~~~~~~~~~~~~~~

The initialization table is held in two 256x32 SRAMs (``u_table_even`` and ``u_table_odd``) that are read in parallel. Each word holds, for one context, the init value (6 bits) and ``shift_idx`` (4 bits) of each of the three initTypes. The engine computes two contexts a cycle by the initialization process for context variables of clause 9.3, with the slice QP clipped to 0..63, and broadcasts them to every lane in the pass. A pass takes 256 cycles, and its first word reaches the lanes 4 cycles after it starts.

The leader of a pass is the first requesting lane after the last leader, in round-robin order. Every lane whose request has the leader's initType and clipped QP joins it. A request that arrives during a pass waits for the next pass, even when its initType and QP are those of the running pass, because it would otherwise get only the rest of the words. A lane's request is sampled no sooner than six edges after the lane took word 255, so its old request is never seen again. The initType of START is VVC's (0 for I slices, and for P and B slices it depends on ``sh_cabac_init_flag``), and the table column follows the initType and not the slice type. A ``TABLE_DATA`` access waits until a running pass ends. When a pass and a table access become possible in the same cycle, the pass goes first.

WPP ring
~~~~~~~~

The WPP hand-off is a ring from lane k to lane (k+1) mod ``LANES``. Each lane has one snapshot slot, held in its 256x64 snapshot SRAM. SAVE makes the lane read its two banks (the lane stalls) and send the set, after a head word with the tag in bits 7:0, to the next lane's slot. A slot-full flag at the receiver holds the sender's next SAVE until the slot has been taken. A START from the snapshot waits for a full slot, compares the tags, and copies the set into its banks in 256 cycles. A set whose tag differs from the one that START expects is discarded with the tag-mismatch flag, and the START goes on waiting. A head word that arrives during a restore is ignored. A new head word restarts the fill of the slot.

The slot rules keep the ring in order:

- SAVE is sent when, and only when, the next row will start from the snapshot.
- A START from the table leaves the slot as it is.
- Sets are therefore taken in the order in which they were sent.

Every lane port of the ring is registered, and ``cabac_ring_wrap`` adds two register stages on the wrap from the last lane to lane 0. The ``ring_out_busy`` port register resets to 1, so a lane sends nothing before it has sampled its neighbour's busy flag. A save and a restore cost a lane about 520 cycles a row (257 words sent and 256 copied), and the workload states its row length so that this stall is inside the measured rate.

Bitstream arbiter and stream input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cabac_stream_out`` is round-robin over the encoding lanes. Its grants are issued one cycle ahead from a flop. It takes one 64-bit word at a time from a lane whose ``out_valid`` is set, and sends it on ``m_axis`` with ``m_axis_tid`` set to the lane and ``m_axis_tlast`` on the last word. The output register and a gated two-entry queue hold up to three words. ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tid`` and ``m_axis_tlast`` have no reset, and ``m_axis_tvalid`` has.

``cabac_stream_in`` takes ``s_axis`` words into a two-entry skid and routes each to the lane ``s_axis_tdest``. A word with ``s_axis_tdest`` of ``LANES`` or more is dropped and sets ``ERROR`` bit 31. The lanes' ``stream_room`` bits are registered once more to drive ``s_axis_room``. A lane's ``stream_room`` falls only at the edge after the lane takes the word with ``in_last``, and a read of its buffer can raise it while that word still waits in the skid, so the input stage holds the lane's ``s_axis_room`` bit low from the transfer of a word with ``s_axis_tlast`` for it through the edge after the lane takes that word. The stream DMA begins an 8-word burst to a lane only while its bit is set, and a burst begun on a bit one cycle old still fits in the 24 free words that the lane requires. After the word with ``s_axis_tlast`` the DMA waits for the bit to fall and rise again before it sends the next substream to that lane, so END can discard the words through ``s_axis_tlast`` and nothing of the next substream.

Each lane's ``sbuf_level`` and ``stall_full`` reach the arbiter and the status logic. ``cabac_stall_counter`` counts the cycles with ``stall_full`` set, one 32-bit saturating counter for each lane.

AHB-Lite slave and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cabac_ahb_regs`` and the register file run on ``clk_fabric``. The registers hold the lane enables, the table window, the stall counters, the error flags and the status. The register map and the wait states are given in the Interface chapter.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Three channels cross between the domains. Requests and acknowledges cross through ``sync_2ff``. Hold registers have no reset, and only the request, acknowledge and state flops are reset, so a reset on one side in mid-transfer cannot pass a half-written value.

The command channel carries table accesses and control commands from the fabric to the core. Once the clear has completed and the channel is idle, the fabric side loads its command hold register and raises ``cmd_req``. Two synchronizer stages later the core side copies the command into its own register and raises ``cmd_ack`` at the same edge. A control command takes one cycle, and a table command waits for the initialization engine. The fabric side drops ``cmd_req`` when it sees the acknowledge. The core side drops ``cmd_ack`` once its work is done and the request has fallen. The fabric side then ends the AHB transfer with OKAY, with the read data from the engine's held read word, if it still sees the core side ready, and with ERROR otherwise. ``CTRL``, the ``ERROR`` clears and the counter clear are posted and merged on the fabric side into one control command, and ``CTRL`` is sent again after every clearing handshake.

The snapshot channel carries the core registers to the fabric. The core side loads its hold registers and raises ``snap_req``, the fabric side copies them and raises ``snap_ack``, and the exchange repeats without pause. An age of at most 19 fabric cycles was measured in simulation of the RTL, against the bound of 32 in the Interface chapter. No testbench run asserts the age.

The clearing handshake runs after a reset of either side, before any hold register may change. ``clear_req`` is a fabric flop that resets to 1, and ``clear_ack`` and ``core_ready`` are core flops that reset to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 62

   * - side
     - state
     - outputs
     - leaves when
   * - fabric
     - CLEAR
     - ``clear_req`` 1
     - ``clear_ack`` is seen and both channels are idle, to DROP
   * - fabric
     - DROP
     - ``clear_req`` 0
     - ``clear_ack`` falls, to UP if the core side is seen ready, else to CLEAR
   * - fabric
     - UP
     - ``clear_req`` 0
     - ``core_ready`` is seen low, to CLEAR
   * - core
     - DOWN
     - both 0
     - the clear request is seen and no command is pending, to ACK
   * - core
     - ACK
     - ``clear_ack`` 1, ``core_ready`` 1
     - the request falls, to UP
   * - core
     - UP
     - ``core_ready`` 1
     - reset

The core side sets every lane enable to 0 at the first sight of a clear request. ``STATUS`` bit 0 is the fabric side in UP with the core side seen ready. In run reset_time_1, a simulation of the RTL with the block idle, it returned 9.9 to 22.4 ns after the later release of the two resets, or after the release of either reset alone when a core reset was held for at least 10 ns.

The paths from a hold register to the flops that capture it are bounded by a maximum delay of one period of the capturing clock. The data is sampled at least two capturing edges after it was last changed, because the request crosses two synchronizer stages after the data is stable.

Clocks, resets and modes
------------------------

The two clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk_core``
     - 1.111 ns
     - 10 ns
     - lanes, initialization, ring, arbiter, AXI4-Stream ports
   * - ``clk_fabric``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave, register file

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 100 MHz

The core reset ``rst_core_n`` is asserted asynchronously at the reset synchronizer (``reset_sync``) and released through its two flops. The logic behind it uses synchronous resets, because no ASAP7 scan flop has an asynchronous reset. In ``test_mode`` the synchronizer is bypassed and ``rst_core_n`` drives the reset directly. The fabric reset is the AHB bus reset ``ahb_hresetn``, which AHB-Lite releases in step with its clock. The fabric logic uses it as a synchronous reset with no extra stages, and the first transfer after the release is accepted.

A fabric reset alone leaves the hold registers and running substreams as they are. A command that the core side had already seen is finished with its own data. The lane enables drop, and after the clear the first command sent is ``CTRL`` with its new value of 0. An access that is pending waits for the clear.

A core reset alone ends every substream and leaves the fabric registers and the table as written. A ``TABLE_DATA`` access that was waiting ends with ERROR, and so does any new one while the fabric side sees the core side in reset. The core registers read 0 until the first snapshot after the clear. ``CTRL`` writes complete with OKAY and are kept, and ``ERROR`` and counter-clear writes complete with OKAY and are dropped. After the release, words that arrive for a lane without an open decoding substream are taken and discarded. The effect of each reset on the ports is given in the Interface chapter.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Scan is full, with separate chains for each clock domain and one ``scan_en`` for both. Each lane has four chains on its ``scan_in[3:0]`` and ``scan_out[3:0]`` ports, and the top adds one chain for each domain, which gives 4 x ``LANES`` + 2 = 18 chains at four lanes. The RTL declares the scan ports and ties the chain outputs low. The flow swaps the flops for scan flops and stitches the chains. Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their test enable on ``test_mode``, which holds them open in ``shift``. Each SRAM port has a gate of its own inside its wrapper, enabled by the port's own enable, so a memory is clocked only in a cycle that uses it. The flow places each memory's gate at the memory's clock pin, in place of the leaf buffer that the memory had until release 1.2, and sizes it to ``ICGx5`` LVT. The reset synchronizer flops have an asynchronous reset and are not scanned. The lane's chains follow the flops' places. The top's two chains run through the flops of one clock gate after another, since its gated branches arrive up to 70 ps apart and a chain stitched by place alone needed about a thousand hold buffers on its shift paths (runs/top_r13.rst).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 14 10 12

   * - use
     - macro
     - wrapper
     - size (um)
     - count
     - area (um2)
   * - context banks A and B
     - ``fakeregfile_128x64``
     - ``regfile_128x64``
     - 8.36 x 33.6
     - 2 per lane
     - 280.9 each
   * - snapshot slot
     - ``fakeram_256x64``
     - ``sram_256x64``
     - 16.72 x 42.0
     - 1 per lane
     - 702.2 each
   * - substream buffer
     - ``fakeram_256x64``
     - ``sram_256x64``
     - 16.72 x 42.0
     - 1 per lane
     - 702.2 each
   * - initialization table
     - ``fakeram7_256x32``
     - ``sram_256x32``
     - 8.36 x 42.0
     - 2 in the top
     - 351.1 each

A lane holds 2 x 280.9 + 2 x 702.2 = 1,966 um2 of SRAM. At four lanes there are 4 x 4 + 2 = 18 macros and 4 x 1,966 + 2 x 351.1 = 8,567 um2. All macros have their pins on M4 at the left edge and are placed R0 or MY with the pins toward their logic. The SRAM views are typical only. Their timing carries a 10% derate, and any figure that rests on them is an estimate. The platform ships no usable model for ``fakeregfile_128x64``, and the project's model is written from its LEF pins.

Floorplan and clocking
----------------------

The block is a 2:1 rectangle with its long side west. The lanes are bands stacked in ring order with lane 0 at the south, and each ring hop crosses one channel. A strip of top rows at the west edge holds the port buffers of the bin and return pins, which face their own lane's band. The east column holds the arbiter in the middle, opposite the AXI4-Stream pins, and the initialization engine with its two SRAMs at its north end. The ring's wrap registers stand in the south channel below lane 0, x = 16 to 64 um, next to the ring input pins on lane 0's south edge that they drive; no constraint places them, and the placer puts them there. Their clock branch therefore reaches them over a long wire from the register tree, which the flow's clock step buffers at the far end (section Lane clock insertion). A north band holds the AHB-Lite slave, the register file and the crossings, below the AHB pins. The 25 x 25 um keep-out for the codec's thermal and process monitor is the south-east corner. It has a hard placement blockage and routing blockages on M1 to M5, and the AXI4-Stream pins stay north of it. Clock, core reset and scan pins are on the south edge, with ``scan_en``, ``clk_core``, ``rst_core_n``, ``clk_fabric`` and ``test_mode`` at its east end next to the east column.

Inside a lane the context banks face an arithmetic column between them, and the snapshot SRAM and the substream buffer face a packer column toward the east edge. Bin and return pins are on the lane's west edge, the ring pins on its north and south edges, and the stream, initialization, status, clock and scan pins on its east edge. Macros are flush with a band edge, and a row beside a macro is at least 14 um long after the halo. The placement of every macro and pin, and the grids, are derived in the run record Floorplan (runs/floorplan.rst).

The top routes signals on M2 to M7. The lane routes signals on M2 to M6 and has its supply pins on M6, which leaves M7 and M8 for the top's straps across it. The lane grid has M1 and M2 rails, M5 and M6 straps, and M5 over the SRAMs' M4 supply stripes. The top grid adds M7 and M8 and has its supply pins on M8.

``clk_core`` enters at the south edge. The top's tree drives the top's registers and the ``clk_core`` pin on each lane's east edge. It is to be balanced so that the insertion to the registers of each lane is within 15 ps of the top's mean arrival. ``clk_fabric`` has its own tree in the north band and the crossings. The balance that the built trees reach is given in section Lane clock insertion.

Sizes and margins
-----------------

Area and core
~~~~~~~~~~~~~

The plan counted 48,000 cells (10,500 per lane and 6,000 in the top) at about 0.15 um2 each, which is 7,200 um2, and 8,300 um2 with 15% growth for the clock tree, repair and spares. With 8,570 um2 of SRAM that is 16,850 um2 placed. Utilization counts every placed cell of both levels (spares and taps included, fill and decap excluded) and the macros, over the top's core area. At 54% the core is 16,850 / 0.54 = 31,200 um2, about 125 x 250 um.

As built, the band is 97.2 x 58.32 um, the west strip, the channels and the south channel 3.24 um, the north band 6.48 um and the east column 24.84 um, all on the site and row grid. The plan's two rules on short rows conflict at the top level: a 3.24 um west strip beside the lane bands leaves rows of about 2.7 um after the halo, where the rule asks for at least 14 um or none. The strip is kept, because it holds the port buffers of the west pins, and the 14 um rule is applied beside memories only. Each of its rows holds a tap cell at both ends, so every cell there is within the tap distance (runs/floorplan.rst). The die is 127.44 x 254.88 um and its core 125.28 x 252.72 um (31,661 um2). The cells are more and smaller than the plan assumed.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - figure
     - plan
     - measured
     - run
   * - lane cells, synthesis
     - 10,500
     - 13,322
     - lane r1, runs/first_synthesis.rst
   * - four lanes and top, synthesis
     - 48,000
     - 59,875
     - lane r1 and top, runs/first_synthesis.rst
   * - lane cells, placed
     - 10,500
     - 13,759 (1,761.0 um2)
     - lane_r2, runs/lane_r2.rst
   * - top cells, placed
     - 6,000
     - 7,380 (1,073.3 um2)
     - top_r3, runs/top_r3.rst
   * - cells of both levels, placed
     - 48,000
     - 62,566
     - top_r3, runs/top_r3.rst
   * - lane band utilization
     - 67%
     - 67.6%
     - lane_r2, runs/lane_r2.rst
   * - utilization over both levels
     - 54%
     - 53.4%
     - top_r3, runs/top_r3.rst
   * - lane band utilization, routed
     - 67%
     - 72.2%
     - clean sign-off run 4
   * - utilization over both levels, routed
     - 54%
     - 57.2%
     - clean sign-off run 4 (release 1.0)
   * - lane band utilization, routed
     - 67%
     - 69.7%
     - clean sign-off run 11, runs/signoff_r11.rst
   * - utilization over both levels, routed
     - 54%
     - 55.6%
     - clean sign-off run 11, runs/signoff_r11.rst
   * - lane band utilization, routed
     - 67%
     - 69.7%
     - clean sign-off run 15 (release 1.1), runs/signoff_r15.rst
   * - utilization over both levels, routed
     - 54%
     - 55.6%
     - clean sign-off run 15 (release 1.1), runs/signoff_r15.rst
   * - lane band utilization, routed
     - 67%
     - 68.2%
     - clean sign-off run 16 (candidate for release 1.2), runs/signoff_r16.rst
   * - utilization over both levels, routed
     - 54%
     - 54.5%
     - clean sign-off run 16 (candidate for release 1.2), runs/signoff_r16.rst
   * - lane band utilization, routed
     - 67%
     - 68.2%
     - clean sign-off run 17 (release 1.2), runs/signoff_r17.rst
   * - utilization over both levels, routed
     - 54%
     - 54.5%
     - clean sign-off run 17 (release 1.2), runs/signoff_r17.rst
   * - lane band utilization, routed
     - 67%
     - 68.4%
     - clean sign-off run 18 (candidate for release 1.3), runs/signoff_r18.rst
   * - utilization over both levels, routed
     - 54%
     - 54.6%
     - clean sign-off run 18 (candidate for release 1.3), runs/signoff_r18.rst
   * - lane band utilization, routed
     - 67%
     - 68.4%
     - clean sign-off run 19 (release 1.3), runs/signoff_r19.rst
   * - utilization over both levels, routed
     - 54%
     - 54.6%
     - clean sign-off run 19 (release 1.3), runs/signoff_r19.rst
   * - lane band utilization, routed
     - 67%
     - 68.4%
     - clean sign-off run 21 (release 1.4), runs/signoff_r21.rst
   * - utilization over both levels, routed
     - 54%
     - 54.7%
     - clean sign-off run 21 (release 1.4), runs/signoff_r21.rst

The placed cell count is 30% over the plan's 48,000, but the mean cell is about 0.13 um2, so the area fits the core at 53.4% before the clock tree and repair. In release 1.0 the clock tree and timing repair raised it to 57.2%, past the 3 points that the target check allows, and hold buffers were 11% of each lane's cells. The flow of clean run 11 stitches the lanes' scan chains by clock leaf, repairs hold inside the lane with delay cells and to a measured margin (section Hold margins), and reaches 55.6%, as does release 1.1 (clean run 15). The candidate for release 1.2 (clean run 16) gives the lanes' inputs hold budgets (section Lane hold budgets) and takes logic with more than 200 ps of setup slack to its smallest size (section Cell mix and spares), which reaches 54.5%. What is left over 54% is mostly hold repair that no budget reaches: the lanes' SRAM write ports, the west channels, and the top's repair at global routing, whose parasitics read its register trunk 29 to 42 ps later than extraction (runs/area_r2.rst). Release 1.3 (clean run 19, whose lane and top are those of its candidate's clean run 18) stands at 54.6% (54.59%): its lane's cells are 10.4 um2 larger than in the rebuild of release 1.2, because the swap of logic with more than 200 ps of setup slack to its smallest size found 1,911 cells where release 1.2 found 2,271 (73.1 against 88.0 um2), spread over the lane's units, while routing repair fell by 6.1 um2 and hold buffers by 2.1 um2 (runs/signoff_r18.rst, section Utilization).

A 256x64 SRAM is 42 um tall. Flush with one edge of the band it leaves 57.78 - 42 - 1.08 = 14.7 um of rows after the halo. The four macros of a lane take 50.16 um of the core's 96.12 um width, which leaves room for two columns of rows, as the Floorplan record derives.

Setup
~~~~~

At SS (0.63 V, 100 C) a core path has 1,111 - 30 = 1,081 ps after the clock uncertainty. With the 5% late derate on cells and nets, a flop-to-flop path may take 1,081 / 1.05 = 1,029 ps of underated delay, including clock-to-output and setup. This is the budget of the A1 to A1 recurrence. The context loop starts either at the C2 register, with the same budget, or at the bank. The SRAM clock-to-output is 218 ps typical and 218 x 1.10 = 240 ps with the typical-view derate, which leaves (1,081 - 240) / 1.05 = 801 ps for the forwarding mux, the update and the candidates, less the setup of the capturing flop. A ``clk_fabric`` path has 2,500 - 70 = 2,430 ps, or 2,314 ps underated.

The C2 update path needs LVT or SLVT cells. An unplaced timing of the lane at commit f0d0aa3, without wires, gave -181 ps on the path bank, forwarding, update, C2 with RVT cells only and +77 ps with LVT cells only. This is an estimate, and it is not a recorded run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 18 32

   * - level
     - setup WNS
     - hold WNS
     - RTL
     - run
   * - ``cabac_lane``
     - +16.5 ps
     - -14.9 ps
     - 345568f
     - lane_r2, runs/lane_r2.rst
   * - ``livenza_cabac``
     - +21.1 ps
     - -8.5 ps
     - 9e8195b
     - top_r3, runs/top_r3.rst
   * - ``cabac_lane``
     - +15.2 ps
     - +15.0 ps
     - 3d58d87
     - clean sign-off run 4
   * - ``livenza_cabac``
     - +37.6 ps
     - +3.2 ps
     - 3d58d87
     - clean sign-off run 4
   * - ``cabac_lane``
     - +19.9 ps
     - +9.6 ps
     - 3d58d87
     - clean sign-off run 15 (release 1.1)
   * - ``livenza_cabac``
     - +20.4 ps
     - +9.0 ps
     - 3d58d87
     - clean sign-off run 15 (release 1.1)
   * - ``cabac_lane``
     - +23.7 ps
     - +8.8 ps
     - 3d58d87
     - clean sign-off run 16 (candidate for release 1.2)
   * - ``livenza_cabac``
     - +57.2 ps
     - +2.2 ps
     - 3d58d87
     - clean sign-off run 16 (candidate for release 1.2)
   * - ``cabac_lane``
     - +23.7 ps
     - +8.8 ps
     - 3d58d87
     - clean sign-off run 17 (release 1.2)
   * - ``livenza_cabac``
     - +57.2 ps
     - +2.2 ps
     - 3d58d87
     - clean sign-off run 17 (release 1.2)
   * - ``livenza_cabac``, revision A1
     - +57.2 ps
     - +2.0 ps
     - 3d58d87 with the A1 patch
     - clean sign-off run 17 (release 1.2)
   * - ``cabac_lane``
     - +18.5 ps
     - +7.9 ps
     - a07a6b3
     - clean sign-off run 18 (candidate for release 1.3)
   * - ``livenza_cabac``
     - +58.6 ps
     - +7.0 ps
     - a07a6b3
     - clean sign-off run 18 (candidate for release 1.3)
   * - ``livenza_cabac``, revision A1
     - +23.0 ps
     - +7.0 ps
     - a07a6b3 with the A1 patch
     - clean sign-off run 18 (candidate for release 1.3)
   * - ``cabac_lane``
     - +18.5 ps
     - +7.9 ps
     - a07a6b3
     - clean sign-off run 19 (release 1.3)
   * - ``livenza_cabac``
     - +58.6 ps
     - +7.0 ps
     - a07a6b3
     - clean sign-off run 19 (release 1.3)
   * - ``livenza_cabac``, revision A1
     - +23.0 ps
     - +7.1 ps
     - a07a6b3 with the A1 patch
     - clean sign-off run 19 (release 1.3)
   * - ``cabac_lane``
     - +18.5 ps
     - +7.9 ps
     - a07a6b3
     - clean sign-off run 21 (release 1.4)
   * - ``livenza_cabac``
     - +54.1 ps
     - +7.1 ps
     - 7bdfaf9
     - clean sign-off run 21 (release 1.4)
   * - ``livenza_cabac``, revision A1
     - +53.2 ps
     - +8.0 ps
     - 7bdfaf9 with the A1 patch
     - clean sign-off run 21 (release 1.4)

The first two rows are estimates after detailed placement, with ideal clocks, placement parasitics and the typical-only SRAM views, before hold repair. The lane figure there predates the C2 stage of commit f0d0aa3. The last twenty rows are sign-off's, with the clock trees, hold repair and extracted parasitics, setup at SS and hold at FF: release 1.0 (clean run 4), release 1.1 (clean run 15, runs/signoff_r15.rst), the candidate for release 1.2 (clean run 16, runs/signoff_r16.rst), whose A1 missed hold at FF by 0.3 ps, release 1.2 (clean run 17, runs/signoff_r17.rst), the candidate for release 1.3 (clean run 18, runs/signoff_r18.rst), whose RTL adds the memory clock gates and whose A1 failed sign-off on one routing fault left by the ECO, release 1.3 (clean run 19, runs/signoff_r19.rst), whose lane and A0 are run 18's and whose A1 comes from the ECO's new repair passes, and release 1.4 (clean run 21, runs/signoff_r21.rst), whose lane is release 1.3's and whose top has the stream input stage of commit 7bdfaf9.

Hold
~~~~

Hold is checked at SS and FF with 8 ps of uncertainty. An SRAM input needs 50 ps of hold from the typical view. A path into an SRAM must therefore be at least (50 + 8) / 0.95 = 61 ps under the 5% early derate, plus any clock lead of the launching flop over the macro's clock pin. This figure is an estimate. The hold misses of lane_r2 at the SRAM data inputs and of top_r3 at the AHB inputs are repaired in the flow. In clean run 4 the lane's worst hold path still ends at a snapshot SRAM data input, so the lane's hold figure in the table above rests on the typical-only view and is an estimate.

Hold margins
~~~~~~~~~~~~

The flow repairs hold after the clock tree and again after global routing, each time to a margin above zero. The margin must cover two losses: the hold lost between the flow's last repair and sign-off's extraction, and the hold that a path inside a lane loses in flat timing of the top. Both were measured on the databases of release 1.0 (commit d9bbd6c, rebuilt from a clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - loss
     - ps
     - measured
   * - lane, last repair to sign-off at FF
     - 5.0
     - repaired to 20 ps, signed off at +15.0 ps
   * - lane, flat timing against the lane alone, paths inside the lane
     - 0.0
     - ``make hold-gap``, FF, every lane (register to D, scan, SRAM pins)
   * - lane, flat timing against the lane alone, west inputs
     - 4.8
     - ``make hold-gap``, FF, lane 2
   * - top, last repair to sign-off at FF
     - 6.8
     - repaired to 10 ps, signed off at +3.2 ps

Inside a lane the flat gap is removed by clock reconvergence pessimism removal, because launch and capture share the lane's clock port. Only the west inputs read worse flat, by the lane's clock offset plus about 4 ps, so at most 4.8 ps in lane 2 at FF. Paths from the ring, the east inputs and the scan inputs read at least 25.9, 36.0 and 15.9 ps better flat in release 1.0, because the lane's constraints then bounded those inputs by a minimum delay of 0 at the mean clock arrival, while the real launch adds clock-to-output and the wires of the top. Section Lane hold budgets turns that difference into budgets. The lane's margin is therefore 5.0 + 4.8 = 9.8 ps, rounded up to 10 ps (it was 20 ps). Paths inside the lane would need only the 5.0 ps, but the flow repairs a level to one margin after global routing. The top keeps 10 ps, because its loss alone is 6.8 ps.

The top's port budgets count from the register nearest the top's mean clock arrival, and which register that is depends on the parasitics. In trial top_rc1 the flow counted the stream inputs from ``g_stall[3].u_counter/count[0]`` and sign-off from ``u_stream_in/skid_data[31]``, 25 ps earlier at FF, so 83 input paths that the flow had repaired to 10 ps signed off at down to -14.0 ps (runs/area_r2.rst). The top's flow therefore repairs the hold of its inputs as if they arrived 25 ps earlier than their budgets. Sign-off and the hand-off keep the budgets of the constraints.

Lane hold budgets
~~~~~~~~~~~~~~~~~

The lane is repaired for hold against the least arrival that the top delivers at each of its inputs, and the top against the hold checks that the lane's views then carry. Each hold path across the boundary is so repaired once. A lane input's hold budget is its least input delay, counted from the lane's mean register arrival like the port budgets below. It comes from flat timing of both levels on the databases of release 1.1 (trial top_e4, equal to clean run 15), at FF and SS in the functional mode, and at FF in shift mode, which gave the same arrivals: the earliest arrival at the first cell that each lane input drives inside the lane, counted from that lane's own mean register arrival at the same corner, over the four lanes. The budget is that arrival less 10 ps, rounded down to 5 ps. The 10 ps covers a move of the lanes' clocks against the top between builds and the delay of the port driver (``BUFx4_ASAP7_75t_R``) that the lane's own timing adds to the budget.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 14 30

   * - lane inputs
     - earliest at FF
     - earliest at SS
     - budget
     - note
   * - ring
     - 30.5 ps (lane 2)
     - 47.0 ps (lane 0)
     - 20 ps
     - the hop from the lane below, or lane 3's wrap into lane 0
   * - stream (``in_valid``, ``in_data``, ``in_last``)
     - 21.3 ps (lane 0)
     - 34.2 ps (lane 0)
     - 10 ps
     - the stream input, from the east column
   * - initialization (``init_valid``, ``init_addr``, ``init_data``)
     - 32.1 ps (lane 2)
     - 68.7 ps (lane 3)
     - 20 ps
     - from the initialization engine
   * - control (``rst_n``, ``lane_enable``, ``error_clear``, ``out_ready``)
     - 37.7 ps (lane 2)
     - 63.5 ps (lane 2)
     - 25 ps
     - ``lane_id`` is tied in the top
   * - scan
     - 21.4 ps (lane 0)
     - 23.1 ps (lane 0)
     - 10 ps
     - ``scan_in``, in both modes
   * - west
     - 2.0 ps (lane 0)
     - -15.3 ps (lane 3)
     - 0
     - arrives before the mean at SS

``scan_en`` and ``test_mode`` keep 0, because the top holds them constant in both modes, so flat timing gives them no arrival. The west channels keep 0 as well. Their port buffers stand in the west strip right beside the lane's pins, and at SS the lane's clock reaches its registers later than the top's reaches the channel registers, so those inputs arrive 12.7 to 15.3 ps before the lane's mean. A budget cannot be below what every corner delivers, and a negative one would add hold buffers at FF, where the west inputs arrive 2.0 to 4.3 ps after the mean. Hold at SS is not at risk there, with 88 ps of slack in the lane alone and 72 ps in flat timing.

The outputs keep a least output delay of 0, so each lane output may change from 8 ps after the lane's mean register arrival. The top's capture asks more than that only at the lane's initialization requests and status outputs, by up to 42.4 ps (``init_qp``, lane 1, FF), where the requests of the four lanes meet in the initialization engine. The top repairs that once, behind the merge, where a budget in the lane would cost four copies. Every other output leaves the top's capture at least 16.6 ps of hold slack at FF.

The same budgets stand in both modes, because the shift paths take their hold repair with the functional constraints. The lane's views carry the budgets to the top. Where the lane's own paths would let a budgeted input arrive earlier than its budget, the view's hold check at that input is raised to the lane's mean register arrival (read from the view's insertion table at the clock slew that the top delivers to the latest lane at that corner, 51 ps at SS, 34 ps at TT and 25 ps at FF, from commit a07a6b3, the candidate for release 1.3, on; at 60 ps at every corner before) plus the budget, less the 8 ps of hold uncertainty that the top's timing adds to the check. The top's flow then repairs those inputs against the budget, and the top's sign-off, which times the lanes by their views, shows every budgeted input arriving at least that late. Flat timing checks the contract on every build, for A0 and A1: each lane input's earliest arrival at its first load must reach its budget, and each lane output must meet the top's capture (``make flat-timing``, its report ``budgets.rpt``). The check fails on lane constraints that ask a ring budget of 200 ps. In clean run 16 every lane input reaches its budget in flat timing of A0 and A1, the ring inputs with the least room, 9.0 ps at FF in lane 3. The lane's port hold repair after the tree fell from 694 to 519 buffers. The view's margin is on the safe side: the top delivers about 25 ps of clock slew at the lanes' pins at FF, where the lane's mean is about 5 ps below the figure at 60 ps, and in revision A1 of that run one initialization input missed the raised check by 0.3 ps while flat timing passed (runs/signoff_r16.rst). That miss came from the A1 ECO's wires beside the clock branch to lane 3, not from the budget, and release 1.2 (clean run 17, runs/signoff_r17.rst) routes A1 with the lanes' clock nets guarded: the same input signs off at +4.5 ps in A1 and +4.6 ps in A0, and in flat timing every lane input of A0 and A1 reaches its budget, the ring inputs of lane 3 with the least room, 9.0 ps in A0 and 8.9 ps in A1 at FF. The candidate for release 1.3 (commit a07a6b3, clean run 18, runs/signoff_r18.rst) reads the mean at each corner's slew, which takes about 4.7 ps off the raised checks at FF, and the top repairs that much less: in flat timing every lane input of A0 and A1 still reaches its budget, the ring inputs of lane 3 with the least room, 5.0 ps in A0 and 4.9 ps in A1 at FF.

Lane port budgets
~~~~~~~~~~~~~~~~~

A lane port budget is the external delay that the lane's sign-off assumes. The path inside the lane then has the period less that delay and the 30 ps uncertainty. The top keeps the period less the uncertainty, the top's port budget and the path inside the lane. Budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 44

   * - lane ports
     - budget
     - path in the lane
     - left for the top
   * - west in
     - 460 ps
     - 1,111 - 30 - 460 = 621 ps
     - 1,111 - 30 - 400 - 621 = 60 ps for the port buffer and wire
   * - west out
     - 510 ps
     - 1,111 - 30 - 510 = 571 ps
     - 1,111 - 30 - 450 - 571 = 60 ps
   * - ring, both ends
     - 70%, 778 ps
     - 1,111 - 30 - 778 = 303 ps
     - 1,111 - 30 - 2 x 303 = 475 ps for the hop between bands
   * - east, ``scan_en``, ``test_mode``
     - 50%, 556 ps
     - 1,111 - 30 - 556 = 525 ps
     - 1,111 - 30 - 525 = 556 ps for the path in the top

The 60 ps at the west edge holds the port buffer and its wire in the west strip, estimated at 25 to 38 ps, with the 15 ps of lane insertion below. The ring hop is registered at both ends, and its 475 ps holds the wire across a channel and the clock difference of two neighbouring lanes (up to 30 ps). ``scan_en`` and ``test_mode`` have the east budget, because their fanout tree inside the lane took 362 ps (lane_r0, runs/lane_r0.rst). The scan chain ports keep 70%.

Lane clock insertion
~~~~~~~~~~~~~~~~~~~~

The port budgets of each level count from its mean clock arrival. A lane whose registers are clocked later or earlier than the top's moves all its port paths by the difference. The insertion to a lane's registers is therefore kept within 15 ps of the top's mean arrival, at SS and at FF. This leaves 60 - 15 = 45 ps at the west edge against the 25 to 38 ps needed. Flat timing of both levels with the extracted parasitics checks the rule at both corners.

The flow reaches it in two steps, each against the lane's own mean register arrival from its views. The views give that arrival as a table over the slew at the lane's clock pin, from 0 to 120 ps, and each step reads it at the slew that the top's tree delivers there, 48 to 59 ps at SS. After the tree, buffers go in front of each lane's clock pin, and the last two take the sizes that bring the lane nearest an aim of 5 ps after the top's mean at SS (placement parasitics). The aim lies midway between the corners, because with LVT buffers the lanes stand 9 to 11 ps earlier against the top's mean at FF than at SS. After detailed routing, with extracted parasitics at each corner, each lane's buffers (and the tree buffer above them where it drives them alone) take the threshold flavor, LVT, RVT or SLVT, whose worse corner lies nearest the mean. The flavors share one footprint, so no wire moves. This last estimate reads the lanes within 3 ps of flat timing at SS and 1.1 ps at FF (trials top_e2 and top_e4, runs/lane_clock_r1.rst); it counts late arrivals, where flat timing takes the midpoint of early and late. Until commit 537ecbe the views gave one figure, taken with an ideal edge at the pin, and the estimate read the lanes 10.4 to 12.8 ps early at SS and about 4 ps early at FF (clean sign-off run 2, trial top_e1). A third step, after global routing, was dropped, because global routing's parasitics read every lane 21 to 25 ps earlier than the extracted ones. In release 1.4 (clean run 21) flat timing finds the lanes at -3.8, +2.7, +3.4 and -2.8 ps at SS and -3.1, -8.0, -7.9 and -4.7 ps at FF, and in revision A1 at -4.6, +1.9, +2.7 and -3.6 ps at SS and -3.6, -8.5, -8.4 and -5.2 ps at FF.

The ring's wrap registers (``LATE_SINKS``, ``u_ring_wrap/*``) take a step of their own after the tree. They stand in the south channel (section Floorplan and clocking), and the tree builder places their branch buffers in the channel above lane 0, so each branch reaches its leaves over a wire of about 170 um that extraction reads about twice as resistive as placement parasitics do. Each branch buffer therefore drives its leaves through a buffer at the leaves' centroid (``LATE_BRANCH_CELL``), and the branch buffers take their input from the level of the register tree whose estimate at placement puts the registers' mean nearest ``LATE_SINKS_AIM_PS`` = -20 ps from the mean of all registers, since the routed wires reach them later than placement parasitics say. In release 1.4 the step takes the root of the register tree, and sign-off reads the registers up to 46.2 ps (``u_ring_wrap/first_data[57]``) after the mean at FF, against the port skew limit of 55.6 ps (runs/signoff_r21.rst).

Static IR drop
~~~~~~~~~~~~~~

The limit is 2.5% per rail. Drops of the two levels add, and the limit is split into 1.0% in the lane and 1.5% in the top. A lane's SRAMs draw 2 x 2.4 + 2 x 1.8 = 8.4 mW inside its band on its M5 and M6 straps. The top's M7 and M8 straps carry the current of all lanes from the supply pins, 4 x 8.4 = 33.6 mW of SRAM alone, and the 2 x 1.0 = 2.0 mW of the table SRAMs. The top therefore gets the larger share.

With the workload's activity a lane draws 26.7 mW at TT, 38 mA at 0.7 V (top run r10). The drop analysis takes a lane's current where each of its eleven M6 supply pins crosses the lane's centre line, about 3.4 mA a pin, and the current then runs along the 0.288 um pin to the nearest V6 array under a top M7 strap. At 0.38 ohm a square that is 1.3 ohm, or 4.5 mV, for each micron. With M7 pairs every 10.8 um the nearest VDD strap stood 3.4 um from the centre line, and the top dropped 2.52% on VDD and 2.33% on VSS, most of it in those stretches of M6 (run r10).

A pair of straps therefore straddles the lanes' centre line, each strap 0.43 um from it. The first pair must stay at the west end of the west strip (the Floorplan record), 51.0 um west of the centre pair, and nine pitches of 5.668 um join the two, the pitch nearest the lanes' own 5.4 um. Over the lanes the pairs stand at that pitch, from a macro grid of the lane. Over the top's own rows every third pair is kept (17.0 um), because each pair drops a via stack to every rail, and at 5.668 um the stacks took so many vertical tracks in the east column that global routing overflowed (run r11). The M8 straps stand every 10.8 um, so that no point of an M7 strap is more than 5.4 um from a V7 array. A pair and its spacing take 1.47 um of every 5.668 um of M7, which leaves 65 of every 88 M7 tracks over the lanes to the top's signals.

With this grid, clean run 4 drops 0.74% in the lane and 1.14% in the top, 1.87% over both levels, on VSS in both, which is the worse rail. Sign-off counts these drops as estimates, because the SRAMs' power is taken only from their Liberty views and the figures above.

Cell mix and spares
~~~~~~~~~~~~~~~~~~~

SLVT cells are at most 32% of the cells, counted over both levels. The placed levels have 25.1% of 62,566 cells (top_r3, runs/top_r3.rst), and the routed levels 19.9% of 76,763 cells (clean sign-off run 4). The lane alone had 34.5% after synthesis and 26.0% after placement (lane_r2, runs/lane_r2.rst).

The platform bars the smallest sizes of each function (``*xp*`` and ``*x1p*``) from synthesis and repair. Since release 1.2, every synthesized logic cell of either level with more than 200 ps of setup slack at the slow corner takes the smallest size of its function and threshold voltage before global routing, those sizes included, and the stock repair that follows mends the slews and paths that this costs with the bar in force. In the lane that is 2,271 cells and 88.0 um2, in the top 965 cells and 33.5 um2 (trials lane_rc1 and top_rc2, runs/area_r2.rst). DRC and LVS sign-off pass with them, and the threshold voltages do not change.

Spares are 2 to 3% of the cell area, with spare flops on existing clock leaves and scan chains. Each cell is within 25 um (Euclidean, centre to group centre) of a group in its level. In a 97 x 58 um band, a 3 x 2 grid of groups leaves no point further than the half diagonal of a 32.3 x 29 um cell, 21.7 um, while a 2 x 2 grid leaves 28.3 um. A lane therefore has at least six groups. Groups are chosen greedily over the rows, each with its share of 2.7% of the cell area. A spare flop is held off the tree builder and then joins the leaf whose buffer is nearest. A working register that the builder left far from its leaf buffer (more than 25 um at the top) moves to a nearer leaf of the same branch, or gets a leaf buffer beside it, which the spare flops near it then share.

.. list-table::
   :header-rows: 1
   :widths: 20 22 16 18 24

   * - level
     - spare area
     - groups
     - farthest cell
     - run
   * - ``cabac_lane``
     - 2.63%
     - 7
     - 22.9 um
     - lane_r2, runs/lane_r2.rst
   * - ``livenza_cabac``
     - 2.90%
     - 30
     - 22.9 um
     - top_r3, runs/top_r3.rst
   * - ``cabac_lane``, routed
     - 2.30%
     - 7
     - 23.0 um
     - clean sign-off run 4
   * - ``livenza_cabac``, routed
     - 2.51%
     - 32
     - 23.3 um
     - clean sign-off run 4

The clock tree and repair add cells, so the share falls from placement to routing.

Power
~~~~~

Power has no limit in the requirements. Sign-off gives it at TT from the workload's activity, with the stated memory figures (2.4 mW per 128x64, 1.8 mW per 256x64 and 1.0 mW per 256x32, 35.6 mW over the block) added to what the memories' Liberty gives, and counts each lane at the power of its own run. The memories' Liberty charges 1.345 pJ at each edge of a memory clock pin, whether or not the port is enabled, which made 63 mW of release 1.2's 122.1 mW (runs/power_r1.rst). The memory clock gates of release 1.3 (RTL of commit a07a6b3) charge a port only in the cycles that use it. Figures that rest on this Liberty are estimates, because it is the platform's model and not a compiled SRAM's.

The budget by group at the workload, over the block with its four lanes (mW, sign-off at TT; release 1.2 from its rebuild, which repeats clean run 17, and release 1.3 from its release run, clean run 19, whose lane and A0 repeat clean run 18 to the last digit):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - group
     - release 1.2
     - release 1.3
     - change
   * - memory clock pins and ports, Liberty
     - 62.95
     - 13.42
     - -49.53
   * - memories, stated figures
     - 35.60
     - 35.60
     - 0
   * - memory leakage, Liberty
     - 2.32
     - 2.32
     - 0
   * - registers
     - 8.61
     - 8.62
     - +0.01
   * - clock tree buffers
     - 6.26
     - 5.80
     - -0.46
   * - logic
     - 3.99
     - 4.11
     - +0.12
   * - repeaters, hold buffers, spares and clock gates
     - 2.37
     - 2.23
     - -0.14
   * - total, A0 and A1
     - 122.11
     - 72.10
     - -41.0%
   * - of it, one lane
     - 28.21
     - 16.91
     - -40.1%

Release 1.4 (clean run 21) draws 72.13 mW in A0 and 72.14 mW in A1 at the workload, with the lane of release 1.3 at 16.91 mW. Standard cell leakage is under 0.2 mW over the block at TT, so a change of threshold voltage gains little, and none is made. The lane's registers behind its one clock gate, which the workload keeps open in 99.4% of cycles, are the largest share that is left beside the memories' stated figures.

Throughput
~~~~~~~~~~

Four lanes encoding at 1.4 bins a cycle each give 4 x 1.4 x 0.9 GHz = 5.04 Gbins/s, which meets the 5.0 Gbins/s target. Decoding needs 1.1 bins a cycle per lane. These rates include the save, restore and initialization stalls that fall inside the measured window given below. An encoding lane takes at most five bins a cycle and a decoding lane at most two. The decode rate is measured on requests that do not wait on returns, and the return latency separately.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - figure
     - target
     - measured
     - run
   * - encode bins per lane-cycle
     - 1.4
     - 1.734
     - ``+test=workload``
   * - encode Gbins/s at four lanes
     - 5.0
     - 6.244
     - ``+test=workload``
   * - decode bins per lane-cycle
     - 1.1
     - 1.21
     - ``+test=decode_rate``

The figures are printed by the testbench on the RTL in the bench check of clean run 4, at commit 1d8094e. The Verification chapter states the workload's row length and bin mix. Both rates count from the second word after each lane's first START to its last END. Every save and restore and every later initialization are inside that window, while each lane's first initialization and the start of the wavefront are outside it.

A context-coded bin renormalizes by at most 6 bits, because the LPS range is never below 4, and four bypass bins add 4 bits. An encoding lane therefore produces at most 10 bits a cycle, and four lanes at most 40. The arbiter is budgeted at 44 bits a cycle, which leaves 10% for the last words of substreams, which take a whole word slot when partly filled, against the 64 bits a cycle of ``m_axis``. A decoding lane uses at most 6 bits a cycle, and four lanes need at most 24 of the 64 bits a cycle of ``s_axis``.

Outstanding count
~~~~~~~~~~~~~~~~~

A run of outstanding bits grows only while low stays in the middle half of its range at each renormalization step, and long runs are rare in coded data. The 16-bit count holds runs up to 65,535 bits, and a run of that length drains at 64 bits a cycle in 1,024 cycles. A longer run saturates the count and is reported by the sticky flag.

Number of lanes
~~~~~~~~~~~~~~~

At the first synthesis four lanes came to 59,875 cells and five to 73,197 (runs/first_synthesis.rst). Three lanes would come nearest the plan's 48,000, at most 3 x 13,322 + 6,587 = 46,553 cells, but the workload of the Verification chapter on a three-lane build gives 4.66 Gbins/s (1.724 bins a lane-cycle on average and 1.715 in its slowest lane, run lanes3_r1, ``make bench-lanes3``), below the 5.0 Gbins/s target. ``LANES`` is therefore 4.

The planned size is corrected to the synthesized count of 59,875 cells. The plan assumed 0.15 um2 a cell, while ASAP7's cells average about 0.118 um2 in this design, so the same function and the same area take more cells. The function is neither padded nor cut to meet the old count.

Late-change readiness
---------------------

The two A1 changes are in the top. The arbiter's request vector is the one signal ``u_stream_out.request``, which a few gates can mask, and each lane's ``sbuf_level`` reaches the arbiter, so the three-quarters rule fits in spares there. ``STATUS`` bit 24 reads 0, and each lane's ``stall_full`` reaches the status logic, so the sticky bit is an OR of flags that are already there, held in three spare flops on its way to the register file. Spare groups of both clock domains stand near the arbiter, the register file and both links. In the release run (runs/signoff_r8.rst) the ECO took 30 and 14 gates and gave SIGNOFF PASS for A1 with 30 checks (setup +37.4 ps, hold +3.2 ps, port skew 54.8 ps at FF), with no difference below M1 in the GDS XOR against A0. Without the clock-net guard its wires ran beside the east column's clock nets and clocked lane 2 17.6 ps from the top's mean at SS (run a1_r5, clean run 6); with it, flat timing finds lane 2 at +13.9 ps. The A1 rules and the register bits that they use are given in the Interface chapter, section Revision A1, and the RTL changes stand in eco/ as a patch against the frozen files.
