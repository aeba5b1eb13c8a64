Top runs r16 and r17: the mended stream input stage
===================================================

Testbench run ``+test=room_after_last`` fails on the input stage of release 1.3: after a word with ``s_axis_tlast`` for lane i is transferred, the lane's ``stream_room`` falls only at the edge after the lane takes that word, and an unpacker read while the word waits in the skid raises ``s_axis_room[i]`` again, so the stream DMA sends the next substream into a closed input. At commit 7bdfaf9 the input stage holds the bit low from the transfer of the tlast word through the edge after the lane takes it. Only the top's RTL changes, and the run passes on four and on three lanes.

Both runs are ``make signoff`` in the working checkout, 8 flow threads and 4 for the A1 ECO, on a lane built in the same build folder from the lane inputs of release 1.3. That lane gave ``SIGNOFF PASS cabac_lane: 27 passed`` with the figures of clean run 19 (setup +18.5 ps, hold +7.9 ps, 1,804.5 um2, 16.91 mW). Neither run is a release run from a clean clone.

Run r16, commit 7bdfaf9
-----------------------

A0 failed sign-off on the clock slew item at TT, in both modes::

    FAIL  clocks       14 of 16 items passed, 164 s
            fail slew/func/TT: 74.201 ps (at most 60), u_fabric_link/error_pending[14]$_SDFF_PN0_/CLK; 69 of 1563 pins over
    SIGNOFF FAIL livenza_cabac (not signed off): 28 passed; failed: clocks

The tree builder placed the leaves of ``clk_fabric_regs`` (110 sinks) 35 to 74 um from the fabric link and register file. The flow's step for registers far from their leaf (``flow/scripts/post_cts.tcl``) gave the first such register a leaf buffer of its own, and 83 more registers then joined that nearest buffer, so one BUFx12 drove 87 clock pins. A buffer made by that step now takes at most 24 registers (``STRAY_SINK_MAX``, commit 4a5da88). In run r17 the same registers took five such buffers and the worst clock slew at TT is 38.1 ps. The lane does not use the step.

Run r17, commit 4a5da88
-----------------------

The top was built again from the clock tree on, from the placement of run r16. A0 failed sign-off on port skew of ``clk_core`` at TT and FF, in the functional mode only::

    FAIL  clocks       14 of 16 items passed, 179 s
            fail port_skew/func/TT/clk_core: 0.055958 ns (at most 0.05555), u_ring_wrap/first_data[62]$_DFF_P_/CLK at 0.3625, mean 0.3065; 19 of 1166 port registers over
            fail port_skew/func/FF/clk_core: 0.059854 ns (at most 0.05555), u_ring_wrap/first_data[62]$_DFF_P_/CLK at 0.3097, mean 0.2499; 66 of 1166 port registers over
    SIGNOFF FAIL livenza_cabac (not signed off): 28 passed; failed: clocks

The clock tree of ``clk_core`` is that of run r16, decision for decision in the clock step's log, so the change comes from routing. The ring wrap registers were the worst port registers in clean run 19 as well (52.9 ps at FF), and the clock step chooses their branch level from arrivals at placement: it put them 1.5 ps from the mean, and sign-off reads them 49 ps (SS) to 60 ps (FF) after it. The mean at FF fell by 3.3 ps and the ring wrap registers arrive 5 ps later than in run r16. Every other item passed, the bench's twelve runs, gate-level simulation, mutants and coverage among them.

.. list-table::
   :header-rows: 1

   * - A0 figure
     - clean run 19 (release 1.3)
     - run r16
     - run r17
   * - setup at SS
     - +58.6 ps
     - +37.6 ps
     - +49.1 ps
   * - hold at FF
     - +7.0 ps
     - +7.6 ps
     - +7.4 ps
   * - port skew of ``clk_core`` at FF (55.6 ps)
     - 52.9 ps
     - 51.4 ps
     - 59.9 ps (miss)
   * - worst clock slew at TT (60 ps)
     - passed (not recorded)
     - 74.2 ps (miss)
     - 38.1 ps
   * - cell area
     - 1,281.3 um2
     - 1,282.8 um2
     - 1,280.7 um2
   * - power at the workload
     - 72.10 mW
     - 72.11 mW
     - 72.12 mW
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - 99.5%, 99.1%

Not done
--------

The A1 ECO of run r17 was derived from an A0 that fails sign-off, and its result was not signed off or recorded. Flat timing, the GDS XOR, the project's scripts and the hand-off views were not run on either A0. The mended RTL therefore has no signed-off layout, and release 1.3 stays the release for hand-off. The port skew needs the ring wrap registers' branch level to be chosen against the arrivals that sign-off reads, or with a margin below the mean, and then the top's flow from the clock tree, A1, and the whole sign-off again.
