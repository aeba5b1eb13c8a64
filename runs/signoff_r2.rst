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
     - 81, three rounds, one violation left (four markers)

The lane's netlist and DEF are identical to those of lane run r6, whose sign-off passed. The top's placement, tree and global routing are identical to those of the trial t15 of top run r13: 369 long wires repaired, the ring wrap register ``last_busy`` on a leaf buffer of its own with the channel's two spare flops, 570 hold buffers after the tree and 18 after global routing. Its detailed routing took the same course as t15's at 4 threads, violation for violation, and ended on one violation on ``net1844``.

The routing ECO stage
---------------------

``flow/scripts/route_eco.tcl`` ripped up ``net1844`` and ran the detailed router again with the flow's arguments, three times. Each call routes the whole die once more from its guides: the first pass of each round reported 17 to 19 violations, and the rounds ended with 2, 3 and 4 violation markers. The stage took 81 minutes and left one M3 spacing violation between ``net1844`` and the VSS via stack of the core grid at (103.39, 206.79) um in the east column, where the detailed router had left one as well; run r10's last violation was of the same kind beside a VSS stack in the east column. The stage, written for a few nets, made the result no better and is the slowest part of the run. It needs an ECO call of the router that holds every other net as it is (as ``flow/scripts/eco_route.tcl`` does for revision A1) and a look at the pin access beside the core grid's via stacks, where the router's own passes leave the same error.

