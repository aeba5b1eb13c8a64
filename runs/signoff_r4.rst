Clean sign-off run 4
====================

The fourth ``make signoff`` from a clean clone, with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO, at commit 1d8094e, which drops the lane's old routing hook that stopped clean run 3 (runs/signoff_r3.rst)::

    git clone <repository> release_run4
    cd release_run4 && env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 23:10. Three later commits entered its checkout while it ran (``git pull``), each before any step that reads what it changes:

- at 23:20, during the lane's clock tree: commit 2910e68 (``flow/scripts/eco_a1.tcl``, the A1 ECO's fallback when the east column runs out of a spare type) and commit 5ca7371 (records only);
- at 01:07, during the top's detailed routing: commit 7cc8019 (signoff/pending without the three A1 rows that run a1_r5 no longer fails, eco/README.rst and runs/runs.csv). The A0 sign-off reads signoff/pending too, but none of its rows names the A0 configuration but the project's own ``check_targets``.

The A0 part of the run is therefore that of commit 1d8094e, and the A1 part that of commit 7cc8019. The clone had no locked limits beside it, so sign-off's lock check had nothing to compare and did not apply (N/A) in this run. In the working checkout the lock check passes.

.. list-table::
   :header-rows: 1

   * - part
     - start
     - minutes
   * - lane, synthesis to placement
     - 23:10
     - 10
   * - lane, clock tree and global routing
     - 23:20
     - 11
   * - lane, detailed routing
     - 23:31
     - 27, 0 violations
   * - lane, fill, final report, GDS, views
     - 23:57
     - 4
   * - top, synthesis to placement
     - 00:01
     - 6
   * - top, clock tree and global routing
     - 00:08
     - 12
   * - top, detailed routing
     - 00:19
     - 53, one violation left (the M3 spacing of ``net1844`` under the VSS via stack, as in clean run 2)
   * - top, routing ECO stage and lane clock trim
     - 01:12
     - 4, two repair passes, 0 errors; three lane clock buffers change flavor
   * - top, fill, final report, GDS
     - 01:17
     - 3
   * - lane sign-off, beside the top's flow
     - 00:01
     - 14, at 6 jobs
   * - top sign-off, beside the A1 ECO
     - 01:19
     - 18, at 10 jobs
   * - project's scripts on A0, beside the A1 ECO
     - 01:37
     - 17

The lane's netlist and DEF are identical to those of lane run r6. The top's placement, tree and global routing are identical to clean run 2's, and so is its detailed routing, which again ended on the single M3 spacing violation of ``net1844``. The routing ECO stage of commit 8e16e49 then took the course that it took in top run r15 (two passes, ``net1844`` and ``stall_count[63]`` routed again), and the lane clock trim gave the same three buffers another flavor. The final netlist and DEF are identical to those of top run r15 (variant ``r2eco``), so the A1 ECO of this run starts from the database on which runs a1_r3 and a1_r5 ran.

Verdicts, A0
------------

``SIGNOFF PASS cabac_lane``, 26 checks passed, with ``--record``: setup +15.2 ps, hold +15.0 ps, 28.55 mW, 2,014.5 um2 of cells, the figures of lane run r6.

``SIGNOFF PASS livenza_cabac``, 28 checks passed (lock, frozen, antenna, rebuilt, faults and record not applicable), with ``--record``: setup +37.6 ps at SS, hold +3.2 ps at FF, port skew 55.4 ps at FF against 55.6 ps, routing, DRC and LVS clean, 123.4 mW from the activity of the workload run, IR drop within its share, mutants, coverage, bench (all 11 runs pass, with the clock, reset and instance checks), the goals (1.734 encoded bins per lane-cycle against 1.4, 6.244 Gbins/s against 5.0, 1.21 decoded bins per lane-cycle against 1.1, die area 32,482 um2), gate-level simulation, equivalence and the levels check on this run's lane verdict. The figures equal those of top run r15, so runs/signoff.csv did not change.

The project's scripts on A0, each with its failing case:

- four-state reset simulation of both levels: PASS;
- scan shift simulation of all 18 chains on the routed netlists: PASS, and the two damaged lane copies fail;
- flat timing of both levels with the sign-off parasitics: PASS in all four sessions; setup +41.5 ps at SS, hold +3.2 ps at FF and +26.0 ps at SS, inside the lanes +35.5 and +15.0 ps; the lanes' clock offsets from the top's mean at most 13.6 ps at SS (lane 2) and -11.4 ps at FF (lane 1), against 15 ps; its two failing cases fail;
- the IR share: PASS (lane 0.74%, top 1.14%, both levels 1.87%), and its failing case fails;
- the target checks: every item passes but utilization, 57.2% over both levels against the plan's 54% with 3 points allowed, which signoff/pending lists; the damaged copies fail on the keep-out, a spare flop's clock and the IR shares;
- the GDS XOR's failing case: the copy with one cell moved fails.

Worst paths, A0
---------------

Excerpts of sign-off's reports of this run (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of each level), with the clock network's lines left out: the launch point, the data path, and the closing lines. Times in ns, capacitances in fF. An input's delay is given against the clock pin that the SDC names as its reference.

Top, setup at SS, +37.6 ps: from the input ``scan_en`` to a ring wrap register's scan enable, through the hold buffers on that net::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_ring_wrap/stage1_data[59]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
                        0.0201    0.0004    0.4696 ^ u_stream_in/lane_data[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.4000    0.8696 v input external delay
         2    3.0765    0.0209    0.0065    0.8761 v scan_en (in)
         2   23.8510    0.0148    0.0236    0.8996 v input437/Y (BUFx16f_ASAP7_75t_SL)
         3   17.4198    0.0868    0.0538    0.9535 v rebuffer2299/Y (BUFx2_ASAP7_75t_L)
         2    9.6840    0.0620    0.0776    1.0310 v hold3123/Y (BUFx2_ASAP7_75t_R)
         1    0.5925    0.0127    0.0458    1.0769 v hold3120/Y (BUFx2_ASAP7_75t_R)
         1    0.5992    0.0107    0.0290    1.1059 v hold3097/Y (BUFx2_ASAP7_75t_R)
         1    0.5710    0.0106    0.0282    1.1341 v hold3093/Y (BUFx2_ASAP7_75t_R)
         1    0.7506    0.0114    0.0287    1.1628 v hold3098/Y (BUFx2_ASAP7_75t_R)
        12   20.0475    0.0505    0.0345    1.1973 v place1818/Y (BUFx5_ASAP7_75t_L)
        44   50.3614    0.1071    0.1049    1.3022 v place1817/Y (BUFx5_ASAP7_75t_L)
        24   27.6655    0.0911    0.1142    1.4164 v place1816/Y (BUFx3_ASAP7_75t_L)
                        0.0930    0.0077    1.4241 v u_ring_wrap/stage1_data[59]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                            1.4241   data arrival time
                                 -0.0300    1.5212   clock uncertainty
                                 -0.0595    1.4617   library setup time
                                            1.4617   data required time
                                            0.0376   slack (MET)

Top, hold at FF, +3.2 ps: the ring wrap's two stages, the latest leaves of the register tree::

    Startpoint: u_ring_wrap/stage1_data[28]$_DFF_P_
    Endpoint: u_ring_wrap/first_data[28]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
                        0.0144    0.0008    0.2906 ^ u_ring_wrap/stage1_data[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2862    0.0143    0.0311    0.3217 ^ u_ring_wrap/stage1_data[28]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    0.5833    0.0053    0.0136    0.3353 ^ u_ring_wrap/hold2742/Y (BUFx2_ASAP7_75t_R)
         1    0.6111    0.0048    0.0043    0.3396 v u_ring_wrap/_244_/Y (INVx1_ASAP7_75t_R)
                        0.0048    0.0000    0.3396 v u_ring_wrap/first_data[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.3396   data arrival time
                                  0.0080    0.3535   clock uncertainty
                                  0.0060    0.3364   library hold time
                                            0.3364   data required time
                                            0.0032   slack (MET)

Lane, setup at SS, +15.2 ps: the ring's input into the snapshot's word register, behind the budget of the ring's input delay::

    Startpoint: ring_in_data[14] (input port clocked by clk_core)
    Endpoint: u_snapshot/word_data[14]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
                        0.0294    0.0027    0.2428 ^ u_context/c2_word[49]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.7777    1.0205 v input external delay
         1    1.1080    0.0161    0.0024    1.0230 v ring_in_data[14] (in)
         1    1.2145    0.0137    0.0323    1.0553 v hold4272/Y (BUFx2_ASAP7_75t_R)
         1    1.2487    0.0139    0.0318    1.0870 v hold3621/Y (BUFx2_ASAP7_75t_R)
         1    1.3253    0.0143    0.0321    1.1191 v hold1527/Y (BUFx2_ASAP7_75t_R)
         1    1.3582    0.0144    0.0323    1.1514 v hold3622/Y (BUFx2_ASAP7_75t_R)
         1    1.2350    0.0114    0.0247    1.1761 v input192/Y (BUFx2_ASAP7_75t_L)
         1    0.6148    0.0108    0.0287    1.2048 v hold3623/Y (BUFx2_ASAP7_75t_R)
         1    0.5309    0.0104    0.0281    1.2329 v hold1528/Y (BUFx2_ASAP7_75t_R)
         1    0.6264    0.0108    0.0283    1.2612 v hold3624/Y (BUFx2_ASAP7_75t_R)
                        0.0108    0.0000    1.2612 v u_snapshot/word_data[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.2612   data arrival time
                                 -0.0300    1.2935   clock uncertainty
                                 -0.0171    1.2764   library setup time
                                            1.2764   data required time
                                            0.0152   slack (MET)

Lane, hold at FF, +15.0 ps::

    Startpoint: u_snapshot/word_data[37]$_DFF_P_
    Endpoint: u_snapshot/u_slot/u_macro
              (rising edge-triggered flip-flop clocked by clk_core)
                        0.0142    0.0010    0.1208 ^ u_snapshot/word_data[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    7.5830    0.0512    0.0446    0.1654 ^ u_snapshot/word_data[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         1    5.3530    0.0394    0.0348    0.2002 v u_snapshot/_606_/Y (INVx1_ASAP7_75t_R)
                        0.0296    0.0007    0.2009 v u_snapshot/u_slot/u_macro/wd_in[37] (fakeram_256x64)
                                            0.2009   data arrival time
                                  0.0080    0.1487   clock uncertainty
                                  0.0500    0.1859   library hold time
                                            0.1859   data required time
                                            0.0150   slack (MET)

A1 part
-------

The A1 ECO started at 01:19, beside the top's sign-off, with 4 threads, on the database above. It takes the course of run a1_r5 on the same database, check for check: 10 errors at rerouted nets after the first routing pass and 5 after repair pass 1. Through repair pass 4 it matched run a1_r5 check for check (10, 5, 2, 9 and 6 errors at rerouted nets). The machine's session ended at 03:15, while the ECO was in repair pass 5, and every process of the run ended with it. A1's sign-off, its scripts and the XOR never ran, and ``make signoff`` never finished, so the run has no total time. Run a1_r5, the same ECO on the same database, gave SIGNOFF PASS for A1 with 30 checks and a clean XOR, and misses the lane clock offset in flat timing (eco/README.rst). Clean run 6, the release run (runs/signoff_r6.rst), repeats the whole ``make signoff`` from a clean clone and completes it.
