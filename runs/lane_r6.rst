Lane run r6
===========

The lane at RTL commit 3d58d87 placed, clocked, routed and finished with the scripts of commit 8f59b0a, 8 threads, as flow variant r6, then signed off without the function checks::

    make -f $FLOW_HOME/Makefile WORK_HOME=build/orfs NUM_CORES=8 DESIGN_CONFIG=flow/cabac_lane/config.mk FLOW_VARIANT=r6 finish
    signoff run signoff/cabac_lane.toml -j 5 -D lane=build/orfs/results/asap7/cabac_lane/r6 --only (all but bench, coverage and mutants) --out build/signoff/lane_r6

The flow took 58 minutes with synthesis, on a machine shared with the top's runs. Its views then became the lane views of top run r11.

Changes and why
---------------

- Repair after the tree and after global routing aims 15 ps over setup and 20 ps over hold, from 5 and 10. Run r5 signed off with setup +2.1 ps and hold +6.9 ps at FF, and hold inside a lane reads 4 to 6 ps worse in flat timing than alone.
- Spare flops are held off the tree builder and hung on the leaf of their nearest working register afterwards (the top's spare flops had got leaf buffers of their own). In the lane every spare group stands among registers, so all 35 spare flops kept a flop and each joined a leaf 0.4 to 5.7 um from its nearest register.
- A routing ECO stage follows detailed routing. The lane had no violation to repair (``route eco: 0 nets in violations after 0 rounds``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r5
     - r6
   * - setup WNS, SS
     - +2.1 ps
     - +15.2 ps
   * - hold WNS, FF
     - +6.9 ps
     - +15.0 ps
   * - IR drop, VSS
     - 0.74%
     - 0.74%
   * - clock slew at TT
     -
     - 31.9 ps
   * - port skew at SS
     -
     - 35.7 ps (limit 55.6)
   * - router violations
     - 0
     - 0
   * - cell area
     - 1,933.9 um2
     - 2,014.5 um2
   * - power at TT
     -
     - 28.5 mW

The worst setup path runs from ``ring_in_data[14]`` to the snapshot's word register, and the worst hold path at FF from the snapshot's word register into its SRAM's write data. The sign-off run passed 24 checks and left out bench, coverage and mutants, which the lane's new testbench answers separately (Verification, Sign-off checks). The rest of the record of this configuration is that of the clean ``make signoff`` run.
