Clean sign-off run 21, release 1.4
==================================

The twenty-first ``make signoff`` from a clean clone, of commit 8cee5df, cloned beside the locked limits with its own empty build folder and an empty home, 8 flow threads and 4 for the A1 ECO::

    git clone <repository> release_run21
    cd release_run21 && git checkout 8cee5df
    env -i PATH=$PATH HOME=<empty folder> PYTHON_EXE=$PYTHON_EXE make signoff

``PYTHON_EXE`` names the Python that has the KLayout module, which the GDS scripts run. The run started at 07:46 and its last line reads ``make signoff: exit 0 after 273 minutes``, hand-off views included. The lane, revision A0 and revision A1 each gave SIGNOFF PASS with ``--record``, and commit 8cee5df is release 1.4. It carries the stream input stage of commit 7bdfaf9, the clock step of commits 4a5da88 and 1ba5a55 and the A1 testbench patch of commit 966b93b. Besides short reads of its routed databases with one thread, nothing else ran on the machine while it ran.

The lane's netlist and DEF are those of top run r18's lane and of clean run 20 (runs/signoff_r20.rst), and so are the top's routed netlist and DEF: ``6_final.v`` and ``6_final.def`` of both levels compare equal, file for file, to run r18's (runs/top_r18.rst), and the parasitics that the routing ECO stage extracted compare equal to clean run 20's but for the date line. The top's stage databases (``.odb``) from global routing on differ from run 20's in their bytes, while the global routing log agrees with run 20's line for line but for run times, and detailed routing's violation counts agree iteration for iteration.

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
     - ``SIGNOFF PASS livenza_cabac: 29 passed``: setup +54.1 ps, hold +7.1 ps (FF), port skew of ``clk_core`` 40.9 ps at SS, 44.5 ps at TT and 46.2 ps at FF against 55.6 ps, each at ``u_ring_wrap/first_data[57]``, worst clock slew 37.6 ps at TT, 1,306.4 um2 of cells, 72.13 mW; the bench's twelve runs, ``+test=room_after_last`` among them; mutants 29 of 30 and 19 of 20, lines 99.5% and branches 99.1%
   * - A1 ECO
     - change 1 takes 30 gates and change 2 14; errors at rerouted nets 26 at check 0, then 4, 5 (undone), 2, 3 (undone) and 0 after repair passes 1 to 5 of eight, as in top run r18, pass for pass; about 66 minutes with 4 threads (10:30 to 11:36 by its files' times), beside A0's sign-off and scripts
   * - A1 sign-off
     - ``SIGNOFF PASS livenza_cabac_a1: 30 passed``: setup +53.2 ps, hold +8.0 ps (FF), port skew of ``clk_core`` 40.4 ps at SS and 46.0 ps at FF at ``u_ring_wrap/first_data[57]``, worst clock slew 37.5 ps at TT, no cell added, removed, moved or resized, routing and DRC clean, IR drop 0.89%, 72.14 mW; the bench's twelve runs with the A1 checks in ``+test=registers``; mutants 29 of 30 and 19 of 20, lines 99.5% and branches 99.1%
   * - GDS XOR, A0 against A1
     - ``PASS: 17 layers below M1 compared, none differs``; the failing case, a copy with one cell moved by a site, fails with 13 layers differing
   * - flat timing, A0
     - every session passes: setup +32.6 ps, hold +30.7 ps (SS) and +7.1 ps (FF), inside the lanes +31.8 and +7.9 ps; lanes' clock offsets -3.8, +2.7, +3.4 and -2.8 ps at SS and -3.1, -8.0, -7.9 and -4.7 ps at FF
   * - flat timing, A1
     - every session passes: setup +32.6 ps, hold +30.7 ps (SS) and +7.9 ps (FF), inside the lanes +31.8 and +7.9 ps; lanes' clock offsets -4.6, +1.9, +2.7 and -3.6 ps at SS and -3.6, -8.5, -8.4 and -5.2 ps at FF; every lane input at or past its hold budget; of the budgeted inputs lane 3's ring inputs have the least room, 5.5 ps at FF, as in A0
   * - target checks, A0 and A1
     - pass: utilization over both levels 54.7%, SLVT 21.7% of 69,576 cells, spares 2.57% (lane) and 2.47% (top), every cell within 22.8 um (lane) and 23.4 um (top) of a spare group, keep-out blocked and clear, IR 0.73% (lane) and 0.89% (top), 1.62% over both levels (A1 1.63%); every failing case fails
   * - four-state reset, scan shift (4 and 18 chains), flat timing's failing cases, the ECO guard's failing case
     - pass, and fail on their bad inputs
   * - hand-off
     - views of both revisions written, every resolved constraint file checked (``handoff_sdc: PASS``), and the failing case, a file without one output delay, fails

Run time
--------

The run took 273 minutes against 108 for release 1.3's (clean run 19), by the times of its files: the lane's flow to 08:35; the top's flow to 10:30, with the lane's sign-off and A1's synthesis beside it and the top's detailed routing taking 3,417 s (2,562 s in clean run 20, the same routing); the A1 ECO to 11:36, with five repair passes where release 1.3's needed three, beside A0's sign-off and scripts; A1's sign-off and scripts, and the hand-off views, to 12:20. Why the top's detailed routing took a third longer than in run 20 was not traced; its violation counts agree with run 20's iteration for iteration.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3 (clean run 19)
     - release 1.4 (run 21)
     - limit or bar
   * - A0 setup at SS
     - +58.6 ps
     - +54.1 ps
     - +15 ps
   * - A1 setup at SS
     - +23.0 ps
     - +53.2 ps
     - +15 ps
   * - hold at FF, A0 and A1
     - +7.0 and +7.1 ps
     - +7.1 and +8.0 ps
     - +5 ps
   * - port skew at FF, A0 and A1
     - 52.9 and 52.7 ps
     - 46.2 and 46.0 ps
     - 55.6 ps
   * - the top's cells
     - 1,281.3 um2
     - 1,306.4 um2
     - 
   * - the top's hold buffers (``BUFx2`` cells whose name begins ``hold``)
     - not counted
     - 1,667
     - 
   * - utilization over both levels
     - 54.59%
     - 54.7%
     - 54.5% (release 1.2), plan 54% with 3 points allowed
   * - power at the workload, A0 and A1
     - 72.10 mW
     - 72.13 and 72.14 mW
     - 

The top's cells grew with the hold buffers of the repair after the clock tree, at ``u_stream_out`` on the ``m_axis_tready`` input paths and at the ring wrap registers (runs/top_r18.rst, section Result, where the count by destination is given); why the repair needed them was not traced.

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
     - ``scan_en`` to ``g_lane[3].u_lane`` (its ``scan_en`` pin), +54.1 ps; ``place1863`` (BUFx12f) 53.0 ps, ``wire2244`` (BUFx12f) 32.5 ps, ``place1862`` (BUFx12f) 26.3 ps
   * - A0, hold at FF
     - ``u_core_link/error_clear[12]`` to ``u_init_engine/key_reg[30]`` (scan shift link), +7.1 ps; clock to QN 27.9 ps, ``hold3039`` (BUFx2) 15.7 ps
   * - A1, setup at SS
     - ``scan_en`` to ``g_lane[3].u_lane`` (its ``scan_en`` pin), +53.2 ps; ``place1863`` (BUFx12f) 53.0 ps, ``wire2244`` (BUFx12f) 32.5 ps, ``place1862`` (BUFx12f) 26.3 ps. Change 1's cone, A1's worst path in release 1.3, is no longer the worst
   * - A1, hold at FF
     - ``scan_en`` to ``u_ring_wrap/first_data[8]``, +8.0 ps; ``place1818`` (BUFx3) 23.6 ps, ``hold4115`` (BUFx2) 16.5 ps, ``place1819`` (BUFx2) 14.7 ps

The ring wrap registers
-----------------------

The 134 registers of ``u_ring_wrap`` stand in the south channel below lane 0, x = 16.3 to 63.5 um and y = 1.9 to 4.1 um, read from the routed database. Sign-off's latest port register of ``clk_core`` is one of them at every corner, ``u_ring_wrap/first_data[57]``, 46.2 ps after the mean arrival of the top's registers at FF (44.5 ps at TT, 40.9 ps at SS), so they set the block's port skew.

Not checked
-----------

Sign-off's ``--record`` rewrote ``runs/signoff.csv`` in the clone with this run's figures, and that file was copied into the repository, as were the layout pictures that ``make lane-picture lane-routed-picture top-picture top-routed-picture`` drew in the clone after the run. The pictures of the lane are those of release 1.3, since its layout is the same.
