Top run r13
===========

Trials of the top's clock tree, scan order and long-wire repair on the placement of the first clean rebuild (clean sign-off run 1, runs/signoff_r1.rst), each taken to global routing and judged there, with the lane of run r6. Three variants of the flow, each its own ``FLOW_VARIANT`` started from that rebuild's databases::

    make -f $FLOW_HOME/Makefile WORK_HOME=build/orfs DESIGN_CONFIG=flow/livenza_cabac/config.mk \
      FLOW_VARIANT=t13 NUM_CORES=8 do-cts do-5_1_grt

t13 started from the rebuild's placed database, with 8 threads; t14 and t15 from its database after the IO placement (t14) or after resizing (t15), with 4 threads. The flow scripts are those of commit 7ad3756 with the switches of each variant set.

Causes read in the rebuild's database
-------------------------------------

- Hold buffers (1,269 after the tree, 192 after global routing): about 900 after the tree went to the even table SRAM's write data, whose clock buffer was fed from a leaf's parent net 32 um away and arrived 50 ps after the registers' mean, and most of the rest to the scan inputs of the top's chains, which were stitched by place across the clock gates' branches (the snapshot gate's branch arrives about 70 ps after the ungated one).
- Ring wrap data slew (436.5 ps at SS): the repeater that placement put in the lane 1/2 channel drove 123 um of straight distance to the wrap's registers, which the router took west to the die's west strip, 125 um south on M5 and east again on M4 (246 um, 4.3 kOhm, 50 fF extracted). The global router's parasitics see no slew violation on such wires (0 pins in t14), so repair after global routing cannot find them. A repair round at the end of the global-route hook stopped with ``EST-0104 inconsistent parasitics state`` (t13) and was taken out.
- Clock slew on ``spare_18_flop_clk_core_0``: the ring wrap register ``last_busy`` stands in the lane 0/1 channel, and the tree builder put it on a leaf 62 um south under lane 0. The channel's two spare flops joined that leaf, since its register was the nearest one.

Changes and their effect
------------------------

.. list-table::
   :header-rows: 1

   * - variant
     - flow change
     - hold buffers, tree + global route
     - setup / hold at global route
   * - rebuild (clean run 1)
     - none
     - 1,269 + 192
     - (sign-off +31.7 ps setup, +8.8 ps hold)
   * - t13
     - memory clock buffers fed from the level nearest the mean (even table 50.0 -> -12.7 ps, odd table 46.5 -> -17.4 ps); spare flops on the leaf whose buffer is nearest
     - 1,137 + 529
     - +31.7 / +5.2 ps
   * - t14
     - t13, scan chains through each clock gate's flops in turn (7 groups on ``clk_core``, 3 on ``clk_fabric``), far registers onto a nearer leaf or a leaf buffer of their own (``last_busy``, 62.3 um from its leaf buffer; both channel spare flops then on its new leaf, 9.6 and 7.2 um away)
     - 566 + 276
     - +39.3 / +10.1 ps
   * - t15
     - t14, and repair of wires over 100 um after detailed placement (411 repeaters on 369 nets; the ring wrap's data wires now end on repeaters in the lane 0/1 channel, 60 um from the registers)
     - 570 + 18
     - +29.2 / +4.2 ps

No leaf of ``clk_core`` stood more than 40 ps after the mean with placement parasitics in any variant, so the late-leaf step changed nothing. The global router reported no overflow in any variant. t15's settings went into commit 7ad3756 and into clean sign-off run 2; the trials themselves were not routed in detail.

Open
----

- Whether the repeaters cure the ring wrap's slew is known only from extracted parasitics, after detailed routing. The wrap's wires still take the west strip rather than M7 over the lanes, for a reason not found.
- About 400 hold buffers still go to the even table SRAM's write data after the tree; the SRAM's hold time itself needs most of them.
