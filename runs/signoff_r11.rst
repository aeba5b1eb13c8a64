Clean sign-off run 11
=====================

The eleventh ``make signoff`` from a clean clone, started as the release run of commit 6aee191, the lane flow of runs/area_r1.rst with a hold margin of 10 ps, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run11
    cd release_run11 && git checkout 6aee191
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 19:21 and its last line reads ``make signoff: exit 1 after 102 minutes``. Clean runs 9 (commit d423d40) and 10 (commit f086eae) had been stopped in their lane flows, after trial lanes showed a port skew miss (area_t4) and the hold margin was measured again over all four lanes. It is not a release: the lane gives SIGNOFF PASS, but A0 and A1 give SIGNOFF FAIL on one item each, and two of the project's scripts missed.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cabac_lane: 27 passed``: setup +19.9 ps, hold +9.6 ps, 1,877.9 um2 of cells (2,014.5 in release 1.0), 28.33 mW
   * - A0 sign-off
     - ``SIGNOFF FAIL livenza_cabac: 28 passed; failed: clocks``: port skew at SS 63.2 ps against 55.6 ps, ``u_stream_in/skid_valid`` at 375.7 ps against a mean of 438.8 ps, 18 of 1,163 port registers over. Setup +32.9 ps, hold +9.1 ps (+3.2 ps in release 1.0), 1,306.3 um2 of cells (1,272.7)
   * - A1 ECO
     - errors at rerouted nets 15, 6, 2 and 0 in three repair passes of eight, none undone
   * - A1 sign-off
     - ``SIGNOFF FAIL livenza_cabac_a1: 29 passed; failed: clocks``: the same register at 63.6 ps. Port skew at FF 43.0 ps against 55.6 ps (54.8 ps in release 1.0). Setup +31.7 ps, hold +9.1 ps
   * - GDS XOR, A0 against A1
     - clean, 17 layers below M1 compared
   * - flat timing, A0 and A1
     - setup +46.0 ps, hold +24.0 ps (SS) and +9.1 ps (FF), inside the lanes +24.0 and +9.6 ps; misses lanes 0 and 1 clocked 18.4 and 16.9 ps after the top's mean at SS (18.7 and 17.2 ps on A1), against 15 ps
   * - scan shift, lane and top
     - missed: the trace stopped at the first HB4xp67 hold cell in each lane chain (``chain 0 stops after 80 stages on net u_stream/_0338_``)
   * - target checks
     - missed on the same trace (``chain from scan_in[0] stops after 80 flops``); every other target passed
   * - four-state reset, IR share, hand-off
     - passed; the hand-off views of both revisions were written and every resolved constraint file checked

The scan and target misses were in the checks, not the design: both traced chains through cells named BUF only. Commit 59e41b3 lets them pass through delay cells as well. On this run's databases the corrected scan shift check passes on all 18 chains and still fails on both damaged lanes, and the corrected target checks pass, with utilization over both levels 55.6% (57.2% in release 1.0) and SLVT 21.7% of 69,324 cells.

Area
----

``make growth-table`` on this run's databases (um2 of standard cells, routed):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - release 1.0
     - run 11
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
     - 1,411.7
     - +33.7
   * - top, hold buffers
     - 66.4 (911)
     - 107.3 (1,472)
     - +40.9

Over both levels the cells fell by 513 um2. The top took 561 more hold buffers, mostly on its paths into the lanes: the lanes' own port paths now carry less delay, so the lanes' timing views ask more hold at their inputs. In the lane, 1,490 of 1,570 scan links join flops on one leaf and none of them carries a hold buffer.

Clock balance at the top
------------------------

The lanes' mean register arrival in their views moved from 216.6 to 212.8 ps at SS, and the top's tree came out differently. The top flow's own estimate put the lanes -3.7, -1.6, +1.9 and -10.4 ps from the top's mean after the tree, and flat timing at sign-off read +18.4, +16.9 and less for lanes 0 and 1. The skid register of the stream input sits on a leaf that the tree reaches early, and release 1.0 already stood at 50.1 ps of port skew at SS on another early register. Neither miss is fixed in this run.

Trial top_e1
------------

Commit 006d925 gives every leaf of the top that the tree reaches more than 35 ps before the mean a BUFx4 ahead of its leaf buffer. Trial top_e1 built the top again with it on this run's lanes (``make top-final``, then ``signoff run --only timing,clocks`` and ``make flat-timing``). The tree step moved 14 leaves, from 44 to 75 ps before the mean to 29 to 48 ps before it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 11
     - top_e1
   * - port skew at SS
     - 63.2 ps, miss
     - 47.0 ps
   * - port skew at FF
     - 43.3 ps
     - 44.6 ps
   * - setup, hold
     - +32.9, +9.1 ps
     - +23.5, +9.0 ps
   * - lanes' clock offsets in flat timing at SS, worst
     - lanes 0 and 1, 18.4 and 16.9 ps
     - lanes 1 and 3, 15.4 and 19.3 ps

The offsets stay a miss. The flow's trim stage read lane 3 at -13.4 ps at SS, from the lane's views and its own parasitics, where flat timing reads +19.3 ps. The views' clock insertion comes from the lane alone, where the clock enters with a slew of 39.7 ps at SS, against about 54 ps in the flat top (``make hold-gap``). A1's ECO and the rest of sign-off have not run on trial top_e1.

Not checked
-----------

Nothing entered the checkout while it ran. Sign-off's ``--record`` rewrote ``runs/signoff.csv`` with this run's figures, and the file was copied back.
