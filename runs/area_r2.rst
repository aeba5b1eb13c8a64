Area trials for release 1.2
===========================

Release 1.1 stands at 55.6% utilization over both levels against 54%. These trials take the growth at its causes on the databases of release 1.1 (trial top_e4 with A1 trial a1_c1, equal to clean run 15), and judge each change at global routing or after routing. Every trial restarts from the stage that its change first touches, with 8 flow threads, except where noted.

Hold budgets at the lane's boundary
-----------------------------------

Flat timing of release 1.1 at FF and SS, with a report of the earliest arrival at the first cell that each lane input drives, counted from that lane's own mean register arrival (``budgets.rpt`` of ``make flat-timing``), gave these least arrivals over the four lanes:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 14

   * - lane inputs
     - FF
     - SS
     - budget
   * - ring
     - 30.5 ps (lane 2)
     - 47.0 ps (lane 0)
     - 20 ps
   * - stream (``in_*``)
     - 21.3 ps (lane 0)
     - 34.2 ps (lane 0)
     - 10 ps
   * - initialization (``init_*``)
     - 32.1 ps (lane 2)
     - 68.7 ps (lane 3)
     - 20 ps
   * - control (``rst_n``, ``lane_enable``, ``error_clear``, ``out_ready``)
     - 37.7 ps (lane 2)
     - 63.5 ps (lane 2)
     - 25 ps
   * - scan
     - 21.4 ps (lane 0)
     - 23.1 ps (lane 0)
     - 10 ps
   * - west
     - 2.0 ps (lane 0)
     - -15.3 ps (lane 3)
     - 0

Each budget is the least arrival less 10 ps, rounded down to 5 ps (specification, section Lane hold budgets). The lane's hold repair after the tree (flow/scripts/post_cts.tcl) runs twice: with delay cells inside the lane, which the budgets do not touch (345 buffers in every trial), and with buffers on the paths from and to the ports:

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - trial
     - budgets (ring, east, scan)
     - port repair at the tree
     - lane, routed
   * - release 1.1
     - 0, 0, 0
     - 694
     - 1,905.7 um2, 1,105 hold buffers
   * - lane_h1
     - 30, 15, 10
     - 429
     - stopped in detailed routing
   * - lane_h2
     - 20, 10, 10
     - 521
     - stopped in detailed routing
   * - lane_h3
     - 20; stream 10, initialization 20, control 25; 10
     - 519
     - 1,889.3 um2, 879 hold buffers

The budgets take 16.4 um2 off each lane. Most of the port repair that is left serves the lanes' SRAM write ports, whose 50 ps hold at the typical view binds whatever the budget, and the west channels, which keep 0. Trial lane_h1 was stopped because its ring and east budgets left only 0.5 and 6.3 ps over the earliest arrivals that the top delivered in release 1.1.

The top placed with lane_h3's views (trial top_h3) carried 818 hold buffers against 1,470, but its tree left the ring wrap registers 161 ps after the mean at sign-off, through a leaf whose wire from its branch buffer read 267 ps, and its hold at FF was -121 ps there. In its flat timing lane 2's ``lane_enable`` reached its first load 14.6 ps after the lane's mean, short of the control budget of 25 ps, because nothing in the top's flow asked for more: the lane's view asked only what the lane's own paths need. Since then the views raise each budgeted input's hold check to the budget (flow/scripts/views.tcl), so that the top repairs against it.

The top's hold buffers
----------------------

The top's 1,470 hold buffers of release 1.1 were traced chain by chain on its databases (873 placed by the repair after the tree, 597 by the stock repair at global routing). No chain ends at a lane pin, a ring hop, a top port or a clock gate enable. With every hold buffer taken out, the lanes' inputs still meet hold at FF (west +12.0 ps, the others +31.9 ps or more).

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18

   * - chains end at
     - chains
     - buffers, tree
     - buffers, global route
   * - table SRAM pins
     - 113
     - 403
     - 86
   * - top flop D
     - 667
     - 366
     - 494
   * - top flop SI
     - 93
     - 97
     - 13
   * - top flop SE (``scan_en``)
     - 3
     - 7
     - 4

The largest groups launch from registers behind the clock gates of the stream output queues and the core link's capture, and capture on the register trunk: ``u_stream_out/m_axis_*`` from ``queue0`` and ``queue1`` (78 and 365 buffers) and the table SRAMs' write ports from ``u_core_link/captured`` (376 and 86). At sign-off the queue registers are clocked 74 ps before the ``m_axis`` registers at FF, and ``captured`` 131 ps before the even table SRAM. The two parts of the tree share only the clock port, so no reconvergence credit applies.

Global routing's parasitics read the trunk's registers 29 to 42 ps later than sign-off's extraction, and the gated branches 10 to 18 ps later, so the stock repair at global routing lifts paths that sign-off then reads at +32 to +49 ps. A lower hold margin at that stage is no cure: at 0, -10 and -20 ps it placed 428, 283 and 99 buffers, but the worst endpoint (``spare_15_flop_clk_core_0/SE`` from ``scan_en``) reads 6.8 ps worse at sign-off than at global routing whatever the margin. Scaling the clock wires' delay by 0.75 made some endpoints 18 to 27 ps optimistic. Repairing hold after detailed routing on extracted parasitics would save an estimated 320 buffers (about 23 um2); it was not built.

The tree step now moves a clock gate whose registers stand more than 15 ps before its clock's mean (flow/scripts/post_cts.tcl). On release 1.1's lanes (trial top_g1) only the capture gate qualified, at placement parasitics and SS, and took one buffer; the top's hold buffers fell to 820 at the tree and 1,386 at global routing.

Logic and repair
----------------

Each database of release 1.1 was compared with the one before it, cell by cell. Timing repair resized logic by only 1.4 um2 a lane and 3.7 um2 in the top. The logic class is what synthesis mapped, plus 112 um2 a level of scan flops. Repair buffering is 35.9 um2 a lane and 113.9 um2 in the top, of which 62.5 um2 are the top's long-wire repeaters (flow/scripts/post_detail_place.tcl, 100 um), kept because a detour around the lanes once left a ring wrap net at 436 ps of slew (runs/top_r13.rst).

At sign-off 82% of the lane's logic and 97% of the top's has more than 100 ps of setup slack at SS. Within the cells that the flow may use little of it can shrink (6 um2 a level), because the platform bars the ``*xp*`` and ``*x1p*`` sizes and AO21x1, NAND2x1 and the like are already the smallest allowed. Trials on the lane, judged at global routing against release 1.1 (1,877.9 um2 without taps, setup +15.58 ps, hold +8.04 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - trial
     - area
     - setup
     - hold
     - note
   * - ``RECOVER_POWER = 100``
     - -3.9 um2
     - +7.71 ps
     - +9.97 ps
     - 624 slew misses left
   * - smallest allowed size above 100 ps
     - -3.2 um2
     - +14.19 ps
     - +10.01 ps
     -
   * - ``*xp*`` sizes above 100 ps
     - -53.2 um2
     - -5.97 ps
     - -4.37 ps
     - repair does not close
   * - ``*xp*`` sizes above 200 ps (lane_d1)
     - -75.9 um2
     - +15.76 ps
     - +10.07 ps
     - routed clean
   * - ``ABC_AREA = 1``
     - -28.9 um2 placed
     - -32 ps placed
     -
     - global routing overflows

The stock power recovery stops with two corners (``STA-0103 -scene keyword required``) and ran only with its power report wrapped. Trial lane_d1 took its slack from release 1.1's sign-off. Routed, its final report read setup +20.14 ps and hold +4.99 ps (release 1.1: +21.11 and +6.43 ps). The flow now makes the same swap before global routing with its own timing at the slow corner (flow/scripts/pre_global_route.tcl), for every synthesized logic cell with more than 200 ps of setup slack, in both levels.

Release candidate
-----------------

Trial lane_rc1 carries the budgets, the views' raised hold checks and the swap before global routing at 200 ps. The swap took 2,271 cells to their smallest size (88.0 um2 with placement parasitics). The stock repair at global routing then inserted 137 buffers on 50 nets for slew and capacitance, resized 36 cells (12 up) and added 121 hold buffers, and ended at +15.1 ps of setup and +10.0 ps of hold, with the clock's slack at +12.8 ps after the incremental routes. Detailed routing ended clean. A swap at 150 ps (2,469 cells, 96.4 um2) needed 131 resizes and left the clock's slack at +10.7 ps at global routing, for about 8 um2 more a lane, and was not taken further.

Sign-off of lane_rc1 passed every check but the record (cell area 1,794.2 um2 against the recorded 1,877.9, without taps): setup +23.7 ps, hold +8.8 ps, DRC and LVS clean with the ``*xp*`` cells.

The top placed with lane_rc1's views (trial top_rc1, the top's own swap at 200 ps included: 965 cells, 33.5 um2) routed to 1,355.1 um2 and failed sign-off three ways. Hold at FF was -14.0 ps on 83 stream input paths (``s_axis_tdata[60]`` into ``u_stream_in/skid_data[60]``), because the register nearest the mean, from which the input budgets count, was ``g_stall[3].u_counter/count[0]`` with the flow's parasitics and ``u_stream_in/skid_data[31]`` at sign-off, 25 ps earlier. A scan enable net of 91 loads on one buffer, repaired to 10% below the slew limit at global routing, read 378 ps against 320 at SS. And the routing ECO stage could not clear the router's last short (``u_stream_out/_0967_`` against VSS on M3 beside the stream output's multiplexers): each of its five passes left 4 to 12 errors and was undone. Its first try, with the views' raised checks still counting the hold uncertainty twice, had put 1,090 hold buffers after the tree against 873 in release 1.1.

The flow now repairs the top's input hold against arrivals 25 ps earlier than the budgets (``INPUT_HOLD_MARGIN_PS``; sign-off keeps the budgets of the constraints), and the top's repair at global routing aims 25% below the slew limit. Trial top_rc2, which restarts top_rc1 from the tree, routed without a violation and passed sign-off's timing, clocks, electrical and DRC checks: setup +57.2 ps, hold +2.2 ps at FF, port skew 52.2 ps. Flat timing passes every session, with every lane input at or past its budget (ring inputs at 29.0 ps and more at FF, against 20).

Growth and utilization
----------------------

Cell area of each level routed (um2, from ``make growth-table``, taps included) and utilization over both levels, the top's SRAMs (702.3 um2) and the lanes' SRAMs (1,966.3 um2 a lane) included, over the core of 31,661 um2:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - change
     - lane
     - top
     - utilization
     - note
   * - release 1.1
     - 1,905.7
     - 1,413.8
     - 55.60%
     - clean run 15
   * - hold budgets (lane_h3), top of release 1.1
     - 1,889.3
     - 1,413.8
     - 55.39%
     - the top not rebuilt
   * - and the swap before global routing (lane_rc1), top of release 1.1
     - 1,822.0
     - 1,413.8
     - 54.54%
     - the top not rebuilt
   * - top_rc1
     - 1,822.0
     - 1,355.1
     - 54.36%
     - failed sign-off
   * - top_rc2
     - 1,822.0
     - 1,386.5
     - 54.46%
     - input hold margin and slew margin added

In top_rc2 the top's hold buffers are 1,241 (90.5 um2) against 1,470 (107.2 um2) in release 1.1, and its routing repair 114 buffers (22.6 um2) against 6 (1.7 um2), the price of the wider slew margin.

Clean run 16, ``make signoff`` from a clean clone of commit 058ab63, rebuilt lane_rc1 and top_rc2 figure for figure: the lane and A0 gave SIGNOFF PASS with utilization at 54.5%, and A1 missed hold at FF by 0.3 ps at one lane input (runs/signoff_r16.rst).

Clean run 17, ``make signoff`` from a clean clone of commit 4bc0f14, which changes only the A1 ECO's routing guard against 058ab63, rebuilt the same lane and A0, with utilization at 54.5% (1,794.2 um2 a lane and 1,281.2 um2 at the top by sign-off's count, taps left out), and A1 passed with the lanes' clock nets guarded: it is release 1.2 (runs/signoff_r17.rst). Growth and utilization are those of top_rc2 in the table above.
