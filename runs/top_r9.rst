Top run r9
==========

The top at RTL commit 3d58d87 with the views of lane run r5, from floorplan to detailed routing with the scripts of commit 19d4e11 (the M7 straps moved west and no row beside the keep-out), 8 threads::

    make -f flow/flow.mk top-final FLOW_THREADS=8

A run r8 with the same views but the floorplan of run r7 was stopped at global routing once run r7 had shown the floorplan's faults. Its tree step gave the same lane balance as below.

Clock tree
----------

The tree hook put the lanes' registers on the top's mean clock arrival, with one or two buffers on each lane's clock pin::

    clock: g_lane[0].u_lane registers -0.4 ps from the top's mean of 439.8 after 2 buffers
    clock: g_lane[1].u_lane registers -3.3 ps from the top's mean of 439.8 after 1 buffers
    clock: g_lane[2].u_lane registers -4.6 ps from the top's mean of 439.8 after 1 buffers
    clock: g_lane[3].u_lane registers 0.4 ps from the top's mean of 439.8 after 2 buffers

These figures are at SS with placement parasitics and the lane's mean insertion of 213.0 ps from its views. After repair, setup was +25.1 ps and hold +9.8 ps.

Global route
------------

No overflow, 194,000 um of wire. With global-route parasitics, 234 hold endpoints failed (the worst -97 ps at ``u_ring_wrap/busy_stage1`` and -82 ps at the scan input of a spare flop), and repair at global route cleared them with 243 hold buffers in 12 minutes. Setup kept one miss of 1.4 ps, on the functional path from ``scan_en`` to lane 3 that sign-off holds at 0.

Detailed routing
----------------

The moved straps and the rows cleared the places where run r7 stalled. Violations went from 3,929 after the first pass to 535, 30 and 8, and from the fifteenth pass on one remained::

    violation type: Metal Spacing
        srcs: inst:u_init_engine/u_table_odd/u_macro net:u_init_engine/even_rdata\[0\]
        bbox = (118.0000, 211.7760) - (118.0240, 211.8240) on Layer M4

The two table SRAMs were stacked with no gap, so the lowest pin of the upper one stood 48 nm above the lower one's obstruction, and the wire into that pin broke the M4 spacing rule in every pass. The run was stopped in its twentieth pass. The tables now stand 0.5 um apart (run r10).

Not checked
-----------

No routed database came out of this run, so nothing after detailed routing was measured.
