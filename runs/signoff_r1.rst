Clean sign-off run 1
====================

The first ``make signoff`` from a clean clone, with its own empty build folder, 8 flow threads::

    git clone <repository> release_run
    cd release_run && HOME=<empty folder> make signoff

It started at 05:25 at commit 5c1e5a2. Two fixes of the top's scripts were pulled into its checkout while its lane was being built, so that the top's stages would run with them: commit 5e3508b (the top's hold margin back to 10 ps, after run r12 stopped at 2,293 hold buffers) at 05:52, during the lane's global routing, and commit 2b4632c (the ring wrap's branch buffers fed two levels up the tree) at 06:01, during the lane's detailed routing. Neither changes an input of the lane's stages, and the lane's netlist and DEF came out identical to those of lane run r6, whose sign-off passed. It is therefore not strictly one run from one commit.

.. list-table::
   :header-rows: 1

   * - part
     - start
     - minutes
   * - lane, synthesis to placement
     - 05:25
     - 10
   * - lane, clock tree
     - 05:35
     - 8
   * - lane, global routing
     - 05:43
     - 10
   * - lane, detailed routing
     - 05:53
     - 36
   * - lane, fill, final report, GDS, views
     - 06:29
     - 5
   * - top, synthesis to placement
     - 06:34
     - 10
   * - top, clock tree
     - 06:44
     - 4
   * - top, global routing
     - 06:48
     - 12
   * - top, detailed routing
     - 07:00
     - 83, 0 violations after the ninth pass
   * - top, fill, final report, GDS, views
     - 08:23
     - 3
   * - both sign-off runs side by side
     - 08:26
     - 30
   * - the project's scripts
     - 08:56
     - 20

In its tree the ring wrap's registers came 41.7 ps after the mean of all registers as built and 6.4 ps after it with their branch buffers fed two levels up (placement parasitics). With global-route parasitics the lanes stood 30 to 43 ps ahead of the top's mean of 532.4 ps, with their smallest delay cells in place.

The run ended at 09:16 after 231 minutes, with exit status 1.

Verdicts
--------

``SIGNOFF PASS cabac_lane``: 26 items passed. The lane's figures equal those of lane run r6 (setup +15.2 ps, hold +15.0 ps).

``SIGNOFF FAIL livenza_cabac``, 21 passed. Three of its failures were pending rows with nothing left under them (routing rules, IR drop, DRC): the checkout's pending list was older than these results, and they pass. LVS failed the same way, on its pending row. The open items:

- electrical: 60 pins over the slew limit at SS, worst 436.5 ps against 320 ps at ``u_ring_wrap/stage1_data[20]`` D. The wire from the repeater in the lane 1/2 channel runs west to the die's west strip, 125 um south on M5 there, and east again on M4, about 246 um with 4.3 kOhm and 50 fF in the extracted parasitics. The flow's repair after global routing ran before the incremental rounds of the clock step that follows it.
- clocks: port skew 55.59 ps against 55.55 ps at SS on ``u_core_link/lane_enable[3]``, one of 1,165 port registers. The ring wrap registers, fed two levels up the tree, no longer show. Clock slew 93.8 ps against 60 ps at TT on ``spare_18_flop_clk_core_0``, 3 pins over: the spare flop in the lane 0/1 channel hung on the leaf of the ring wrap register ``last_busy``, which the tree builder had put on a leaf 60 um south under lane 0.
- levels: OPEN. The top's run judged this item at its start, while the lane's run beside it had not yet recorded its verdict. ``make signoff`` now runs the lane's sign-off first.

The top's power reads 9.2 mW, against 123.5 mW in run r12 and 116.4 mW in run r10, whose figures count the lanes. The likely cause, not confirmed, is that of the levels item: the top's run started beside the lane's and had no lane verdict to take the lanes' power from.

The project's scripts: reset, scan shift, IR share (top 1.20%, both levels 1.93%) and the failing cases of every check passed as expected. Three failed:

- flat timing at SS, functional mode: setup -1.5 ps from ``scan_en`` into lane 3's scan enables. The checkout's flat timing still timed ``scan_en`` as live data in the functional mode; commit ecf06bf holds it at 0, as sign-off does. Hold +25.8 ps at SS, +7.6 ps at FF.
- check_targets: utilization over both levels 57.4% against the plan's 54%.
- The GDS XOR's failing case was seen to fail (13 layers differ on a copy with one cell moved); the make target stopped because of the earlier failures.

Causes found in this run's database
-----------------------------------

- Hold buffers: 1,269 were added after the tree. About 900 of them went to the even table SRAM's inputs, whose clock buffer was fed from a leaf's parent net 32 um away and stood 50 ps after the registers' mean (placement parasitics); most of the rest went to the scan inputs of the top's chains, which ran between gated branches whose insertion differs by up to 70 ps.
- Clock slew: see above, a working register on a far leaf, and the spare flops of its channel with it.
