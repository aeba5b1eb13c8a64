Clean sign-off run 8, the release run
=====================================

The eighth ``make signoff`` from a clean clone, and the release run of release 1.0: commit d9bbd6c, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run8
    cd release_run8 && git checkout d9bbd6c
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 07:26:27 and ended at 09:44:11. Its last line reads ``make signoff: exit 1 after 137 minutes``. The exit status is 1 because one of the project's own checks misses on both revisions, utilization over both levels (57.2% against 54%, signoff/pending, row ``check_targets``). Every sign-off run gave SIGNOFF PASS, the GDS XOR is clean, flat timing passes on both revisions, and ``make handoff``, the last step of ``make signoff`` since commit 54a0295, wrote the views of both revisions. Nothing entered the checkout while it ran. Sign-off's ``--record`` changed A1's rows of ``runs/signoff.csv`` (setup, hold, power and wire length, those of the guarded ECO), and the file was copied back.

Until 07:43 the full A1 sign-off of trial a1_g1 ran beside it at 6 jobs, so its lane and top flows took longer than in clean run 6. Clean run 7, at commit 54a0295, had been stopped at 07:25, 38 minutes in.

.. list-table::
   :header-rows: 1

   * - part
     - start
     - minutes
   * - lane flow, to GDS and views
     - 07:26
     - 22, 0 violations
   * - top flow, to the routing ECO stage
     - 07:48
     - 28, one violation after detailed routing (the M3 spacing of ``net1844``, as in clean runs 2, 4 and 6)
   * - top, routing ECO stage, lane clock trim, fill, final report, GDS
     - 08:16
     - 3, two repair passes, 0 errors; the same three lane clock buffers change flavor
   * - lane sign-off, beside the top's flow
     - 07:48
     - 7, at 6 jobs
   * - top sign-off and project's scripts on A0, beside the A1 ECO
     - 08:19
     - 8 and about 10
   * - A1 ECO, final report and GDS
     - 08:19
     - 57, at 4 threads
   * - A1 sign-off
     - 09:17
     - 12, at 10 jobs
   * - GDS XOR and project's scripts on A1
     - 09:29
     - 8
   * - hand-off views of both revisions
     - 09:37
     - 7

Verdicts
--------

``SIGNOFF PASS cabac_lane: 27 passed``, ``SIGNOFF PASS livenza_cabac: 29 passed`` and the project's scripts on A0 with the same figures as clean run 6 (runs/signoff_r6.rst): setup +15.2 and +37.6 ps, hold +15.0 and +3.2 ps, flat timing +41.5 ps, lanes +7.3, -0.5, +13.6 and +6.4 ps at SS, IR 1.87% over both levels, every target but utilization, and every failing case failing.

The A1 ECO, with the clock-net guard, took the course of trial a1_g1 check for check: 30 and 14 gates, 13, 7, 4, 9, 2 and 0 errors at rerouted nets, and +44.79 ps of setup in the flow's final report.

``SIGNOFF PASS livenza_cabac_a1: 30 passed; not applicable: antenna, rebuilt, faults, record``, with ``--record``: no cell added, removed, resized or moved, setup +37.4 ps at SS, hold +3.2 ps at FF, port skew 54.8 ps at FF against 55.6 ps, 123.41 mW, bench (all 12 runs), mutants 30 of 30 and 19 of 20, coverage 99.5% and 99.1%, DRC and LVS clean.

The project's scripts on A1:

- GDS XOR of A0 against A1: ``PASS: 17 layers below M1 compared, none differs``;
- four-state reset simulation and scan shift simulation (4 and 18 chains): PASS;
- flat timing: PASS in all four sessions, setup +41.5 ps at SS, hold +26.9 ps at SS and +3.2 ps at FF; lanes at +7.1, -0.7, +13.9 and +8.0 ps from the top's mean at SS and -1.3, -11.4, +0.8 and -0.2 ps at FF;
- the IR share: PASS (both levels 1.88%);
- the target checks: every item but utilization.

Hand-off
--------

``make handoff`` wrote ``build/handoff/cabac_lane``, ``build/handoff/livenza_cabac`` and ``build/handoff/a1/livenza_cabac``: GDS, netlist, LEF, Liberty at SS, TT and FF, parasitics by corner, the spare map (A1 with ``livenza_cabac_eco_spares.csv``) and the resolved constraints of both modes at each corner. All 18 A0 files and all 6 A1 files passed the endpoint check against the project's own SDC (lane ``func``: 5,335 setup and hold endpoints; top ``func``: 5,800 setup and 5,128 hold; A1 ``func``: 5,805 and 5,133), and the lane copy without one output delay failed (``hold endpoints differ, 1 lost``).
