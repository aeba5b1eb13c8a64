Clean sign-off run 19, release 1.3
==================================

The nineteenth ``make signoff`` from a clean clone, of commit 3a46107, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run19
    cd release_run19 && git checkout 3a46107
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 00:44 and its last line reads ``make signoff: exit 0 after 108 minutes``, hand-off views included. The lane, revision A0 and revision A1 each gave SIGNOFF PASS with ``--record``, and commit 3a46107 is release 1.3. It differs from the candidate a07a6b3 of clean run 18 (runs/signoff_r18.rst) in the A1 ECO's repair passes alone (``flow/scripts/eco_passes.tcl`` and ``eco_repair.tcl``, eco/README.rst, section Repair passes of release 1.3), and in documents. The lane and A0 of this run are those of run 18: their DEF and netlists compare equal, file for file, and sign-off's figures and the flat timing of A0 are the same but for run times. For the first 17 minutes the A1 sign-off of trial a1_n3 ran beside it (eco/README.rst); otherwise the run was the only load on the machine.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cabac_lane: 27 passed``: setup +18.5 ps, hold +7.9 ps, 1,804.5 um2 of cells, band utilization 68.4%, IR drop 0.73%, 16.91 mW, port skew 35.4 ps; mutants 28 of 30 and 19 of 20, lines 99.3% and branches 99.5%
   * - A0 sign-off
     - ``SIGNOFF PASS livenza_cabac: 29 passed``: setup +58.6 ps, hold +7.0 ps (FF), port skew 40.8 ps at SS and 52.9 ps at FF against 55.6 ps, worst slew 294.4 ps at SS, 1,281.3 um2 of cells, IR drop 1.09%, 72.10 mW
   * - A1 ECO
     - change 1 takes 30 gates and change 2 14; errors at rerouted nets 11 at check 0, then 4, 1 and 0 after repair passes 1 to 3 of eight, as in trial a1_n3, line for line; 99 nets routed again, 4 of them A0 nets added by the passes; 1,179 s
   * - A1 sign-off
     - ``SIGNOFF PASS livenza_cabac_a1: 30 passed``: setup +23.0 ps, hold +7.1 ps (FF), port skew 40.5 ps at SS and 52.7 ps at FF, worst slew 294.4 ps at SS, no cell added, removed, moved or resized, routing and DRC clean, IR drop 1.09%, 72.10 mW; mutants 29 of 30 and 19 of 20
   * - GDS XOR, A0 against A1
     - ``PASS: 17 layers below M1 compared, none differs``
   * - flat timing, A0
     - every session passes: setup +32.2 ps, hold +25.6 ps (SS) and +7.0 ps (FF), inside the lanes +31.8 and +7.9 ps; lanes' clock offsets -0.3, -6.0, -4.8 and -1.1 ps at SS and -3.3, -8.8, -8.5 and -4.9 ps at FF; every lane input at or past its hold budget, the ring inputs of lane 3 with the least room, 5.0 ps at FF
   * - flat timing, A1
     - every session passes: setup +21.7 ps, hold +25.0 ps (SS) and +7.1 ps (FF); lanes' clock offsets +1.2, -6.2, -5.1 and -1.3 ps at SS and -2.0, -8.9, -8.7 and -5.0 ps at FF; every lane input at or past its hold budget, lane 3's ring inputs with 4.9 ps at FF
   * - target checks, A0 and A1
     - pass: utilization over both levels 54.6% (54.59%), SLVT 21.8% of 69,227 cells, spares 2.57% (lane) and 2.44% (top), every cell within 22.8 um (lane) and 23.3 um (top) of a spare group, keep-out blocked and clear, IR 1.82% over both levels (A1 1.82%); every failing case fails
   * - four-state reset, scan shift (4 and 18 chains), flat timing's failing cases, the ECO guard's failing case
     - pass, and fail on their bad inputs (``make eco-guard-fails``: "eco: no clock net reaches a lane")
   * - hand-off
     - views of both revisions written, every resolved constraint file checked (``handoff_sdc: PASS``), and the failing case fails

Power by group
--------------

Sign-off's power at TT from the workload's activity, grouped by ``scripts/power_breakdown.py`` from ``power/instances.tsv`` (mW). Release 1.2's figures are those of its rebuild (runs/power_r1.rst), which repeats clean run 17; run 19's are those of run 18 to the last digit for the lane and A0.

.. list-table:: Lane
   :header-rows: 1
   :widths: 46 18 18

   * - group
     - release 1.2
     - run 19
   * - memories, Liberty (clock pins and ports)
     - 14.541
     - 3.324
   * - memories, Liberty leakage
     - 0.516
     - 0.516
   * - memories, stated figures
     - 8.400
     - 8.400
   * - registers
     - 1.952
     - 1.954
   * - clock tree buffers
     - 1.267
     - 1.174
   * - logic
     - 0.988
     - 1.017
   * - repeaters and port buffers
     - 0.364
     - 0.360
   * - hold buffers and delay cells
     - 0.144
     - 0.101
   * - spares
     - 0.040
     - 0.040
   * - clock gates
     - 0.002
     - 0.023
   * - total
     - 28.214
     - 16.909

.. list-table:: A0 (A1: 72.101 mW, with every group within 0.003 mW of A0's)
   :header-rows: 1
   :widths: 46 18 18

   * - group
     - release 1.2
     - run 19
   * - four lanes
     - 112.86
     - 67.64
   * - initialization table SRAMs, Liberty
     - 5.10
     - 0.38
   * - initialization table SRAMs, stated figures
     - 2.00
     - 2.00
   * - clock tree buffers
     - 1.19
     - 1.11
   * - registers
     - 0.80
     - 0.80
   * - repeaters, logic, hold buffers, spares and clock gates
     - 0.17
     - 0.17
   * - total
     - 122.11
     - 72.10

In the lane the memory gates open in these shares of the workload's cycles (``scripts/gate_share.tcl`` on the routed lane and sign-off's activity): bank A read 32.3% and write 34.2%, bank B read 20.6% and write 22.5%, the snapshot slot 22.7%, the substream buffer 4.1%. The lane's datapath gate stays open in 99.4% of cycles with the data of its 1,094 registers holding in 89.1% of them, as in release 1.2. Standard cell leakage is 0.040 mW in the lane (SLVT 0.033) and 0.026 mW in the top.

Worst paths
-----------

Excerpts of sign-off's reports by ``scripts/worst_paths.py`` (start, end, slack, the three largest data stages):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - level
     - worst path
   * - lane, setup at SS
     - ``in_valid`` to ``u_stream/u_buffer/u_macro`` (write data), +18.5 ps; ``u_stream/_2466_`` (NAND2x1) 93.5 ps, ``place1166`` (BUFx6f) 68.9 ps, ``_2467_`` (OA21x2) 62.5 ps
   * - lane, hold at FF
     - ``u_snapshot/word_data[63]`` to ``u_snapshot/u_slot/u_macro``, +7.9 ps; ``_914_`` (INVx1) 42.5 ps, clock to QN 32.6 ps, ``place1421`` (BUFx2) 18.3 ps
   * - A0, setup at SS
     - ``scan_en`` to ``g_lane[2].u_lane`` (its ``scan_en`` pin), +58.6 ps; ``place1842`` (BUFx4f) 77.3 ps, ``wire2262`` (BUFx12f) 42.4 ps, ``input437`` (BUFx16f) 23.3 ps
   * - A0, hold at FF
     - ``u_stream_out/m_axis_tdata[8]`` to ``u_stream_in/skid_dest[1]`` (scan shift link), +7.0 ps; clock to QN 37.9 ps
   * - A1, setup at SS
     - ``g_lane[3].u_lane`` (``sbuf_level[7]``) to ``u_stream_out/lane_ready[1]``, +23.0 ps, through change 1's spare gates; lane output 404.2 ps, ``spare_5_AOI22x1_3`` 140.7 ps, ``spare_7_OAI22x1_4`` 127.3 ps
   * - A1, hold at FF
     - ``u_core_link/captured[40]`` to ``u_init_engine/table_rdata[8]`` (scan shift link), +7.1 ps; clock to QN 37.3 ps

Thin margins
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - margin
     - release 1.2
     - run 19
     - limit
   * - A0 port skew at FF
     - 52.2 ps
     - 52.9 ps (``u_ring_wrap/stage1_data[63]``)
     - 55.6 ps
   * - A1 port skew at FF
     - 52.0 ps
     - 52.7 ps
     - 55.6 ps
   * - A1 worst slew at SS
     - 290.5 ps
     - 294.4 ps (``place1506/A``)
     - 320 ps
   * - top hold at FF, A0 and A1
     - +2.2 and +2.0 ps
     - +7.0 and +7.1 ps
     - +5 ps (release 1.3's target)
   * - A1 setup at SS
     - +57.2 ps
     - +23.0 ps
     - +15 ps (release 1.3's floor)
   * - lanes' clock offsets, SS and FF
     - -1.5 to +3.3 and -4.4 to -8.3 ps
     - -6.0 to -0.3 and -3.3 to -8.8 ps (A1 -6.2 to +1.2 and -2.0 to -8.9 ps)
     - 15 ps

The post-route timing stage read the top's hold at FF as +6.9 ps on the flow's extraction before it and +7.0 ps after it, with one ``BUFx2`` added; in the lane it added three ``HB4xp67`` cells for +3.5 to +7.9 ps. Release 1.2's worst hold path at the top, a scan link of the ring wrap registers, is not among the ten worst of run 19. A1's setup at SS fell from A0's +58.6 ps to +23.0 ps, on change 1's cone from lane 3's ``sbuf_level`` through two spare gates, which the ECO's own timing passes read as +4.3 ps with placement parasitics; in release 1.2 that cone had the slack of A0.

Utilization
-----------

Utilization over both levels is 54.59% (the target check prints 54.6%), against 54.5% in release 1.2: 0.1 points over release 1.3's bar. ``flow/scripts/growth_table.tcl`` on the routed lane of run 18 (the same as run 19's) and on a rebuild of release 1.2's lane (``make lane-final`` at commit 4bc0f14, 8 threads, which gives clean run 17's 1,794.2 um2 of cells) shows where the 10.4 um2 a lane came from:

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 14

   * - class, routed
     - release 1.2
     - runs 18 and 19
     - change
   * - logic
     - 1,558.4
     - 1,575.3
     - +16.9
   * - placement repair
     - 34.7
     - 36.6
     - +1.9
   * - clock buffers and dummy loads
     - 25.9
     - 25.6
     - -0.3
   * - hold buffers
     - 81.5
     - 79.4
     - -2.1
   * - routing repair
     - 14.2
     - 8.1
     - -6.1
   * - port buffers, spares, taps and endcaps
     - 107.3
     - 107.3
     - 0
   * - total
     - 1,822.0
     - 1,832.4
     - +10.4

The logic is 1.6 um2 larger at placement, which the six memory gates of a lane explain, and 16.9 um2 larger once routed, because the swap of logic with more than 200 ps of setup slack to its smallest size found 1,911 cells where release 1.2 found 2,271 (73.1 against 88.0 um2, from the flow's ``downsize:`` line). The difference is spread over the lane's units: the packer (+6.0 um2 of cells outside the repair classes), the bin channel (+2.5), the return queue (+2.3) and the context stage (+2.0) most. Which paths lost their slack before global routing was not traced.

After the release run, trial lane_u1 built the lane of commit ab3314c with the swap at 150 ps of setup slack instead of 200 (``make lane-final DOWNSIZE_SLACK_PS=150``, 8 threads, in a clone of its own). The swap took 2,266 cells (88.3 um2) where the release run took 1,911 (73.1 um2), and the lane's design area at global routing was 3,787 against 3,798 um2, about 11 um2 less a lane, which over four lanes would bring utilization near 54.45%. But the clock's setup slack at global routing was -24.0 ps against +10.8 ps, and after detailed routing, on the flow's extraction, setup at SS read +10.5 ps with 33 slew violations and hold at FF +2.6 ps, against the +15 ps floor. The trial was stopped in the post-route timing stage and not taken.

A1's ECO
--------

The first routing pass of the ECO and check 0 gave the 11 markers of run 18. The repair passes then routed again only the nets of the last check's markers: 10 nets in pass 1 (all of the ECO, each marker blocked), 8 in pass 2 (3 of them A0 nets, whose pairs had met in check 0 and again in check 1) and 2 in pass 3 (1 an A0 net), under 11, 15 and 16 blockages, and left 4, 1 and 0 markers. In run 18 the same check 0 led to 9, 7, 2, 1, 1, 3 (undone), 1 and 1 with 21 to 42 nets routed again each pass. The ECO took 1,179 s against 7,607 s, and the whole run 108 minutes against 213.

The ECO's result is that of trial a1_n3, which ran the same scripts on run 18's A0 before this run (eco/README.rst): the same markers after each pass and the same 99 nets routed again, and sign-off's figures of A1 equal but for the RTL simulation's run time.

Not checked
-----------

Nothing entered the checkout while it ran. Sign-off's ``--record`` rewrote ``runs/signoff.csv`` in the clone with this run's figures, and that file was copied into the repository, as were the layout pictures that ``make lane-picture lane-routed-picture top-picture top-routed-picture`` drew in the clone after the run. The typical corner's figures were read by sign-off and are not repeated here.
