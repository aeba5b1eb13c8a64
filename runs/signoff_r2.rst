Clean sign-off run 2
====================

The second ``make signoff`` from a clean clone, with its own empty build folder and an empty home, 8 flow threads, at commit 0889a2a, which carries the fixes of top run r13 (runs/top_r13.rst)::

    git clone /work/main release_run2
    cd release_run2 && env -i PATH=$PATH HOME=<empty folder> FLOW_HOME=/opt/orfs/flow make signoff

It started at 11:47. Nothing was changed in its checkout while it ran.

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
     - still running at the time of writing (see below)

The lane's netlist and DEF are identical to those of lane run r6, whose sign-off passed. The top's placement, tree and global routing are identical to those of the trial t15 of top run r13: 369 long wires repaired, the ring wrap register ``last_busy`` on a leaf buffer of its own with the channel's two spare flops, 570 hold buffers after the tree and 18 after global routing. Its detailed routing took the same course as t15's at 4 threads, violation for violation, and ended on one violation on ``net1844``.

The routing ECO stage
---------------------

``flow/scripts/route_eco.tcl`` ripped up ``net1844`` and ran the detailed router again with the flow's arguments. That call routes the whole die once more from its guides: its first pass reported 17 to 18 violations, and it ended its first round with 2 violations, on the same net. Its second round started at about 15:00. This stage, written for a few nets, is the slowest part of the run. It needs an ECO call of the router that leaves the other nets alone (fewer passes, or the router held to the ripped nets' region), which the next change of the flow must give it.
