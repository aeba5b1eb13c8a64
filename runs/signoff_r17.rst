Clean sign-off run 17, release 1.2
==================================

The seventeenth ``make signoff`` from a clean clone, of commit 4bc0f14, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run17
    cd release_run17 && git checkout 4bc0f14
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 11:40 and its last line reads ``make signoff: exit 0 after 87 minutes``, hand-off views included. Commit 4bc0f14 differs from clean run 16's 058ab63 in documents, in the record of run 16, and in one flow script, ``flow/scripts/eco_route.tcl`` with its comment in ``flow/a1.mk``, which only the A1 ECO reads with the guard set. The lane and A0 of this run equal run 16's figure for figure (setup, hold, port skew, cell area, IR drop, utilization, flat timing), as the flow repeats exactly at its fixed thread counts. Revision A1 is routed with the guard of the lanes' clock nets (eco/README.rst, section Guard of the lanes' clock nets), and its ECO's first routing and first repair pass equal those of trial a1_l2 (9 and 6 errors). The run was the only load on the machine but for the trial a1_l2, which was stopped when the lane's sign-off began.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cabac_lane: 27 passed``: setup +23.7 ps, hold +8.8 ps, 1,794.2 um2 of cells, band utilization 68.2%, IR drop 0.74%, 28.21 mW, port skew 40.0 ps
   * - A0 sign-off
     - ``SIGNOFF PASS livenza_cabac: 29 passed``: setup +57.2 ps, hold +2.2 ps (FF), port skew 44.5 ps at SS and 52.2 ps at FF against 55.6 ps, 1,281.2 um2 of cells, IR drop 1.23%, 122.1 mW
   * - A1 ECO
     - change 1 takes 30 gates and change 2 14; errors at rerouted nets 9 at check 0, then 6, 4 and 0 in three repair passes of eight, none undone; 111 nets rerouted; 14 nets that clock the lanes guarded by two free tracks
   * - A1 sign-off
     - ``SIGNOFF PASS livenza_cabac_a1: 30 passed``: setup +57.2 ps, hold +2.0 ps (FF), port skew 44.9 ps at SS and 52.0 ps at FF, worst slew 290.5 ps at SS against 320 ps, no cell added, removed, moved or resized, IR drop 1.23%, 122.1 mW
   * - GDS XOR, A0 against A1
     - ``PASS: 17 layers below M1 compared, none differs``
   * - flat timing, A0
     - every session passes: setup +27.5 ps, hold +25.2 ps (SS) and +2.2 ps (FF), inside the lanes +26.5 and +8.8 ps; lanes' clock offsets -1.5 to +3.3 ps at SS and -4.4 to -8.3 ps at FF; every lane input at or past its hold budget
   * - flat timing, A1
     - every session passes: setup +27.5 ps, hold +25.2 ps (SS) and +2.0 ps (FF); lanes' clock offsets -1.7 to +3.0 ps at SS and -4.6 to -8.5 ps at FF, within 0.3 ps of A0's; every lane input at or past its hold budget
   * - target checks, A0 and A1
     - pass: utilization over both levels 54.5%, SLVT 21.8% of 69,248 cells, spares 2.58% (lane) and 2.51% (top), every cell within 23.6 um of a spare group, keep-out blocked and clear, IR 1.97% over both levels; every failing case fails
   * - four-state reset, scan shift, flat timing's failing cases
     - pass, and fail on their bad inputs
   * - hand-off
     - views of both revisions written, every resolved constraint file checked (``handoff_sdc: PASS``)

Run 16's miss, closed
---------------------

In run 16, A1 missed hold at FF by 0.3 ps at ``g_lane[3].u_lane/init_data[27]``, because ECO wires ran on the next M5 tracks beside ``clknet_1_1_0_clk_core``, the clock branch to lane 3, and clocked lane 3 5.9 ps later than in A0. In this run's A1 that net's driver sees 9.65 fF (A0 9.53 fF; run 16's A1 12.84 fF), the stage to lane 3's clock delay buffer takes 28.3 ps (A0 28.1 ps; run 16's A1 33.6 ps), and the same path signs off at +4.5 ps at FF, against +4.6 ps in A0. The view's raised hold checks are unchanged: they still read the lane's mean register arrival at 60 ps of clock slew, where the top delivers about 25 ps at FF, so about 5 ps of margin stays in the view.

Worst paths
-----------

Excerpts of sign-off's reports by ``scripts/worst_paths.py`` (start, end, slack, the three largest data stages):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - level
     - worst path
   * - lane, setup at SS
     - ``in_valid`` to ``u_stream/staging_keep[1][6]``, +23.7 ps; ``u_stream/_2623_`` (OR3x1) 71.9 ps, ``_2610_`` (OA211x2) 57.9 ps, ``_2611_`` (AO21x2) 49.9 ps
   * - lane, hold at FF
     - ``u_snapshot/ring_out_data[28]`` to ``ring_out_data[35]`` (scan shift), +8.8 ps; clock to QN 30.7 ps
   * - A0, setup at SS
     - ``scan_en`` to ``g_lane[3].u_lane`` (its ``scan_en`` pin), +57.2 ps; ``place1864`` 51.1 ps, ``rebuffer3483`` 42.8 ps, ``place1863`` 28.4 ps (BUFx12f)
   * - A0, hold at FF
     - ``u_ring_wrap/stage1_data[17]`` to ``stage1_data[18]`` (scan shift), +2.2 ps; clock to QN 26.5 ps, ``hold3143`` 13.1 ps, ``hold3022`` 12.5 ps
   * - A1, setup at SS
     - as A0, +57.2 ps; ``rebuffer3483`` 43.3 ps
   * - A1, hold at FF
     - as A0, +2.0 ps

Thin margins
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - margin
     - release 1.1
     - release 1.2
     - limit
   * - A1 port skew at FF
     - 52.1 ps
     - 52.0 ps
     - 55.6 ps
   * - A0 port skew at FF
     - 48.0 ps
     - 52.2 ps
     - 55.6 ps
   * - A1 worst slew at SS
     - 309.2 ps (``place1605/A``)
     - 290.5 ps (``u_fabric_link/status_copy[202]/SE``)
     - 320 ps
   * - top hold at FF, A0 and A1
     - +9.0 and +8.5 ps
     - +2.2 and +2.0 ps
     - 0
   * - lanes' clock offsets, SS to FF
     - +2.0 to +4.4 and -5.6 to -8.1 ps
     - -1.5 to +3.3 and -4.4 to -8.3 ps (A1 -1.7 to +3.0 and -4.6 to -8.5 ps)
     - 15 ps

The top's hold at FF lost 6.8 ps against release 1.1 at a scan link of the ring wrap registers, which the flow repaired to 10 ps with global routing's parasitics. That is the gap between global routing and extraction found in runs/area_r2.rst, section The top's hold buffers, and its fix, a hold repair on the extracted parasitics after detailed routing, was not built. A0's port skew at FF rose from 48.0 to 52.2 ps at the ring wrap registers (``u_ring_wrap/stage1_data[63]``). Both are listed and not fixed. A1's worst slew fell by 18.7 ps, and A1's port skew at FF is now 0.2 ps below A0's.

Not checked
-----------

Nothing entered the checkout while it ran. Sign-off's ``--record`` rewrote ``runs/signoff.csv`` in the clone with this run's figures, and that file was copied into the repository unchanged. The typical corner's figures were read by sign-off and are not repeated here.
