Clean sign-off run 2
====================

The second ``make signoff`` from a clean clone, with its own empty build folder and an empty home, 8 flow threads, at commit 0889a2a, which carries the fixes of top run r13 (runs/top_r13.rst)::

    git clone <repository> release_run2
    cd release_run2 && env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 11:47. Nothing was changed in its checkout while it ran. Its verdicts: lane SIGNOFF PASS, top SIGNOFF FAIL on one router violation alone.

.. list-table::
   :header-rows: 1

   * - part
     - start
     - minutes
   * - lane, synthesis to placement
     - 11:47
     - 10
   * - lane, clock tree
     - 11:57
     - 5
   * - lane, global routing
     - 12:02
     - 9
   * - lane, detailed routing
     - 12:11
     - 38
   * - lane, fill, final report, GDS, views
     - 12:49
     - 4
   * - top, synthesis to placement
     - 12:54
     - 7
   * - top, clock tree
     - 13:01
     - 5
   * - top, global routing
     - 13:06
     - 9
   * - top, detailed routing
     - 13:15
     - 76, one violation left after the fifteenth pass
   * - top, routing ECO stage
     - 14:31
     - 81, three rounds, one violation left (four markers)

The lane's netlist and DEF are identical to those of lane run r6, whose sign-off passed. The top's placement, tree and global routing are identical to those of the trial t15 of top run r13: 369 long wires repaired, the ring wrap register ``last_busy`` on a leaf buffer of its own with the channel's two spare flops, 570 hold buffers after the tree and 18 after global routing. Its detailed routing took the same course as t15's at 4 threads, violation for violation, and ended on one violation on ``net1844``.

The routing ECO stage
---------------------

``flow/scripts/route_eco.tcl`` ripped up ``net1844`` and ran the detailed router again with the flow's arguments, three times. Each call routes the whole die once more from its guides: the first pass of each round reported 17 to 19 violations, and the rounds ended with 2, 3 and 4 violation markers. The stage took 81 minutes and left one M3 spacing violation between ``net1844`` and the VSS via stack of the core grid at (103.39, 206.79) um in the east column, where the detailed router had left one as well; run r10's last violation was of the same kind beside a VSS stack in the east column. The stage, written for a few nets, made the result no better and is the slowest part of the run. It needs an ECO call of the router that holds every other net as it is (as ``flow/scripts/eco_route.tcl`` does for revision A1) and a look at the pin access beside the core grid's via stacks, where the router's own passes leave the same error.


Verdicts
--------

``SIGNOFF PASS cabac_lane``, 26 items passed, with ``--record``: the same figures as lane run r6 (setup +15.2 ps, hold +15.0 ps, 28.55 mW).

``SIGNOFF FAIL livenza_cabac``, with ``--record``: 27 items passed and one failed, routing (``rules/Metal_Spacing/M3``: VSS and ``net1844`` at 103.401, 206.796 um, the violation that the routing ECO stage left). Passed among the others: electrical (no pin over a slew limit; the ring wrap's wires now end on repeaters in the lane 0/1 channel), clocks (16 of 16: port skew and clock slew, with ``last_busy`` and the channel's spare flops on a leaf buffer beside them), slack (setup +37.6 ps, hold +3.2 ps), levels (the lane's verdict was there), power 123.4 mW (each lane counted with the 28.55 mW of its own run), IR drop, DRC, LVS, mutants, coverage, bench, gate-level simulation and equivalence. The top's cell area is 1,272.7 um2, against 1,337.5 in clean run 1.

The flow ended at 15:57. The sign-off runs took 10 minutes for the lane and 18 for the top, one after the other, at 10 jobs.

The project's scripts
---------------------

They started at 16:25 after the sign-off runs. Four-state reset simulation of both levels: pass, with its failing case. Scan shift simulation of all 18 chains on the routed netlists: pass (the top's chains of 1,165 and 381 stages in their new order), and the two damaged copies fail as they should. Flat timing of both levels with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS
     - hold WNS
     - hold inside the lanes
     - lanes from the top's mean
   * - func SS
     - +41.5 ps
     - +26.0 ps
     - +35.9 ps
     - within 13.6 ps
   * - func FF
     - +287.2 ps
     - +3.2 ps
     - +15.0 ps
     - -5.1, -15.1, +0.7, -5.4 ps

Flat timing fails at FF, by 0.1 ps, on lane 1's clock offset (limit 15 ps), and passes every slack. The IR share (``scripts/ir_share.py`` on the two sign-off reports) passes: lane 0.74%, top 1.14%, both levels 1.87%. The target check on the routed top, run on this run's databases with the same script, fails on utilization alone, 57.2% over both levels against 54%, and passes the rest (SLVT 19.9% of 76,763 cells, spares 2.51% of the top's cell area with every cell within 23.3 um of a group, 13 spare flops on leaves shared with working flops, keep-out clear). The run's own target check gave the same figures (utilization 57.2%, a miss; the lane clean), the failing cases of the target and IR checks failed as they should, and the GDS XOR failed on its copy with one cell moved. ``make signoff`` ended with exit status 1 after 296 minutes, at 16:43.
