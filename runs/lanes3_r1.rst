Run lanes3_r1: the workload on three lanes
==========================================

The specification's choice of four lanes (section Number of lanes) rests on the rate that three lanes give. Run lanes3_r1 measured it with ``make bench-lanes3`` on the RTL and testbench of commit 8563ad2 (release 1.3's RTL), Verilator 5.046, one process. The target builds the top-level testbench with ``LANES`` set to 3 in copies of the top and of the reference package and runs ``+test=workload`` at 1.111 ns. It took 108 s, build included, and the run ended with BENCH PASS.

The workload is that of the Verification chapter: 12 WPP rows of 15 CTUs, with rows 0 and 6 starting slices from the table. On three lanes each lane codes four rows, so three restores from the snapshot and, for one lane, the initialization of row 6 fall inside its measured window.

::

    workload: one picture of 12 WPP rows on 3 lanes, 15 CTUs a row, 300 BIN words and one TERM a CTU, 8559 bins a row on average
    workload: lane 0 coded 34258 bins from cycle 14278 to its last END at cycle 34222
    workload: lane 1 coded 34208 bins from cycle 15103 to its last END at cycle 35047
    workload: lane 2 coded 34241 bins from cycle 15928 to its last END at cycle 35610
    FIGURE enc_bins_per_lane_cycle 1.724
    FIGURE enc_gbins_per_s 4.655

.. list-table::
   :header-rows: 1

   * - build
     - bins a lane-cycle, average
     - slowest lane
     - Gbins/s at 900 MHz
   * - four lanes (clean run 19, bench run workload)
     - 1.734
     - not recorded
     - 6.244
   * - three lanes (lanes3_r1)
     - 1.724
     - 1.715 (lane 1)
     - 4.655

Three lanes stay below the 5.0 Gbins/s target by 7%, so ``LANES`` stays 4. The earlier projection, 3 x 1.734 x 0.9 = 4.68 Gbins/s, took the four-lane rate, whose lanes restore fewer rows inside their windows.

The first build kept the reference package's arrays at three entries and hung with every lane holding one word: in Verilator 5.046 a queue in a three-entry array of a class member, indexed inside a class method, keeps only its last entry (a five-line case shows the same with five or six entries, and none with two, four or eight). The target therefore keeps the package's arrays at four entries and sets only its lane count to 3. The four-lane bench of sign-off is not affected. The four-lane figures of this table's first row were not measured again here.
