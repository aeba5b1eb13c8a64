Lane area trials
================

Release 1.0 missed one target, utilization over both levels (57.2% routed against 54%, with 3 points allowed). This record finds where the area grows, measures the hold margin that drove most of the growth, and gives the trials that led to the lane flow of clean run 11 (runs/signoff_r11.rst).

Where the area grows
--------------------

Release 1.0 (commit d9bbd6c) was rebuilt from a clean checkout with ``make lane-abstract top-final`` at 8 threads, and its timing signed off with ``signoff run --only timing``. The lane's sign-off figures came out equal to those of the release run (setup +15.2 ps, hold +15.0 ps), and so did the top's (setup +37.6 ps, hold +3.2 ps). ``make growth-table`` on its databases gives, for the lane (um2 of standard cells):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - class
     - placed
     - tree
     - global route
     - routed
   * - logic
     - 1,645.9
     - 1,645.9
     - 1,646.3
     - 1,646.3
   * - port buffers, placement repair, spares, taps
     - 141.9
     - 141.9
     - 142.2
     - 142.2
   * - clock buffers and dummy loads
     - 0
     - 25.9
     - 25.9
     - 25.9
   * - hold buffers
     - 0
     - 217.1 (2,978)
     - 225.9 (3,098)
     - 225.9 (3,098)
   * - routing repair
     - 0
     - 0
     - 2.2
     - 2.2
   * - total
     - 1,787.8
     - 2,030.8
     - 2,042.4
     - 2,042.4

Hold buffers are 11.1% of the routed lane, and four lanes carry 904 um2 of them, against 66.4 um2 (911 buffers) at the top. Of the lane's 1,570 scan links, 813 joined flops on one clock leaf and 757 crossed leaves, and the crossing links carried 1,073 hold buffers. The hold chains ended on 1,068 scan inputs, 182 port buffers, 106 flop D pins, 105 SRAM write-data pins and 22 SRAM address pins. The lane's repair margin was 20 ps, and sign-off read +15.0 ps at FF.

Hold margin
-----------

``make hold-gap`` times each lane alone and inside the flat top on the same rebuild and matches every endpoint. At FF no path inside a lane reads worse flat (the smallest gap is -0.0 ps over register-to-register, scan, SRAM and clock gate paths), because clock reconvergence pessimism removal gives back the derate on the top's tree ahead of the lane. The west inputs read worse flat by the lane's clock offset plus about 4 ps, at most 4.8 ps (lane 2), and the ring, east and scan inputs read at least 25.9, 36.0 and 15.9 ps better. With the 5.0 ps lost from the last repair to sign-off, the lane's margin is 10 ps (specification, section Hold margins).

Changes
-------

- Scan chains are stitched again after the tree, each chain's band taking whole clock leaves in the order of their mean height and each leaf walked from the nearest flop (``SCAN_BY_LEAF``). The chains keep their lengths (393 and 394 flops).
- After the tree, hold paths inside the lane are repaired first with the platform's delay cells HB1xp67 to HB4xp67 (``HOLD_DELAY_CELLS``), with the paths from and to the ports held out of that step by exceptions of the flow's session. Port paths and the repair after global routing keep BUFx2.
- The lane's hold margin is 10 ps.

Trials
------

Each trial started from the rebuild's placed lane (3_place), so that only the stages from the tree on differ.

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 34

   * - trial
     - flow
     - lane cells, routed
     - result
   * - area_t1
     - leaves and delay cells for every hold repair, margin 10 ps
     - 1,871.3 um2 after the tree
     - tree stage only
   * - area_t2
     - t1, and each memory fed from the tree level that leaves least hold
     - 1,855.8 um2 after the tree
     - setup -15.6 ps after global routing, -3.9 ps in the flow's final report, hold -1.5 ps at ``ring_out_busy``; stopped
   * - area_t3
     - t2 with the delay cells after the tree only
     - 1,874.7 um2, 647 hold buffers
     - sign-off setup -3.1 ps: ``ring_out_busy`` through one HB4xp67 of 102 ps at SS
   * - area_t4
     - t3 with port paths on BUFx2, margin 8 ps
     - not tabled
     - sign-off setup +4.4 ps, hold +7.9 ps; port skew 56.2 ps at SS against 55.6 ps
   * - area_t5
     - t4 with the memories on their leaf's parent again
     - 1,900.7 um2, 1,041 hold buffers
     - sign-off setup +19.8 ps, hold +6.2 ps, port skew 36.8 ps

In trial area_t4 the memories' buffers hung on nets two levels up the tree and loaded them, and a bin channel register arrived 24 ps later than in release 1.0. Its memory move was dropped. The flow of trial area_t5 with a margin of 10 ps is that of clean run 11.

In trial area_t5 1,490 of the 1,570 scan links join flops on one leaf, and none of them carries a hold buffer. The 80 links between leaves carry 18. The remaining hold buffers end mostly at port buffers (166 chains, 478 buffers) and in logic behind the ports: the lane's constraints bound every input by a minimum delay of 0 at the mean clock arrival, and flat timing shows the ring and east inputs 25.9 to 36.0 ps better than that bound. A hold budget at those ports from the top's real launch would remove most of them. This changes the lane's interface budgets and was not done.

Not checked
-----------

The trials were judged by sign-off's timing group alone (``--only timing``). Trial area_t4's cells were not tabled, and none of the trials went through the top.
