Clean sign-off run 16, the candidate for release 1.2
====================================================

The sixteenth ``make signoff`` from a clean clone, of commit 058ab63, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run16
    cd release_run16 && git checkout 058ab63
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 06:52 and its last line reads ``make signoff: exit 1 after 121 minutes``. Its lane equals trial lane_rc1, its A0 trial top_rc2 and its A1 the A1 ECO run on top_rc2 beforehand, figure for figure and pass for pass (runs/area_r2.rst). The lane and A0 pass; A1 misses one hold endpoint by 0.3 ps, so commit 058ab63 is not a release.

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
     - change 1 takes 30 gates and change 2 14; errors at rerouted nets 5, 2, 1, 1 and 0 in five repair passes of eight, none undone
   * - A1 sign-off
     - ``SIGNOFF FAIL livenza_cabac_a1: 29 passed; failed: slack``: hold -0.3 ps at FF (one endpoint, below), setup +63.2 ps, port skew 44.1 ps at SS and 51.8 ps at FF, worst slew 290.5 ps at SS against 320 ps, IR drop 1.23%
   * - GDS XOR, A0 against A1
     - ``PASS: 17 layers below M1 compared, none differs``
   * - flat timing, A0
     - every session passes: setup +27.5 ps, hold +25.2 ps (SS) and +2.2 ps (FF), inside the lanes +26.5 and +8.8 ps; lanes' clock offsets -1.5 to +3.3 ps at SS and -4.4 to -8.3 ps at FF; every lane input at or past its hold budget
   * - flat timing, A1
     - every session passes (the same A1 built beforehand): setup +27.5 ps, hold +25.2 ps (SS) and +2.0 ps (FF); lanes' offsets up to +4.9 ps at SS and -8.7 ps at FF
   * - target checks, A0
     - pass: utilization over both levels 54.5%, SLVT 21.8% of 69,248 cells, spares 2.58% (lane) and 2.51% (top), every cell within 23.6 um of a spare group, keep-out blocked and clear, IR 1.97% over both levels; every failing case fails
   * - four-state reset, scan shift, budget check's failing case
     - pass, and fail on their bad inputs

The miss
--------

::

    start  u_init_engine/u_even_context/context_word[27]$_DFF_P_
    end    g_lane[3].u_lane (init_data[27])
    slack  -0.3 ps at FF
    stage    29.7 ps  context_word[27]/QN (SDFHx1_ASAP7_75t_L)
    stage    15.7 ps  u_init_engine/u_even_context/hold3212/Y (BUFx2_ASAP7_75t_R)
    stage    13.1 ps  wire3403/Y (BUFx12f_ASAP7_75t_R)
    library hold time 154.9 ps at g_lane[3].u_lane/clk_core

The lane's hold check at ``init_data[27]`` is the one that its view raises to the initialization budget: the lane's mean register arrival at 60 ps of clock slew (142.9 ps at FF), plus 20 ps, less the 8 ps uncertainty. In A0 the same path signs off at +4.6 ps, and the A1 ECO, which routes nets of the east column again, took 4.9 ps from it. Flat timing of the same A1 passes, with hold +2.0 ps at FF and every initialization input of lane 3 past its budget, because the top delivers 25 ps of clock slew at that lane pin, where the lane's mean is about 138 ps, not 142.9. The view's margin was chosen on the safe side of the slew, and that margin is what A1 lost. Either a view that counts the mean at the slew that the top delivers, or an A1 ECO that keeps the hold of the nets it routes, closes it; neither was run in this session.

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
     - as A0, +63.2 ps
   * - A1, hold at FF
     - the miss above, -0.3 ps

Thin margins
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - margin
     - release 1.1
     - run 16
     - limit
   * - A1 port skew at FF
     - 52.1 ps
     - 51.8 ps
     - 55.6 ps
   * - A0 port skew at FF
     - 48.0 ps
     - 52.2 ps
     - 55.6 ps
   * - A1 worst slew at SS
     - 309.2 ps (``place1605/A``)
     - 290.5 ps
     - 320 ps
   * - top hold at FF, A0 and A1
     - +9.0 and +8.5 ps
     - +2.2 and -0.3 ps
     - 0
   * - lanes' clock offsets, SS to FF
     - +2.0 to +4.4 and -5.6 to -8.1 ps
     - -1.5 to +3.3 and -4.4 to -8.3 ps
     - 15 ps

The top's hold at FF lost 6.8 ps in A0, at a scan link of the ring wrap registers, which the flow repaired to 10 ps with global routing's parasitics. That is the gap between global routing and extraction found in runs/area_r2.rst, section The top's hold buffers, and its fix, a hold repair on the extracted parasitics after detailed routing, was not built. A0's port skew at FF rose from 48.0 to 52.2 ps at the ring wrap registers. Both are listed and not fixed.

Not checked
-----------

Nothing entered the checkout while it ran. Sign-off's ``--record`` rewrote ``runs/signoff.csv`` in the clone with this run's figures; it was not copied back, since no release came of the run.
