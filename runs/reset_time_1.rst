Run reset_time_1: STATUS bit 0 after the resets
===============================================

``STATUS`` bit 0 returns once the clearing handshake after a reset has completed. Run reset_time_1 measured how long that takes on the RTL of commit b5b8202 with Icarus Verilog 13.0, one process per target::

    make reset-time          75 s, pass
    make reset-time-fails    79 s, fails as expected
    make reset-time-short    78 s, fails, listed miss

The harness (``scripts/reset_time.v`` and ``scripts/reset_time_case.v``) simulates 168 copies of ``livenza_cabac`` with the macro models, each with its ports idle and its own clocks at 1.111 ns and 2.5 ns. The core clock starts 0 to 0.925 ns late in six steps. In 72 cases both resets are asserted from power-up. ``ahb_hresetn`` is released 0.1 ns after the 25th ``clk_fabric`` edge, and ``rst_core_n`` from 50 ns before to 50 ns after it, at 12 offsets. In the other 96 cases the block first comes up, and after 200 ns one reset is asserted alone: the core reset for 10 or 50 ns at two start times, or the fabric reset for 1, 5 or 20 cycles at four start times. The bit is taken from the register file's read value, and it is also read over AHB by back-to-back ``STATUS`` reads from the first ``clk_fabric`` edge after the release. A case passes when the bit is 0 at the later release, returns within the bound, stays 1 for 200 ns, and every read ends with OKAY and a known bit.

The bound is 23.888 ns from the later release, or eight core and six fabric cycles. Each of the four crossings of the handshake takes up to three edges of the receiving clock (two synchronizer stages and the state flop), and the core reset synchronizer takes the same three core edges as a crossing. The core side also adds up to two cycles when a fabric reset finds a snapshot request in flight, because it withdraws the request and waits for the acknowledge to fall before it acknowledges the clear. A first bound of six core and six fabric cycles, which left that out, failed two cases of the one-cycle fabric reset at 22.4 ns. A read adds up to three fabric cycles, because back-to-back reads sample the bit every second cycle, so the read bound is 31.388 ns.

Results
-------

Times are in ns, minimum to maximum over the clock phases and start times of each row. The offset is the core release minus the fabric release.

.. list-table::
   :header-rows: 1

   * - resets
     - cases
     - bit after core release
     - bit after fabric release
     - bit after later release
     - read after later release
   * - both, offset -50
     - 6
     - 59.9 to 62.4
     - 9.9 to 12.4
     - 9.9 to 12.4
     - 17.4
   * - both, offset -20
     - 6
     - 29.9 to 32.4
     - 9.9 to 12.4
     - 9.9 to 12.4
     - 17.4
   * - both, offset -7.3
     - 6
     - 17.2 to 19.7
     - 9.9 to 12.4
     - 9.9 to 12.4
     - 17.4
   * - both, offset -2.9
     - 6
     - 15.3 to 20.3
     - 12.4 to 17.4
     - 12.4 to 17.4
     - 17.4 to 22.4
   * - both, offset -0.7
     - 6
     - 15.6 to 20.6
     - 14.9 to 19.9
     - 14.9 to 19.9
     - 22.4 to 27.4
   * - both, offset 0
     - 6
     - 17.4 to 19.9
     - 17.4 to 19.9
     - 17.4 to 19.9
     - 22.4 to 27.4
   * - both, offset +0.3
     - 6
     - 17.1 to 19.6
     - 17.4 to 19.9
     - 17.1 to 19.6
     - 22.1 to 27.1
   * - both, offset +1.9
     - 6
     - 15.5 to 20.5
     - 17.4 to 22.4
     - 15.5 to 20.5
     - 20.5 to 25.5
   * - both, offset +4.7
     - 6
     - 15.2 to 20.2
     - 19.9 to 24.9
     - 15.2 to 20.2
     - 22.7 to 27.7
   * - both, offset +9.1
     - 6
     - 15.8 to 18.3
     - 24.9 to 27.4
     - 15.8 to 18.3
     - 23.3
   * - both, offset +20
     - 6
     - 17.4 to 19.9
     - 37.4 to 39.9
     - 17.4 to 19.9
     - 22.4 to 27.4
   * - both, offset +50
     - 6
     - 17.4 to 19.9
     - 67.4 to 69.9
     - 17.4 to 19.9
     - 22.4 to 27.4
   * - core alone, 10 ns
     - 12
     - 18.7 to 20.0
     -
     - 18.7 to 20.0
     - 23.7 to 27.5
   * - core alone, 50 ns
     - 12
     - 18.7 to 20.0
     -
     - 18.7 to 20.0
     - 23.7 to 27.5
   * - fabric alone, 1 cycle
     - 24
     -
     - 17.4 to 22.4
     - 17.4 to 22.4
     - 22.4 to 27.4
   * - fabric alone, 5 cycles
     - 24
     -
     - 9.9 to 12.4
     - 9.9 to 12.4
     - 17.4
   * - fabric alone, 20 cycles
     - 24
     -
     - 9.9 to 12.4
     - 9.9 to 12.4
     - 17.4
   * - all
     - 168
     -
     -
     - 9.9 to 22.4
     - 17.4 to 27.7

::

    reset_time: range all           bit  9.900 to 22.400 ns, read 17.400 to 27.700 ns after the later release
    reset_time: PASS 168 cases, STATUS bit 0 within 23.888 ns and read as 1 within 31.388 ns of the later release

The specification and the integration notes gave 18 to 20 ns, a figure with no run behind it. It holds for a core reset alone and roughly for a core reset released last. When ``ahb_hresetn`` is released last, the core side has already acknowledged the clear and the bit returns in 9.9 to 12.4 ns. After a fabric reset of one cycle it takes up to 22.4 ns, because the core side sees the clear request only after the release and may first have to end a snapshot exchange. Both documents now give 9.9 to 22.4 ns with this run's name.

Failing input
-------------

``reset-time-fails`` runs the harness on a copy of the RTL whose ``sync_2ff`` has a third stage. Every crossing then takes one edge more, and 61 of the 168 cases miss the bound::

    reset_time: range all           bit 14.900 to 27.400 ns, read 22.400 to 32.700 ns after the later release
    FATAL: scripts/reset_time.v:282: reset_time: FAIL 61 of 168 cases, bounds 23.888 ns for bit 0 and 31.388 ns for its read after the later release

Listed miss
-----------

``reset-time-short`` holds each core reset alone for 1.5 ns instead. The fabric side sees ``core_ready`` low only two or three ``clk_fabric`` edges after it falls, so such a reset is released while the fabric side is still in UP. In all 24 cases ``STATUS`` bit 0 was still 1 at the release and fell a few ns later, and in 20 of them it returned later than the bound (22.2 to 26.0 ns)::

    reset_time: case 72 bit 0 not 0 at the later release at 282.750 ns
    reset_time: range core alone    bit 22.200 to 26.000 ns, read 28.500 to 33.500 ns after the later release
    FATAL: scripts/reset_time.v:282: reset_time: FAIL 24 of 168 cases, bounds 23.888 ns for bit 0 and 31.388 ns for its read after the later release

Firmware that polls across such a reset can read bit 0 as 1 before the clearing handshake has run. The documents give no minimum width for ``rst_core_n``, and the Interface chapter (Revision A1, Stall flag) asks for four ``clk_fabric`` cycles only in its rule for ``STATUS`` bit 24. The design was not changed, and the target stays failing until either the documents set a minimum width or the design holds ``core_ready`` low long enough to be seen.

Not covered
-----------

- Resets in mid-traffic. A command in flight, and above all a ``TABLE_DATA`` access waiting for an initialization pass, delays the core side's acknowledge, so the bit can take far longer than the bound. Every case here had idle ports and no AHB access other than the ``STATUS`` reads.
- Core resets alone between 1.5 and 10 ns, and fabric resets at other start times than the four used here.
- Only the RTL with ideal clocks was simulated. The netlists, clock skew and synchronizer settling were not.
- The 72 release offsets and clock phases are a sample. The bound rests on the cycle count above, which the sample did not exceed.
- The three targets are not part of ``make ci``.
