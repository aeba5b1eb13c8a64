Integration
===========

Livenza-CABAC is delivered as a hard macro, one instance for each codec core. The codec core's binarizer drives the bin channels on the west edge, the stream DMA moves the bitstream through the AXI4-Stream ports on the east edge, and firmware reaches the registers through the AHB-Lite port on the north edge. The port list, the command words and the register map are given in the Interface chapter.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - input
     - ``func``
     - ``shift``
     - notes
   * - ``clk_core``
     - 900 MHz
     - 100 MHz
     - times the bin, return and AXI4-Stream ports
   * - ``clk_fabric``
     - 400 MHz
     - 100 MHz
     - times the AHB-Lite port, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - async
     - held high
     - may be asserted at any time, released through the block's synchronizer
   * - ``ahb_hresetn``
     - sync
     - held high
     - the AHB bus reset, released in step with ``clk_fabric``

The two resets are independent and can be asserted and released in either order. At power-up both must be asserted while both clocks run for at least three cycles of each. After the release of ``ahb_hresetn`` the slave takes the first transfer. A core-side access (``TABLE_DATA``, ``CTRL`` and the clears) is carried out only after a clearing handshake between the two sides, and ``STATUS`` bit 0 shows when it has completed. In run reset_time_1 (simulation of the RTL, block idle) the bit returned 9.9 to 22.4 ns after the later release of the two resets, or after the release of either reset alone when a core reset was held for at least 10 ns. A core reset alone must be held for at least four ``clk_fabric`` cycles (10 ns). A shorter one can end before the fabric side has seen it, and ``STATUS`` bit 0 can then read 1 before the handshake has run (run reset_time_1, target ``reset-time-short``, a listed miss).

A core reset alone ends every substream but keeps the register values and the table, so a codec core can be reset without reloading the table. While the core side is in reset, a ``TABLE_DATA`` access ends with an ERROR response, a ``CTRL`` write completes and is kept, and a write to ``ERROR`` or to the counter clear completes and is dropped. The core registers read 0 until the first status snapshot after the clear. A fabric reset alone clears the lane enables and leaves running substreams to finish, and an access made during the clear waits for it.

Stream DMA
----------

Words to a decoding lane are sent on ``s_axis`` with ``s_axis_tdest`` set to the lane. The DMA must keep these rules:

- A burst of up to 8 words to lane i is begun only while ``s_axis_room[i]`` is set. A burst begun on a bit one cycle old still fits.
- Every word of a substream is sent, up to and including the word with ``s_axis_tlast``, even when the decoder has already ended the substream.
- After the word with ``s_axis_tlast``, nothing more is sent to that lane until ``s_axis_room[i]`` has fallen and risen again. The input stage clears the bit at the edge that transfers the tlast word and keeps it clear until the lane has carried out its next decoding START, so the bit alone tells the DMA when the next substream may begin, whether the last burst paused or other lanes' words came between.
- Each substream starts in a new word, and bytes after its end in its last word are ignored.

Encoded words leave on ``m_axis`` with ``m_axis_tid`` set to the lane. ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tid`` and ``m_axis_tlast`` have no reset and are unknown until the first word. Words of different lanes interleave, the words of one lane are in order, and the last word of a substream has ``m_axis_tlast`` and its byte count in ``m_axis_tkeep``. Four encoding lanes produce at most about 44 bits a cycle of the 64 that the port carries. When the DMA holds ``m_axis_tready`` low for long, the substream buffers fill and the bin channels are held, which the stall counters record.

After a core reset the DMA must finish any burst it had begun on ``s_axis``, whose words are taken and discarded. It must also treat every substream that it was receiving on ``m_axis`` as ended without ``m_axis_tlast``.

Bin channel master
------------------

Each substream begins with START and ends with END. Every substream of a slice has the same direction. An encoded substream must end with a TERM of value 1 before END, as VVC requires after the last CTU of a substream. A decoding master can send requests without waiting for their returns, and it must do so to reach the decode rate. With ``ret<i>_ready`` held high, a return comes 4 to 6 cycles after its request.

In WPP, SAVE is sent after CTU 0 of a row when, and only when, the next row will start from the snapshot. The next row's START from the snapshot must give the tag of that SAVE. The row number modulo 256 is a suitable tag, because a set that arrives out of order then sets the tag-mismatch flag instead of being used. A set that no START takes holds the sending lane's next SAVE until a core reset.

Firmware sequence
-----------------

1. Wait for ``STATUS`` bit 0 after a reset.
2. Write 0 to ``TABLE_INDEX``, then write the 512 table words to ``TABLE_DATA``. The index advances after each completed access, and each access holds ``ahb_hreadyout`` low until the core side has done it.
3. Write the lane enables to ``CTRL``.
4. Start the slices on the bin channels.
5. Read ``ERROR`` and ``LANE_STATUS<i>`` when a substream misbehaves, and clear ``ERROR`` by writing ones.

Clearing a lane enable does not stop a running substream. It holds the lane's next START, and the lane's clock is gated once it is idle.

AHB-Lite window
---------------

The slave decodes ``ahb_haddr[11:0]``, so it takes a 4 KB window selected by ``ahb_hsel``. Only 32-bit transfers are served, and a transfer of another size ends with an ERROR response. Every transfer has wait states, and accesses to ``TABLE_DATA`` have more while they cross to the core side and while an initialization pass runs, which lasts 256 core cycles. The Interface chapter gives the counts in section Registers. An access that needs the core side while it is in reset ends with an ERROR response. The bus must accept both.

Port timing
-----------

The budgets are the share of the period that the SoC may use outside the block, counted from the mean clock arrival at the block's registers. Every input is registered within two gate levels and every output comes from a flop. The block is timed with each port driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - ports
     - clock
     - input
     - output
     - ``shift``
   * - ``bin<i>_*``, ``ret<i>_*``
     - ``clk_core``
     - 400 ps
     - 450 ps
     - 4 ns
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk_core``
     - 560 ps
     - 560 ps
     - 4 ns
   * - ``ahb_*``
     - ``clk_fabric``
     - 1.1 ns
     - 1.1 ns
     - 4 ns
   * - ``scan_*``, ``test_mode``
     - the chain's clock
     - 400 ps
     - 450 ps
     - 4 ns

Scan
----

Scan is full, with 4 x ``LANES`` + 2 chains (18 at four lanes) on ``scan_in`` and ``scan_out``. Bits 4i to 4i+3 are lane i, bit 4 x ``LANES`` is the top's core chain and bit 4 x ``LANES`` + 1 the top's fabric chain. The block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` 900 MHz, ``clk_fabric`` 400 MHz
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz

``test_mode`` is static and opens every clock gate. In ``test_mode`` the core reset synchronizer is bypassed and ``rst_core_n`` drives the core reset directly. Both resets are held high during shift, because the reset synchronizer's flops are not on a chain.

Placement
---------

The block is a 2:1 rectangle with its long side west, 127.44 x 254.88 um (runs/floorplan.rst). The bin and return pins are on the west edge, each lane's next to its own band with lane 0 at the south, the AXI4-Stream pins on the east edge, the AHB-Lite pins on the north edge, and the clock, core reset and scan pins on the south edge. Signals are routed on M2 to M7 (M2 to M6 inside the lanes) and the supply pins are on M8, so SoC routes may cross the block on M9 only.

The south-east corner holds a 25 x 25 um keep-out for the codec's thermal and process monitor. The block places no cell there and routes no signal below M6 there, and the AXI4-Stream pins stay north of it. The monitor and its wiring on M1 to M5 are the SoC's.

The block's static IR drop is held within 2.5% of the supply from its M8 supply pins, with 1.0% in each lane and 1.5% in the top. The drop of the SoC grid up to those pins is not part of it.

Number of lanes
---------------

The block is built with ``LANES`` = 4. The RTL accepts 3 to 5, and three lanes cannot reach 5.0 Gbins/s. A three-lane build keeps the ports of lane 3, with ``bin3_ready``, ``ret3_valid`` and ``ret3_data`` at 0, and ignores ``bin3_data``, ``bin3_valid`` and ``ret3_ready``. A five-lane build changes the following:

- ports ``bin4_*`` and ``ret4_*`` must be added to the port list,
- ``s_axis_room`` becomes 5 bits and ``scan_in`` and ``scan_out`` 22 bits,
- ``ID`` bits 11:8 read 5, and ``CTRL``, ``ERROR``, ``STALL_COUNT4`` and ``LANE_STATUS4`` gain lane 4,
- the lane fields of ``STATUS``, which are laid out for four lanes, move,
- the block grows to about 38,200 um2 of core by the plan's estimate, and the lane must be hardened again, because five 58 um bands do not fit a 2:1 core at 54%.

The RTL as built has ports for lanes 0 to 3 only, and no five-lane build has been made.

Revisions A0 and A1
-------------------

A0 carries spare cells for the next stepping, A1, which changes metal only: every cell, the clock tree, the pins, the abstract and the port budgets stay as in A0, so the SoC's floorplan, grid and constraints serve both. The Interface chapter, section Revision A1, gives the exact rules.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - change
     - behaviour in A1
     - on A0
   * - arbiter priority
     - The arbiter serves a lane with a word whose substream buffer holds 192 or more of its 256 words ahead of round-robin, and serves such lanes round-robin among themselves. ``CTRL`` bit 8 at 1 turns the rule off; it is 0 after a fabric reset, so the rule is on.
     - Plain round-robin. ``CTRL`` bit 8 has no effect.
   * - sticky stall bit
     - ``STATUS`` bit 24 is set when a full substream buffer has held any lane's encoder, and is cleared with the stall counters or by a core reset.
     - ``STATUS`` bit 24 reads 0.

The priority rule changes the order of words of different lanes on ``m_axis``, never the order within a substream, so a DMA that keeps the rules of section Stream DMA serves both. Firmware written for A1 must accept bit 24 reading 0 on A0, and may write ``CTRL`` bit 8 on either revision. The rule's effect on rate control is not yet approved; with the bit the rule can be left off in the field.

Each revision is handed off on its own (GDS, netlist, parasitics, Liberty at SS, TT and FF, constraints of both modes), since A1's metal changes its timing views. A1's spare map names the spare cells that each change took.

Hand-off views
--------------

``make handoff`` writes, for each level and for A1's top, the GDS, the netlist, the LEF abstract, Liberty at SS, TT and FF, the parasitics that sign-off extracted at each corner, and a spare map. The files of revision A0 go to ``build/handoff/cabac_lane`` and ``build/handoff/livenza_cabac``, and those of A1's top to ``build/handoff/a1/livenza_cabac``, with ``livenza_cabac_eco_spares.csv``, the spares that each change of A1 uses. ``make signoff`` ends with ``make handoff``. The constraints are written once for each mode (``func``, ``shift``) and corner (SS, TT, FF), as ``<design>_<mode>_<corner>.sdc``, from a timing session of the signed-off layout at that corner. The project's own SDC measures the mean clock arrival at the registers with a command of the sign-off installation; the handed-off files hold only SDC commands and numbers. The hand-off of release 1.4 is that of its release run, clean run 21 at commit 8cee5df (runs/signoff_r21.rst).

The lane's views and its resolved constraints carry its hold budgets (Specification, section Lane hold budgets). The resolved files of ``cabac_lane`` set least input delays of 20 ps on the ring and initialization inputs, 10 ps on the stream and scan inputs and 25 ps on the lane's controls, counted from the lane's mean register arrival, and 0 on the west channels, ``scan_en`` and ``test_mode``. Its Liberty views ask each budgeted input to arrive at least its budget after the lane's mean register arrival, less the 8 ps of hold uncertainty that the timer adds. The lane is repaired for hold only against those arrivals, so a level that places the lane must deliver them, as the block's own top does.

Every SRAM port is clocked through a clock gate of its own inside its wrapper (``u_read_gate`` and ``u_write_gate`` of each context bank, ``u_clock_gate`` of each 256x64 and 256x32 wrapper), enabled in the cycles that use the port. The gates' test enable is ``test_mode``, so in ``shift`` the memories are clocked in every cycle. The lane's views count the hold budgets from the registers' mean at the clock slew that the top delivers to the latest lane at each corner (51 ps at SS, 34 ps at TT, 25 ps at FF). In release 1.4's hand-off the lanes' registers are clocked within 3.8 ps of the top's mean at SS and 8.0 ps at FF (A1 4.6 and 8.5 ps), the top's port skew at FF is 46.2 ps (A1 46.0 ps) against 55.6 ps, and the top's hold at FF is +7.1 ps (A1 +8.0 ps); its power at the workload is 72.13 mW with the memories' stated figures (runs/signoff_r21.rst).

Each port delay still counts from one register's clock pin, named with ``-reference_pin``: the register nearest the mean arrival at that corner, which may differ between corners. The integrator's timer must therefore propagate the clocks through the handed-off netlist and parasitics (``set_propagated_clock``), as the files do. A second session checks each file against the project's SDC on the same layout: the same setup and hold endpoints, and every endpoint's slack within 0.1 ps. The check fails on a copy that lacks one output delay.

Three settings of the block's own timing are not SDC and must be set in the integrator's session: on-chip variation analysis, the recovery and removal checks, and the clock gate's falling arc: in the kit's sequential libraries its condition disables the default arc, so a gate held open passes no rising edge. The sign-off and the project's flat timing read those libraries with the condition removed, and an integrator's timer must do the same, or the gated registers go untimed. ``set_driving_cell`` names ``BUFx4_ASAP7_75t_R`` without a library, and must find one cell of that name among the loaded libraries. The SPEFs leave ``/`` unescaped under the divider ``|``, so a reader that takes hierarchical names from the netlist needs the separators escaped.
