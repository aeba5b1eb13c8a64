Lane run r5
===========

The lane at RTL commit 3d58d87 (the same lane RTL as run r4) placed, clocked, routed and finished again with scripts of commit ab034c3, 8 threads, then its views were written one corner a session::

    make -f flow/flow.mk lane-abstract FLOW_THREADS=8

The run took 49 minutes. It answers the three layout misses of the lane's first sign-off run on run r4.

Changes and why
---------------

- ``scan_out[0..3]`` had no output buffer (``electrical:port_buffers``). The flow buffers the ports at the start of global placement, while a constant still drives the scan outputs, and the chains are stitched afterwards. The stitch script now gives each chain's end an output buffer of the master that the flow used for the other output ports, placed at the port.
- Two pins of ``u_context`` had 321.1 ps of slew against the 320 ps limit at SS after extraction (``electrical:slew``). Repair after global route now aims 10% below the slew and capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
- The views now carry the lane's mean clock arrival at its registers in each corner, for the top's clock tree hook: 213.0 ps at SS, 160.6 ps at TT and 131.2 ps at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
   * - setup WNS after the tree, placement parasitics
     - +7.6 ps
     - +4.8 ps
   * - hold WNS after the tree
     - +7.5 ps
     - +5.9 ps
   * - global route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0 (1 after the 4th iteration)
   * - setup WNS, flow's final report
     - +6.1 ps
     - +0.3 ps
   * - hold WNS, flow's final report
     - +5.9 ps
     - +7.1 ps
   * - sign-off setup WNS, SS
     - not read
     - +2.1 ps (``in_valid`` to the substream buffer SRAM)
   * - sign-off hold WNS, FF
     - not read
     - +6.9 ps
   * - standard cell area (sign-off)
     - 1,938.7 um2 (flow)
     - 1,933.9 um2
   * - electrical
     - 2 slew misses, 4 unbuffered ports
     - 13 of 13 passed

Sign-off
--------

``make signoff-lane`` (``signoff run signoff/cabac_lane.toml -j 5 --record``) took 22 minutes and gave SIGNOFF FAIL with 26 checks passed, among them slack in both modes at SS, TT and FF, port skew (28 ps at most against 55.6), electrical rules, IR drop (0.70% on VDD, 0.74% on VSS against the lane's share of 1%), power (26.67 mW on the encode run at TT), DRC, LVS, equivalence, gate-level simulation and coverage. The one failure is ``mutants``, with 21 of 30 and 13 of 20 caught::

    all fail 70 % (at least 85), 21 of 30 caught
    control fail 65 % (at least 70), 13 of 20 caught

The lane's bench configuration ran only three of the eleven runs (encode, decode and hazards), so mutants in the snapshot, stream buffer and reset logic went unseen. The configuration now runs all eleven; the figures of that check are in the run table.

Not checked
-----------

The lane's hold slack is 6.9 ps at FF, and flat timing puts 4 to 6 ps on a block's hold, so the top's flat timing decides whether it holds. The deck ran on 36 of the lane's 60 windows.
