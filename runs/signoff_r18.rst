Clean sign-off run 18, candidate for release 1.3
================================================

The eighteenth ``make signoff`` from a clean clone, of commit a07a6b3, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run
    cd release_run && git checkout a07a6b3
    env -i PATH=$PATH HOME=<empty folder> make signoff

It started at 19:51 and its last line reads ``make signoff: exit 1 after 213 minutes``, hand-off views included. The lane and revision A0 gave SIGNOFF PASS, and revision A1 did not: sign-off's routing and DRC checks each found one corner-to-corner spacing fault on M3 that the A1 ECO's repair passes left. Commit a07a6b3 is therefore not released, and release 1.2 (commit 4bc0f14) stays the release for hand-off. A first run of the same commit, on an earlier machine, ended when that machine was shut down during the A1 ECO; its lane and A0 figures were those below, and its reports were lost with the machine. The run was the only load on the machine but for the trials at the end of this record, which started once the ECO's last repair pass had ended, and for the rebuild of release 1.2's lane, which ran beside the A1 ECO.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - step
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cabac_lane: 27 passed``: setup +18.5 ps, hold +7.9 ps, 1,804.5 um2 of cells, band utilization 68.4%, IR drop 0.73%, 16.91 mW, port skew 35.4 ps
   * - A0 sign-off
     - ``SIGNOFF PASS livenza_cabac: 29 passed``: setup +58.6 ps, hold +7.0 ps (FF), port skew 40.8 ps at SS and 52.9 ps at FF against 55.6 ps, worst slew 294.4 ps at SS, 1,281.3 um2 of cells, IR drop 1.09%, 72.10 mW
   * - A1 ECO
     - change 1 takes 30 gates and change 2 14; errors at rerouted nets 11 at check 0, then 9, 7, 2, 1, 1, 3 (undone), 1 and 1 in all eight repair passes; 1 error left (``eco: 1 errors at rerouted nets are left after 8 repair passes``); 7,607 s
   * - A1 sign-off
     - ``SIGNOFF FAIL livenza_cabac_a1 (not signed off): 28 passed; failed: routing, drc``. Routing: ``rules/Corner_Spacing/M3``, 1 between ``net1860`` and ``u_fabric_link/_391_`` at (105.651, 235.951) um. DRC: ``rule/M3.S.6``, 1 corner-to-corner spacing under 20 nm at the same place. Every other check passed: setup +23.0 ps, hold +7.0 ps (FF), port skew 40.5 ps at SS and 52.7 ps at FF, worst slew 294.4 ps at SS, no cell added, removed, moved or resized, IR drop 1.09%, 72.10 mW
   * - GDS XOR, A0 against A1
     - ``PASS: 17 layers below M1 compared, none differs``
   * - flat timing, A0
     - every session passes: setup +32.2 ps, hold +25.6 ps (SS) and +7.0 ps (FF), inside the lanes +31.8 and +7.9 ps; lanes' clock offsets -0.3, -6.0, -4.8 and -1.1 ps at SS and -3.3, -8.8, -8.5 and -4.9 ps at FF; every lane input at or past its hold budget, the ring inputs of lane 3 with the least room, 5.0 ps at FF
   * - flat timing, A1
     - every session passes: setup +21.8 ps, hold +24.8 ps (SS) and +7.0 ps (FF); lanes' clock offsets +1.2, -6.2, -5.1 and -1.3 ps at SS and -2.0, -8.9, -8.7 and -5.0 ps at FF; every lane input at or past its hold budget, lane 3's ring inputs with 4.9 ps at FF
   * - target checks, A0 and A1
     - pass: utilization over both levels 54.6% (54.59%), SLVT 21.8% of 69,227 cells, spares 2.57% (lane) and 2.44% (top), every cell within 22.8 um (lane) and 23.3 um (top) of a spare group, keep-out blocked and clear, IR 1.82% over both levels; every failing case fails
   * - four-state reset, scan shift, flat timing's failing cases, the ECO guard's failing case
     - pass, and fail on their bad inputs (``make eco-guard-fails``: "eco: no clock net reaches a lane")
   * - hand-off
     - views of both revisions written, every resolved constraint file checked (``handoff_sdc: PASS``), and the failing case fails

Power by group
--------------

Sign-off's power at TT from the workload's activity, grouped by ``scripts/power_breakdown.py`` from ``power/instances.tsv`` (mW). Release 1.2's figures are those of its rebuild (runs/power_r1.rst), which repeats clean run 17.

.. list-table:: Lane
   :header-rows: 1
   :widths: 46 18 18

   * - group
     - release 1.2
     - run 18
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

.. list-table:: A0 (A1: 72.101 mW, with the same groups within 0.01 mW)
   :header-rows: 1
   :widths: 46 18 18

   * - group
     - release 1.2
     - run 18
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
     - ``u_core_link/captured[40]`` to ``u_init_engine/table_rdata[8]`` (scan shift link), +7.0 ps; clock to QN 37.2 ps

Thin margins
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - margin
     - release 1.2
     - run 18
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
     - +7.0 and +7.0 ps
     - +5 ps (this job's target)
   * - A1 setup at SS
     - +57.2 ps
     - +23.0 ps
     - +15 ps (this job's floor)
   * - lanes' clock offsets, SS and FF
     - -1.5 to +3.3 and -4.4 to -8.3 ps
     - -6.0 to -0.3 and -3.3 to -8.8 ps (A1 -6.2 to +1.2 and -2.0 to -8.9 ps)
     - 15 ps

The post-route timing stage read the top's hold at FF as +6.9 ps on the flow's extraction before it and +7.0 ps after it, with one ``BUFx2`` added; in the lane it added three ``HB4xp67`` cells for +3.5 to +7.9 ps. Release 1.2's worst hold path at the top, a scan link of the ring wrap registers, is not among the ten worst of run 18. A1's setup at SS fell from A0's +58.6 ps to +23.0 ps, on change 1's cone from lane 3's ``sbuf_level`` through two spare gates, which the ECO's own timing passes read as +4.3 ps with placement parasitics; in release 1.2 that cone had the slack of A0.

Utilization
-----------

Utilization over both levels is 54.59% (the target check prints 54.6%), against 54.5% in release 1.2: 0.1 points over this job's bar. ``flow/scripts/growth_table.tcl`` on the routed lane of run 18 and on a rebuild of release 1.2's lane (``make lane-final`` at commit 4bc0f14, 8 threads, which gives clean run 17's 1,794.2 um2 of cells) shows where the 10.4 um2 a lane came from:

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 14

   * - class, routed
     - release 1.2
     - run 18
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

A1's ECO
--------

The errors of A1's routing came down from 11 to 1 in four passes, all in one spot of the fabric link's logic between x = 104.9 and 109.3 um and y = 227.5 and 236.4 um, and stayed at 1 for four more passes: corner spacing and shorts between rerouted fabric link nets, ``error_write`` and ``net1860``. From pass 3 on, the router itself left 9 to 11 violations each pass, shorts and end-of-line faults against the blockages that each pass keeps over every error of the passes before it (31 by pass 7). The error left after pass 8, a corner spacing fault on M3 between ``u_fabric_link/_391_`` and ``net1860`` at (105.642, 235.949) um, is the one that sign-off's routing and DRC checks found.

Three trials ran one repair pass each from pass 4's database (the best kept), with the ECO's environment of pass 7 and 4 threads, and checked the result with ``eco_drc.tcl``. None was taken, and the ECO scripts are those of a07a6b3.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - trial
     - change for the pass
     - errors at rerouted nets after it (release run's pass 7 from the same database: 1)
   * - a1_w1
     - every signal net with a wire within 1 um of the current error, on its layer or the layers next to it, routed again as well (60 nets more)
     - 9, corner spacing at the new edge of the rerouted set; the router left 11 violations
   * - a1_b1
     - only the errors of passes 3 and 4 blocked, not those of every pass before
     - 2, corner spacing between rerouted and held nets; the router left none
   * - a1_f1
     - the nets within 1 um of the current error left to the router with their wires instead of held (49 nets)
     - 4; the router left 10 violations

The router does not count corner spacing against a held net's shapes, so every pass can leave such a fault at the edge of what it routed again, and the blockages that keep earlier errors from coming back crowd the spot until the router cannot route it cleanly. A1 needs a repair that converges on this A0 before release 1.3 can be made; none of these trials does so in one pass, and none was run through a whole ECO. The repair passes of commit 3a46107 do (trial a1_n3, eco/README.rst, section Repair passes of release 1.3), and that commit is release 1.3 (clean run 19, runs/signoff_r19.rst).

Not checked
-----------

Nothing entered the checkout while it ran. Sign-off's ``--record`` rewrote ``runs/signoff.csv`` in the clone with this run's figures. Since the run gives no release, that file was not copied, and ``runs/signoff.csv`` keeps release 1.2's figures. The typical corner's figures were read by sign-off and are not repeated here. The layout pictures in ``runs/`` stay those of release 1.2.
