Top run r7
==========

The top at RTL commit 3d58d87 with the views of lane run r4, from floorplan to detailed routing with the scripts of commit ab034c3, 6 threads::

    make -f $FLOW_HOME/Makefile WORK_HOME=build/orfs DESIGN_CONFIG=flow/livenza_cabac/config.mk LANE_VIEWS=<lane r4 views> finish

The run was stopped in detailed routing. It decided three changes to the top's scripts.

Clock tree step
---------------

Run r6 had stopped in the SRAM clock hook with ``no leaf of clk_core``. A copy of the hook that saved the database and listed the clock net's loads before the walk showed the cause::

    DBG iterm wire1906 A in=1 out=0 master=BUFx12f_ASAP7_75t_SL

The tree builder's repair of long clock wires (``-repair_clock_nets``, ``RSZ-0047``, 6 buffers) had put a buffer named ``wire1906`` between the clock port and the tree, and the hook followed only buffers named ``clkbuf``, ``delaybuf`` or ``clkload``. The hook now follows every buffer master and counts a net as a leaf by its flops. The session of run r6 had not run that repair, which is why it passed. The tree step then passed: both table SRAMs went on buffers of their own beside leaves 34.0 um and 5.8 um away, and repair after the tree left setup at -15.5 ps (one endpoint) and hold at +10.0 ps.

Lane insertion
--------------

The clock arrival at each register, read on the tree of run r6 at SS with placement parasitics, put the top's clk_core registers at a mean of 488.8 ps (420 to 612 ps). The lanes' clock pins were reached at 193 to 212 ps, and the lane's own mean insertion is 221.8 ps (lane run r4), so the lanes' registers sat 55 to 75 ps ahead of the top's. The tree builder balances a lane's pin against the latest register in the lane's view (``max_clock_tree_path``, 253 to 277 ps), not against the mean. The tree hook now adds buffers on each lane's clock pin until the lane's registers are within 10 ps of the top's mean, and sizes the last buffer for the smallest gap. On the same tree the four lanes then sat within 3 ps of the mean.

Global and detailed routing
---------------------------

Global routing ended with no overflow. The one setup miss at global route (-23.2 ps) was the functional path from ``scan_en`` to lane 3, which the flow times because it leaves the scan enable free, and which sign-off holds at 0 in the functional mode.

Detailed routing went from 4,065 violations after the first iteration to 202 after the tenth, and no lower in the two that followed::

    [INFO DRT-0199]   Number of violations = 208.
    [INFO DRT-0199]   Number of violations = 202.

The iteration report placed 143 of them at x = 4.2 um, beside the west pins of every lane, and 21 at x = 102.2 to 102.4 um, between lane 0's east edge and the keep-out (88 metal spacing, 87 end-of-line keep-out, 13 end-of-line spacing, 11 cut spacing, 2 shorts). At the west, the first pair of M7 straps (2.81 to 4.22 um) stood at the east end of the 3.24 um strip, and its via stacks down to the rails took the M3 and M4 tracks that lead to the lanes' M4 pins. At the east, the rows in the keep-out band ended at the keep-out, which left a row 0.4 um long between lane 0 and the keep-out, whose rails and their supply stubs on M6 and M7 sat in the 0.92 um gap that lane 0's stream pins must cross.

The straps now start at the west end of the strip (offset 0.4 um, first pair at 1.21 to 2.62 um), and the rows in the keep-out band end 2 um short of the keep-out, which puts their end under lane 0. Run r9 carries both.

Not checked
-----------

The run reached no routed database, so nothing after detailed routing was measured. Its logs were removed with the stages that run r9 rebuilt, so the figures above are those read while it ran.
