Clean sign-off runs 12 to 14
============================

Three ``make signoff`` runs from clean clones, each cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_runN
    cd release_runN && git checkout <commit>
    env -i PATH=$PATH HOME=<empty folder> make signoff

None ended: each was stopped once a trial on the same databases showed that it would miss. They are recorded for what they had signed off by then.

Clean run 12, commit 537ecbe
----------------------------

The lane clock's slew table (runs/lane_clock_r1.rst). Its lane gave ``SIGNOFF PASS cabac_lane: 27 passed``. Its A0 gave ``SIGNOFF FAIL livenza_cabac: 28 passed; failed: clocks``, where the one failed item was the pending row of port skew at SS, under which nothing failed any more. Flat timing read lane 2 at -15.7 ps from the top's mean at FF, against 15 ps, as trial top_e2 did. It was stopped in its A1 ECO.

Clean run 13, commit e4bc1ac
----------------------------

The lane clock aim. It was stopped in its top's flow when trial top_e4's A1 ECO stopped on a net name (commit d2548ff).

Clean run 14, commit d2548ff
----------------------------

Started at 00:19 and stopped at 01:45 in the fourth repair pass of its A1 ECO, once trial top_e4's A1, on the same A0, had missed sign-off (below). Its lane and A0 databases came out equal to those of trial top_e4's lane and top: the same figures at sign-off, and the A1 ECO's first check found the same 13 errors at the same places.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cabac_lane: 27 passed``: setup +19.9 ps, hold +9.6 ps, 1,877.9 um2 of cells, utilization of its band 69.7%, IR drop 0.74%, 28.33 mW
   * - A0 sign-off
     - ``SIGNOFF PASS livenza_cabac: 29 passed``: setup +20.4 ps, hold +9.0 ps at FF, port skew 48.0 ps (FF, ``u_init_engine/key_reg[31]``) against 55.6 ps, 1,308.5 um2 of cells, IR drop 1.31%, 122.6 mW
   * - flat timing, A0
     - passes in both modes at SS and FF: setup +46.0 ps, hold +24.0 ps (SS) and +9.0 ps (FF), inside the lanes +24.0 and +9.6 ps; lanes' clock offsets +4.4 ps at SS and -8.1 ps at FF at worst
   * - scan shift, lane and top
     - passes on 4 and 18 chains, and fails on both damaged lanes
   * - target checks, A0
     - pass: utilization over both levels 55.6%, SLVT 21.7% of 69,338 cells, spares 2.47% (lane) and 2.46% (top), every cell within 23.9 um of a spare group, keep-out blocked and clear; each failing case fails
   * - four-state reset, IR share
     - pass, and fail on their bad inputs
   * - A1
     - stopped; not signed off

Trial top_e4's A1, on the same A0
---------------------------------

``make a1-synth a1-final`` and ``signoff run signoff/livenza_cabac_a1.toml --only timing,clocks`` on trial top_e4's databases (commit d2548ff). The ECO's repair passes left 13, 8, 6, 4, 5 (undone), 4, 1, 1 and 0 errors at rerouted nets, all eight passes. Sign-off of A1's timing and clocks: setup +20.9 ps, hold +9.0 ps, but ``electrical`` failed on one pin, ``spare_13_NOR2x1_2/B`` at 357.7 ps of slew at SS against 320 ps. That spare took the arbiter's ``command_sum`` north of lane 3, and ``command_taken``, which drives it, a spare in the channel between lanes 2 and 3; the net between them runs over lane 3. The ECO's trials had read 274.4 ps with placement parasitics. Commit 1cd5889 makes the trials count such a net as 100 ps of slew, and the next clean run starts at that commit.

Before that, the same ECO had stopped in its second repair pass, because the checker named the tree's net ``clknet_leaf_10_u_fabric_link/copy_clk``, which the database holds as ``clknet_leaf_10_u_fabric_link\/copy_clk``; commit d2548ff finds such a name.

Trial a1_c1, commit 1cd5889 on the same A0
------------------------------------------

``make a1-final`` and ``signoff run signoff/livenza_cabac_a1.toml --only timing,clocks`` on trial top_e4's databases again, with the channel term of commit 1cd5889. The trials put ``command_taken`` and ``command_sum`` in one channel, with no cone net between channels. The repair passes left 7, 5, 1, 1 and 0 errors at rerouted nets, four passes of eight. Sign-off of A1's timing and clocks passed: setup +19.4 ps, hold +8.5 ps, port skew 52.1 ps at FF, worst slew 309.2 ps at SS against 320 ps. A trial before it, with every cone gate held to spares east of the lanes, was stopped after the ECO's timing trials: two gates found no free NOR2 spare there and fell back to channel spares, and the trials read 317.5 ps of slew with placement parasitics and +40.5 ps of setup, against 274.4 and +114.6 ps without the rule.
