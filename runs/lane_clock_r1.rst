Lane clock balance trials
=========================

Clean run 11 (runs/signoff_r11.rst) and its trial top_e1 left the lanes' registers clocked up to 19.3 ps after the top's mean arrival at SS in flat timing, against the 15 ps of the specification (section Lane clock insertion). This record finds why the top's flow aimed the lanes at the wrong figure, and gives the trials behind commits 537ecbe and e4bc1ac. Every trial builds the top again on clean run 11's lane, with ``make top-final`` at 6 flow threads, then ``signoff run signoff/livenza_cabac.toml --only timing,clocks`` and ``make flat-timing``.

Why the estimate was off
------------------------

The routing ECO stage (flow/scripts/route_eco.tcl) measures each lane's offset from the top's mean at each corner with extracted parasitics, and writes it in its report. For trial top_e1 it read the lanes, with the flavors it chose, at +4.5, +5.0, +2.4 and +6.6 ps at SS and -3.8, -7.1, -8.0 and -6.0 ps at FF. Flat timing found them at +15.0, +15.4, +13.3 and +19.3 ps at SS and +0.1, -3.1, -3.7 and -1.4 ps at FF: the stage read every lane 10.4 to 12.8 ps early at SS and 3.9 to 4.6 ps early at FF.

The stage counts a lane's offset as the clock's arrival at the lane's pin, plus the lane's own mean register arrival from its views, less the top's mean. A timing session of trial top_e1's routed top at SS, loaded as the stage loads it but with sign-off's parasitics (not a committed script), gave the same top mean (467.8 ps, late arrivals) and lane pin arrivals (257.4 to 261.5 ps) with either set of parasitics, so the top's parasitics were not the cause. The lane's views were: they are written without a driving cell, so the lane's mean register arrival in them (212.8 ps at SS) was taken with an ideal edge at clk_core, while the top's tree delivers 47.9 ps there (59.3 ps at lane 3). In flat timing the lanes' own insertion, from pin to registers, is 225.6 ps (228.1 ps at lane 3).

Commit 537ecbe: a table over slew
---------------------------------

flow/scripts/views.tcl now writes the lane's mean register arrival for slews of 0 to 120 ps at clk_core, and the top's tree step and routing ECO stage read it at the slew that the top delivers to each lane. On clean run 11's lane, at SS::

    0 212.8
    15 217.5
    30 222.4
    45 226.1
    60 229.4
    75 232.7
    90 234.9
    120 239.3

At 47.9 ps that gives 226.6 ps against 225.6 ps in flat timing, and at 59.3 ps 229.2 ps against 228.1 ps.

Trial top_e2 (commit 537ecbe): the routing ECO stage read the lanes, with the flavors it chose, at +5.3, +4.3, +2.8 and +6.2 ps at SS and -5.4, -14.2, -15.2 and -7.9 ps at FF; flat timing found +2.6, +1.3, +0.3 and +3.5 ps at SS and -6.5, -15.0, -15.7 and -8.8 ps at FF. The estimate is now within 2.5 to 3.0 ps at SS and 0.5 to 1.1 ps at FF, on the late side at SS because the stage counts late arrivals where flat timing takes the midpoint of early and late. Port skew passed at every corner (47.7 ps at SS, 49.4 ps at FF, against 55.6 ps), setup +28.9 ps and hold +7.5 ps, but lane 2 stood 15.7 ps before the top's mean at FF, a miss.

Clean run 12, started at commit 537ecbe, was stopped in its A1 ECO once its A0 showed the same miss: its lane gave SIGNOFF PASS, its A0 failed only on the pending row of port skew, under which nothing failed any more, and flat timing read lane 2 at -15.7 ps at FF, as in trial top_e2.

What held lanes 1 and 2 early
-----------------------------

In trial top_e2 the tree step (placement parasitics) left lanes 1 and 2 at -2.2 and -2.7 ps with one BUFx2 each and lanes 0 and 3 at +2.1 and +1.5 ps with two buffers each. The step after global routing then read every lane 18.4 to 32.2 ps early and gave each lane's last buffer the slowest size, BUFx2, while the routing ECO stage, with extracted parasitics, read the lanes at -10.4 to +5.3 ps with the same buffers. In trial top_e1 that step had read the lanes 21.2 to 25.4 ps earlier than the routing ECO stage did, and in trial top_e2 21.1 to 24.1 ps: global routing's parasitics make the top's tree slower than the lanes' pins. With all buffers LVT, the routed lanes stood 8.6 to 10.7 ps earlier against the top at FF than at SS. The only way left to delay lanes 1 and 2 was the RVT flavor of their one buffer, which added 12.9 to 13.2 ps at SS and 3.9 to 4.1 ps at FF, and that could not bring both corners within 15 ps.

Commit e4bc1ac: an aim between the corners
------------------------------------------

The tree step aims each lane at 5 ps after the top's mean at SS (LANE_CLOCK_AIM_PS), midway between the corners; a lane more than 5 ps before the aim gets another buffer, and the last two buffers take the pair of sizes that brings it nearest. The step after global routing is dropped. The routing ECO stage keeps its choice of flavors at both corners.

Trial top_e3 aimed at 5 ps with the last buffer sized alone. Its tree step left every lane where trial top_e2's had, lanes 1 and 2 at -2.2 and -2.7 ps with one BUFx2 each: a second buffer took them 10 ps or more past the aim, and the step removed it again. The trial was stopped in detailed routing. Trial top_e4 (commit e4bc1ac) started from trial top_e2's placement:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - lane
     - tree step, SS
     - routing ECO stage, SS and FF
     - flat timing, SS
     - flat timing, FF
   * - 0
     - +4.4 ps, 2 buffers
     - +4.5, -4.5 ps
     - +2.0 ps
     - -5.6 ps
   * - 1
     - +5.4 ps, 2 buffers
     - +4.7, -7.3 ps
     - +2.5 ps
     - -7.8 ps
   * - 2
     - +5.0 ps, 2 buffers
     - +5.5, -7.8 ps
     - +3.7 ps
     - -8.0 ps
   * - 3
     - +1.5 ps, 2 buffers
     - +7.1, -7.2 ps
     - +4.4 ps
     - -8.1 ps

Flat timing passes in both modes at both corners, with setup +46.0 ps and hold +24.0 ps (SS) and +9.0 ps (FF). Sign-off of the top's timing and clocks passes but for the pending row of port skew, under which nothing failed: port skew 46.9 ps at SS and 48.0 ps at FF against 55.6 ps, setup +20.4 ps, hold +9.0 ps. Both rows of port skew and the flat timing row were removed from signoff/pending in commit e4bc1ac, and clean run 13 started at that commit.
