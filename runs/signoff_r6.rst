Clean sign-off run 6
====================

The sixth ``make signoff`` from a clean clone, started as the release run of commit 5fa4955, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO, on a newly started machine with nothing else running until the A1 ECO began::

    git clone <repository> release_run6
    cd release_run6 && git checkout 5fa4955
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 04:16:53 and ended at 06:32:50. Its last line reads ``make signoff: exit 1 after 135 minutes``. The exit status is 1 because two of the project's own checks miss, both listed in signoff/pending: utilization over both levels on A0 and on A1 (57.2% against 54%), and lane 2's clock offset in flat timing of A1 (17.6 ps against 15 ps). Every sign-off run gave SIGNOFF PASS and the GDS XOR is clean. Nothing entered the checkout while it ran, and ``git status`` in the clone was clean at the end: sign-off's ``--record`` wrote ``runs/signoff.csv`` with the figures that it already held.

The clone sat beside the locked limits, so sign-off's lock check applied and passed in all three sign-off runs; in clean run 4 it had nothing to compare. That adds one check to each count against run 4. Clean run 5, started at 03:30 on the same commit, ended with the machine's shutdown between 04:06 and 04:13, in the lane's final report, and left no files.

.. list-table::
   :header-rows: 1

   * - part
     - start
     - minutes
   * - lane, synthesis to placement
     - 04:16
     - 5
   * - lane, clock tree and global routing
     - 04:21
     - 5
   * - lane, detailed routing
     - 04:26
     - 11, 0 violations
   * - lane, fill, final report, GDS, views
     - 04:37
     - 2
   * - top, synthesis to placement
     - 04:39
     - 3
   * - top, clock tree and global routing
     - 04:42
     - 6
   * - top, detailed routing
     - 04:48
     - 21, one violation left (the M3 spacing of ``net1844`` under the VSS via stack, as in clean runs 2 and 4)
   * - top, routing ECO stage and lane clock trim
     - 05:09
     - 2, two repair passes, 0 errors; three lane clock buffers change flavor
   * - top, fill, final report, GDS
     - 05:11
     - 1
   * - lane sign-off, beside the top's flow
     - 04:39
     - 8, at 6 jobs
   * - top sign-off, beside the A1 ECO
     - 05:12
     - 9, at 10 jobs
   * - project's scripts on A0, beside the A1 ECO
     - 05:21
     - 11
   * - A1 ECO, final report and GDS
     - 05:12
     - 60, at 4 threads
   * - A1 sign-off
     - 06:12
     - 12, at 10 jobs
   * - GDS XOR and project's scripts on A1
     - 06:24
     - 9

The stages took 40 to 60% of their times in clean run 4 (135 minutes against an A0 part of 147 in that run), on a machine that ran nothing else. The lane's and the top's flow figures equal those of clean run 4, lane run r6 and top run r15: the same violation after detailed routing, the same course of the routing ECO stage and of the lane clock trim (``clkdelay_g_lane_0_u_lane_02290`` and ``clkdelay_g_lane_3_u_lane_02296`` to BUFx4_ASAP7_75t_R, ``clkdelay_g_lane_1_u_lane_02292`` to BUFx2_ASAP7_75t_R), and the same recorded sign-off figures.

Verdicts, A0
------------

``SIGNOFF PASS cabac_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record``, with ``--record``: setup +15.2 ps at SS, hold +15.0 ps at FF, 28.55 mW, 2,014.5 um2 of cells, 72.2% of its band. Mutants 28 of 30 over all modules and 19 of 20 in control logic; the survivors are the stream buffer's ``in_store``, bit 0 of bank B's write mask and the lane control's drop term, all three in the Verification chapter's list. Coverage 99.3% of lines and 99.5% of branches.

``SIGNOFF PASS livenza_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, with ``--record``: setup +37.6 ps at SS, hold +3.2 ps at FF, 123.4 mW, 1,272.7 um2 of cells, routing, DRC and LVS clean, bench (all 11 runs), gate-level simulation, equivalence, IR drop, the levels check on this run's lane verdict and the goals (1.734 encoded bins per lane-cycle, 6.244 Gbins/s, 1.21 decoded bins per lane-cycle). Mutants 30 of 30 and 19 of 20; the survivor is the reset value of the bin channel's ``schedule``, which the Verification chapter lists as proved equivalent.

The project's scripts on A0, each with its failing case (``build/logs/signoff_a0.log``):

- four-state reset simulation of both levels: PASS, and both damaged copies fail;
- scan shift simulation on the routed netlists: PASS on the lane's 4 chains and the top's 18, and the two damaged lane copies fail;
- flat timing of both levels with sign-off's parasitics: PASS in all four sessions. Setup +41.5 ps at SS, hold +26.0 ps at SS and +3.2 ps at FF, inside the lanes +35.5 and +15.0 ps. The lanes' clock offsets from the top's mean are +7.3, -0.5, +13.6 and +6.4 ps at SS and -1.3, -11.4, +0.7 and -1.5 ps at FF. Both failing cases fail (setup -269.5 ps at an 800 ps period, and a missing lane SPEF);
- the IR share: PASS (lane 0.74%, top 1.14%, both levels 1.87%), and its failing case fails (top 1.70%, both levels 2.60%);
- the target checks: every item passes but utilization, 57.2% over both levels against the plan's 54% with 3 points allowed (signoff/pending, row ``check_targets``). The damaged copies fail on the keep-out, a spare flop's clock and the IR shares;
- the GDS XOR's failing case: the copy with one cell moved fails on 13 layers below M1.

The worst setup and hold paths of both levels are those given in runs/signoff_r4.rst, since the databases and the recorded slacks are the same.

A1 part
-------

The A1 ECO ran from 05:12 to 06:10 with 4 threads on the A0 above, and took the course of run a1_r5 check for check: 30 gates for change 1 and 14 for change 2, 95 nets routed in the first pass, then 10, 5, 2, 9, 6 and 0 errors at rerouted nets after check 0 and repair passes 1 to 5, with no antenna error. The flow's final report reads +37.12 ps of setup at SS.

``SIGNOFF PASS livenza_cabac_a1: 30 passed; not applicable: antenna, rebuilt, faults, record``, with ``--record``: no cell added, removed, resized or moved, 125 nets routed again, setup +32.4 ps at SS, hold +3.2 ps at FF, 123.41 mW, bench (all 12 runs, the A1 run among them), gate-level simulation, equivalence with the A1 synthesis, crossings with the stall flag's hold bit, routing, DRC and LVS clean. Mutants 30 of 30 and 19 of 20, with the same survivor as A0.

The project's scripts on A1 (``build/logs`` and the make's output):

- GDS XOR of A0 against A1: ``PASS: 17 layers below M1 compared, none differs``;
- four-state reset simulation of the A1 top: PASS;
- scan shift simulation: PASS on the lane's 4 chains and the A1 top's 18;
- flat timing: setup +41.5 ps at SS and hold +3.2 ps at FF pass, but both SS sessions fail on ``g_lane[2].u_lane clocked 17.6 ps from the top's mean arrival``. The offsets are +9.9, +2.2, +17.6 and +11.4 ps at SS and +0.6, -9.5, +3.6 and +2.3 ps at FF. This is the miss of run a1_r5 (signoff/pending, row ``flat_timing_a1``);
- the IR share: PASS (lane 0.74%, top 1.14%, both levels 1.88%);
- the target checks on the A1 database: every item but utilization, as on A0.

Hand-off
--------

After ``make signoff`` ended, ``make handoff`` ran in the same clone and environment, and stopped after 247 s with exit status 2. It had written A0's views of both levels: GDS, netlist, LEF, Liberty at SS, TT and FF, parasitics by corner, the spare maps (357 cells in the lane, 285 in the top) and the resolved constraints of both modes at each corner, of which every one passed the endpoint check against the project's own SDC (lane: 5,335 setup and hold endpoints in ``func``; top: 5,800 setup and 5,128 hold endpoints), while the copy without one output delay failed (``hold endpoints differ, 1 lost``). For A1 it wrote the views and then stopped at the copy of the ECO's spare map::

    cp: cannot create regular file 'build/handoff/a1/a1/livenza_cabac/livenza_cabac_eco_spares.csv': No such file or directory

The target ``handoff-a1`` set ``HANDOFF`` to A1's folder for its recipe, while ``A1_HANDOFF`` itself is defined from ``HANDOFF``, so the copy went to ``build/handoff/a1/a1``. Commit 54a0295 passes the folder to the macro that writes a level's views instead, and makes ``make signoff`` end with ``make handoff``. With that commit's two make files copied into this clone, ``make handoff`` ran through in 239 s: A1's resolved constraints passed the endpoint check in both modes at all three corners (5,805 setup and 5,133 hold endpoints in ``func``), and ``build/handoff/a1/livenza_cabac`` held A1's GDS, netlist, LEF, Liberty, parasitics, constraints, spare map and ``livenza_cabac_eco_spares.csv``. The two files were then restored in the clone.

Since the release commit's ``make handoff`` must build both revisions, release 1.0 moved on. Clean run 7, at commit 54a0295, was stopped 38 minutes in, in the top's flow, when the clock-net guard of trial a1_g1 had closed A1's lane offsets (eco/README.rst); the release run is clean run 8 (runs/signoff_r8.rst).
