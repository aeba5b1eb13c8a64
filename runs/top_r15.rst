Top run r15
===========

The routing ECO stage and the lanes' clock trim, run on the routed top of clean sign-off run 2 (top run r14, runs/signoff_r2.rst) with the flow of commit 8e16e49. The run copied that clone's results into variants of its own. The reroute ran with 8 threads in variant ``r2eco``; the trim was first tried alone on a copy of its result (variant ``trimtest``, with an empty router report and 2 threads), and that copy's database then went back into ``r2eco`` for the flow's last steps, with 8 threads::

    make -f $FLOW_HOME/Makefile WORK_HOME=build/orfs DESIGN_CONFIG=flow/livenza_cabac/config.mk \
      FLOW_VARIANT=r2eco NUM_CORES=8 run RUN_SCRIPT=flow/scripts/route_eco.tcl
    make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=trimtest NUM_CORES=2 run RUN_SCRIPT=flow/scripts/route_eco.tcl
    make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=r2eco NUM_CORES=8 finish

In ``make signoff`` the reroute and the trim run as one stage between detailed routing and fill (flow/flow.mk). Commit 049eb1a later moved the repair passes into ``eco_passes.tcl``, shared with the A1 ECO, and allowed up to five; this run needed two, so a clean run at 8 threads should take the same course, which only the next clean run will show.

The router's last error
-----------------------

The detailed router and the old routing ECO stage (three whole-die reroutes, 81 minutes) left one error::

    violation type: Metal Spacing
        srcs: net:VSS net:net1844
        bbox = (103.3920, 206.7890) - (103.4100, 206.8030) on Layer M3

``net1844`` is the scan enable of 42 flops. One of them, ``g_stall[1].u_counter/count[30]``, is mirrored in its row, so its SE pin (M1, x 102.70 to 103.74 um) lies along the row's top edge, under the VSS rail at y 206.82 um. The core grid's VSS strap on M7 (x 103.23 to 103.78 um) drops a via stack to that rail, and the stack's M3 pad spans x 103.25 to 103.76 um at y 206.80 to 206.84 um. The router reached the pin by a via from M2 at x 103.40 um, inside the pad's span, and the M3 enclosure of that via ended 14 nm below the pad. The router's pin access took that point as legal, and its checker does not; the error stays through every pass.

The new stage
-------------

``flow/scripts/route_eco.tcl`` reads the router's report, keeps the supply nets held, and routes the named signal nets again in a session of their own with every other net held as special wiring (``eco_repair.tcl``, as the A1 ECO does), then looks for errors in windows around them with the router's checker (``eco_drc.tcl``) and counts antenna errors over the die.

- Pass 1 with a blockage of the error alone, 4 nm wider: the via moved one track west, to x 103.28 um, still under the pad, and the same error came back.
- So an error at a supply now also blocks that supply's shapes on the layer next to the error, 40 nm wider on each side. With it, pass 1 routed the pin from the west end and left one corner spacing error on M4 between ``net1844`` and ``stall_count[63]``.
- Pass 2 routed both nets again. In a first trial the blockage of pass 1 was gone in pass 2 and ``net1844`` went back under the pad; each pass now blocks the errors of every pass before it. Pass 2 then left no error and no antenna error.

The stage took 3.5 minutes, against 81 for the old one, and changed the wires of ``net1844`` and ``stall_count[63]`` alone. The routing check of sign-off passes with no error (run r2eco_routing, and the full run below).

The lanes' clock trim
---------------------

Clean run 2 had lane 1 clocked 15.1 ps before the top's mean at FF in flat timing, against 15 ps. The tree and global-routing hooks balance against the slow corner only. After the reroute the stage now times the routed top at each corner in a session of its own with extracted parasitics (``flow/scripts/lane_clock_trim.tcl``), and lets each lane's delay buffers, and the tree buffer above them where it drives them alone, take the LVT, RVT or SLVT flavor of the same cell. The flavors differ only in their implant layers, so no wire moves. Each lane takes the choice whose worse corner lies nearest the top's mean when it gains at least 1 ps.

A first trial timed the extracted parasitics straight from the extractor, and read the top's mean at SS as 304.5 ps against 469.1 ps from a SPEF of the same extraction; it chose SLVT everywhere. The sessions now write the SPEF and read it back, as the flow's final report does.

.. list-table:: estimate of each lane's registers against the top's mean (the flow's estimate, from the lane's views)
   :header-rows: 1

   * - lane
     - before, SS / FF
     - choice
     - after, SS / FF
   * - 0
     - -12.7 / -8.7 ps
     - first delay buffer RVT
     - -3.3 / -4.7 ps
   * - 1
     - -24.5 / -19.3 ps
     - its delay buffer RVT
     - -13.8 / -15.8 ps
   * - 2
     - +3.0 / -2.8 ps
     - unchanged
     - +3.0 / -2.8 ps
   * - 3
     - -14.2 / -9.2 ps
     - first delay buffer RVT
     - -4.8 / -5.2 ps

The estimate reads the lanes early against flat timing: in clean run 2 by 11.3 ps at SS and 3.7 ps at FF on every lane. The likely cause is that the lane's views are written with an ideal clock edge at its pin, while a BUFx2 drives it in the top. The trim works on the estimate, so its effect is judged by flat timing below.

Sign-off and flat timing
------------------------

``signoff run signoff/livenza_cabac.toml -j 7 --record -D top=build/orfs/results/asap7/livenza_cabac/r2eco``, with the lane's sign-off (SIGNOFF PASS, 28 checks) rerun first in the same build folder:

- A first full run failed routing only on the pending row, under which nothing failed any more, and levels, which read an old partial lane run left in the build folder (``lane_r6``, PARTIAL). The row was removed and the old runs moved out of the build folder.
- The second run: ``SIGNOFF PASS livenza_cabac: 29 passed``, with ``--record``. Setup +37.6 ps at SS, hold +3.2 ps at FF (inside the top, between two ring wrap registers), routing with no error, DRC 0, LVS, clocks (port skew 55.4 ps against 55.6 ps), electrical, IR drop 1.14%, power 123.4 mW, mutants 100%, levels with the lane's PASS. The figures equal clean run 2's but for 3 um of wire.

The project's scripts on this database (``make -k signoff-checks-a0 TOP_RESULTS=build/orfs/results/asap7/livenza_cabac/r2eco``): four-state reset, scan shift of the 18 chains, flat timing, the target checks and the failing case of the GDS XOR pass, each with its failing case, except utilization (57.2%, signoff/pending).

.. list-table:: flat timing, lanes' registers against the top's mean
   :header-rows: 1

   * - corner
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - clean run 2, worst
   * - SS
     - +7.3 ps
     - -0.5 ps
     - +13.6 ps
     - +6.4 ps
     - +13.6 ps (lane 2)
   * - FF
     - -1.3 ps
     - -11.4 ps
     - +0.7 ps
     - -1.5 ps
     - -15.1 ps (lane 1)

Flat timing passes every session: setup +41.5 ps, hold +26.0 ps at SS and +3.2 ps at FF, hold inside the lanes +35.5 and +15.0 ps. Lane 2 at SS, +13.6 ps, is now the nearest to the limit; the trim left it, since its estimate stood at +3.0 ps.

Open
----

- The estimate's bias against flat timing (about 11 ps at SS) remains; views written with the lane's real clock edge, or a trim step that reads flat timing, would aim better.
- The reroute and trim ran here on a copied database, not inside one ``make signoff``.
