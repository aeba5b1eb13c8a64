Top run r10
===========

The top at RTL commit 3d58d87 with the views of lane run r5, from floorplan to GDS with the lanes merged, with the scripts of commit 5b8674b (the table SRAMs 0.5 um apart). The first detailed route was stopped after ten passes with one violation left, and the route and final stages were run again with 12 threads and detailed routing ending at its fifteenth pass::

    make -f flow/flow.mk top-final FLOW_THREADS=8
    make -f flow/flow.mk top-final FLOW_THREADS=12

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - lanes' registers -4.5 to +0.3 ps from the top's mean of 440.2 ps (SS, placement parasitics), with one or two buffers a lane; setup +43.0 ps and hold +10.2 ps after repair
   * - global route
     - no overflow, 190,900 um; setup +7.2 ps, hold +10.0 ps after 170 hold buffers, in 5 minutes
   * - detailed route
     - 3,771 violations after the first pass, 487, 335, then 3, 2 and 1 from the eighth pass on; 33 minutes
   * - final (flow's report)
     - setup WNS +45.6 ps, one router violation left, GDS with the four lanes merged

The last violation is an M3 spacing between a signal wire and a VSS via stack of the M7 straps in the east column::

    violation type: Metal Spacing
        srcs: net:VSS net:net1875
        bbox = (109.4400, 231.6770) - (109.4580, 231.6910) on Layer M3

Sign-off
--------

``make signoff-top`` (``signoff run signoff/livenza_cabac.toml -j 10 --record``) took 18 minutes and gave SIGNOFF FAIL with 21 checks passed. Slack passed in both modes at SS, TT and FF with extracted parasitics: setup +31.9 ps at SS (``scan_en`` to a capture register's scan enable) and hold +6.7 ps at SS and +1.2 ps at FF. The bench, gate-level simulation, coverage (99.5% of lines, 99.1% of branches), mutants (30 of 30, 19 of 20), equivalence with the RTL, power (116.4 mW on the encode run at TT) and the goals passed. These failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - crossings
     - 30 unlisted crossings
     - the ``TABLE_DATA`` read word crosses to the fabric side under the acknowledge handshake and had no entry; listed as qualified since, and a run of that check alone then passed
   * - electrical
     - 68 pins over the slew limit at SS, worst 908.8 ps on the clock gates' SE pins
     - the ``test_mode`` input reaches 14 pins across the die, the four lanes among them, with no buffer
   * - clocks
     - port skew 90.2 ps against 55.6 at SS; clock slew 149.9 ps at TT on a spare flop
     - the ring wrap registers are clocked 90 ps after the port registers' mean; 19 spare flops got leaf buffers of their own
   * - routing
     - 1 M3 spacing violation
     - the router's last violation, beside a VSS via stack
   * - ir
     - 2.52% on VDD, 2.33% on VSS against 1.5%
     - M7 straps at 10.8 um feed the lanes' M6 pins too sparsely
   * - drc
     - 2,972 markers in three M4 rules along lane 0's south edge
     - not diagnosed
   * - lvs, drc gds/cells
     - the lane cell differs from the lane's own GDS
     - not found; outline, shape count and sub-cells agree
   * - levels
     - the lane's run is FAIL
     - its mutants item (signoff/pending)

The project's own scripts on this run and lane run r5: the scan shift simulation passed on all 18 chains of the routed netlists (10 minutes). Flat timing passed setup and hold in both modes at SS and FF (setup +12.6 ps and hold +6.7 ps at SS, hold +1.2 ps at FF, hold inside the lanes +21.6 ps at SS and +2.6 ps at FF, every net annotated, no unconstrained endpoint, 2.5 minutes for four sessions) but failed the lane clock balance: lanes 0 and 3 sit 19.9 and 25.8 ps from the top's mean at SS. The target check passed the keep-out (blocked and clear of cells and wires below M6), utilization over both levels (56.2%), SLVT (20.9%), spares (2.38%, every cell within 23.5 um) and chains, and failed on 19 spare flops clocked by leaf nets of their own. The IR share failed with 3.26% over both levels.

Not checked
-----------

The last router violation was not repaired, since the project has no ECO stage for routing yet.
