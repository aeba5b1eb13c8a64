Clean sign-off run 15, the release run of release 1.1
=====================================================

The fifteenth ``make signoff`` from a clean clone, the release run of commit 1cd5889, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run15
    cd release_run15 && git checkout 1cd5889
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 01:45 and its last line reads ``make signoff: exit 0 after 103 minutes``. Its lane and A0 came out equal to those of clean run 14 and trial top_e4, and its A1 equal to that of trial a1_c1 (runs/signoff_r14.rst, runs/lane_clock_r1.rst): the same sign-off figures, the same trim choices and the same ECO errors at every pass.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cabac_lane: 27 passed``: setup +19.9 ps, hold +9.6 ps, 1,877.9 um2 of cells, band utilization 69.7%, IR drop 0.74%, 28.33 mW, port skew 35.3 ps
   * - A0 sign-off
     - ``SIGNOFF PASS livenza_cabac: 29 passed``: setup +20.4 ps, hold +9.0 ps (FF), port skew 46.9 ps at SS and 48.0 ps at FF against 55.6 ps, 1,308.5 um2 of cells, IR drop 1.31%, 122.6 mW
   * - A1 ECO
     - change 1 takes 30 gates and change 2 14; errors at rerouted nets 7, 5, 1, 1 and 0 in four repair passes of eight, none undone
   * - A1 sign-off
     - ``SIGNOFF PASS livenza_cabac_a1: 30 passed``: setup +19.4 ps, hold +8.5 ps (FF), port skew 52.1 ps at FF (``u_init_engine/key_reg[31]``) against 55.6 ps, worst slew 309.2 ps at SS against 320 ps, IR drop 1.32%, 122.6 mW
   * - GDS XOR, A0 against A1
     - ``PASS: 17 layers below M1 compared, none differs``
   * - flat timing, A0
     - every session passes: setup +46.0 ps, hold +24.0 ps (SS) and +9.0 ps (FF), inside the lanes +24.0 and +9.6 ps; lanes' clock offsets +2.0, +2.5, +3.7 and +4.4 ps at SS, -5.6, -7.8, -8.0 and -8.1 ps at FF
   * - flat timing, A1
     - every session passes: setup +32.2 ps, hold +24.0 ps (SS) and +8.5 ps (FF); lanes' clock offsets +0.2, +0.6, +2.9 and +2.9 ps at SS, -7.1, -9.2, -8.8 and -9.2 ps at FF
   * - scan shift, A0 and A1
     - passes on the lane's 4 chains and the top's 18, and fails on both damaged lanes
   * - target checks, A0 and A1
     - pass: utilization over both levels 55.6%, SLVT 21.7% of 69,338 cells, spares 2.47% (lane) and 2.46% (top), every cell within 23.9 um of a spare group, keep-out blocked and clear; every failing case fails
   * - four-state reset, IR share, hand-off
     - pass; the hand-off views of both revisions were written and every resolved constraint file checked

Area
----

``make growth-table`` on this run's databases (um2 of standard cells, routed; release 1.0 from runs/area_r1.rst):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - release 1.0
     - release 1.1
     - change
   * - lane, all cells
     - 2,042.4
     - 1,905.7
     - -136.7
   * - lane, hold buffers
     - 225.9 (3,098)
     - 90.4 (1,105)
     - -135.5
   * - top, all cells
     - 1,378.0
     - 1,413.8
     - +35.8
   * - top, hold buffers
     - 66.4 (911)
     - 107.2 (1,470)
     - +40.8

The lane's remaining hold buffers end mostly at its port buffers (166 chains, 478 buffers) and at flop D pins (98 chains, 135 buffers).

Thin margins
------------

The top's hold at FF is +9.0 ps (A1 +8.5 ps), against +3.2 ps in release 1.0. A1's port skew at FF is 52.1 ps against 55.6 ps, 3.5 ps inside the limit (0.8 ps in release 1.0). A1's worst slew is 309.2 ps against 320 ps, at ``place1605/A``.

Not checked
-----------

Nothing entered the checkout while it ran. Sign-off's ``--record`` rewrote ``runs/signoff.csv`` with this run's figures, and the file was copied back.
