Top run r18: the ring wrap registers' clock
===========================================

Top run r17 (runs/top_r17.rst) built the mended stream input stage of commit 7bdfaf9 and failed A0's sign-off on port skew of ``clk_core`` at the ring wrap registers, 56.0 ps at TT and 59.9 ps at FF against 55.6 ps. Run r18 is ``make signoff`` in the working checkout at commit 1ba5a55, from the clock tree on, on the placement of runs r16 and r17, with 8 flow threads and 4 for the A1 ECO, and on the lane of release 1.3's inputs that runs r16 and r17 used. Its lane sign-off repeats clean run 19's (``SIGNOFF PASS cabac_lane: 27 passed``). It is not a release run from a clean clone; clean run 20 (runs/signoff_r20.rst) is.

Cause
-----

The ring wrap registers stand in the row of top cells below lane 0 (x = 16 to 62 um, y = 2 to 4 um). In run r17 the tree reached their eleven leaf buffers from two branch buffers, ``wire2286`` and ``wire2287``, that the tree builder had placed in the channel above lane 0 (x = 75 and 80 um, y = 63 and 65 um). Each drove its five or six leaves over one net that ran across and around lane 0, routed 171 um long, mostly on M4 (110 um) and M3 (44 um). Sign-off's clock path to ``u_ring_wrap/first_data[62]`` at FF, read with sign-off's parasitics of run r17::

    wire2286/Y (BUFx12f_ASAP7_75t_SL)             14.5 ps   fanout 5, 34.7 fF
    clkbuf_leaf_55_clk_core_regs/A                70.7 ps   wire, slew 213.0 ps
    clkbuf_leaf_55_clk_core_regs/Y                34.1 ps   fanout 14
    u_ring_wrap/first_data[62]$_DFF_P_/CLK       330.1 ps   (mean of the registers 249.9 ps)

That net has 4.26 kOhm and 27.7 fF in sign-off's extraction. Placement parasitics take its length as the Steiner tree's, about 117 um, at 19.3 Ohm/um, about half that resistance, and the clock step (``flow/scripts/post_cts.tcl``), which chooses the branch buffers' level with placement parasitics, had put the registers' mean 1.5 ps from the mean of all registers. The same registers, read on run r17's databases by OpenROAD sessions run on the stage databases outside the flow, whose scripts are not committed (their mean, earliest and latest against the mean of all registers):

.. list-table::
   :header-rows: 1

   * - parasitics
     - run r17
     - run r18
   * - placement, after the clock step's repair
     - +0.0 ps (-6.1 to +6.6)
     - -19.1 ps (-29.3 to -9.5)
   * - global routing, slow corner
     - +54.0 ps (+32.9 to +72.7)
     - +50.0 ps (+41.9 to +57.6)
   * - the flow's extraction after detailed routing, SS
     - +38.0 ps (+21.7 to +52.0)
     - +36.0 ps (+28.9 to +42.1)
   * - the flow's extraction after detailed routing, FF
     - +51.4 ps (+36.7 to +64.2)
     - +46.2 ps (+42.4 to +48.6)
   * - sign-off, SS
     - +20.7 to +49.0 ps
     - +28.4 to +40.9 ps
   * - sign-off, TT
     - +29.4 to +56.0 ps
     - +36.1 to +44.2 ps
   * - sign-off, FF
     - +34.2 to +59.8 ps
     - +39.6 to +45.6 ps

Those sessions read ``estimate_parasitics`` on the stage's database, and the flow's RCX extraction with the platform's rules, as ``flow/scripts/lane_clock_trim.tcl`` reads them; the flow's extraction does not set the cut resistances that sign-off sets, and read run r17's latest register 3 to 4 ps later than sign-off. The run r18 column's first two rows were read after its clock step and after global routing, the third and fourth on its database after detailed routing, before the routing ECO stage.

Change
------

Commit 1ba5a55 changes the clock step for ``LATE_SINKS`` (``u_ring_wrap/*``) in two ways:

- Each branch buffer drives its leaves through a new buffer (``LATE_BRANCH_CELL``, BUFx12 LVT) at the leaves' centroid, so that the long wire from the channel ends at one input and the leaves' net runs along the row. The buffers are ``clklate_0`` at (33.0, 3.3) um for ``wire2286``'s five leaves and ``clklate_1`` at (40.1, 3.4) um for ``wire2287``'s six.
- The branch buffers take their input from the level whose registers' mean at placement lies nearest ``LATE_SINKS_AIM_PS`` = -20 ps from the mean of all registers, not nearest the mean, since the routed wires reach these registers later than placement parasitics say.

The step's log::

    clock: wire2286 drives 5 leaves through clklate_02290 at (33.0, 3.3)
    clock: wire2287 drives 6 leaves through clklate_12291 at (40.1, 3.4)
    clock: u_ring_wrap/* +64.5 ps from the mean with the tree as built (aim -20.0 ps)
    clock: u_ring_wrap/* +40.6 ps from the mean with branches 1 levels up
    clock: u_ring_wrap/* +13.3 ps from the mean with branches 2 levels up
    clock: u_ring_wrap/* -24.4 ps from the mean with branches 3 levels up
    clock: 2 branch buffers of u_ring_wrap/* take their input 3 levels up

Three levels up is the net of ``clkbuf_0_clk_core_regs``, the root of the register tree. Run r17 had taken two levels up, the net of ``clkbuf_1_0_0_clk_core_regs``, with the registers' mean +1.5 ps from the mean at placement.

Result
------

With the far-end buffers the registers' spread at FF fell from 25.6 to 6.0 ps at sign-off, and their latest from +59.8 to +45.6 ps. Their mean moved by far less than the 24 ps that placement parasitics promised for the higher level: the routed registers stand +36 ps (SS) to +46 ps (FF) after the mean in the flow's extraction, against -19.1 ps at placement after the repair. The branch buffers' new input wire, about 70 um from ``clkbuf_0_clk_core_regs`` down to the channel above lane 0, loads the root of the register tree, and the mean of all registers moved later: 425.7 ps at SS and 261.9 ps at FF at sign-off against 409.3 and 249.9 ps in run r17.

A0's sign-off::

    SIGNOFF PASS livenza_cabac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - A0 figure
     - clean run 19 (release 1.3)
     - run r17
     - run r18
   * - setup at SS
     - +58.6 ps
     - +49.1 ps
     - +54.1 ps
   * - hold at FF
     - +7.0 ps
     - +7.4 ps
     - +7.1 ps
   * - port skew (55.6 ps)
     - 52.9 ps
     - 59.9 ps (miss)
     - 46.2 ps
   * - worst clock slew at TT (60 ps)
     - passed (not recorded)
     - 38.1 ps
     - 37.6 ps
   * - cell area
     - 1,281.3 um2
     - 1,280.7 um2
     - 1,306.4 um2
   * - hold buffers and their area (the project's count of cells named ``hold*``)
     - not counted
     - 1,294, 94.3 um2
     - 1,667, 121.5 um2
   * - power at the workload
     - 72.10 mW
     - 72.12 mW
     - 72.13 mW

The top's cells grew by 25.7 um2 against run r17, and the hold buffers account for 27.2 um2 of it: the repair after the tree inserted 943 hold buffers (517 in run r17) and the repair after global routing 8 (283). By the first cell that each chain of hold buffers drives, the growth is at ``u_stream_out`` (19 to 388), ``u_ring_wrap`` (110 to 213) and the lanes' ring and stream inputs (43 to 64 at ``ring_in_data``, and 61 at ``in_data``). The ``u_stream_out`` buffers sit on paths from the ``m_axis_tready`` input, whose hold budget counts from the register nearest the mean. Why the repair after the tree needed that many more, with placement parasitics that read the ring wrap registers 19 to 24 ps before the mean and the register tree's root carrying the branch buffers' wire, was not traced further. The utilization that this gives is in the next paragraph.

The project's scripts on A0 all passed, each failing case failed: four-state reset of both levels, scan shift of 4 and 18 chains, flat timing (setup +32.6 ps, hold +30.7 ps at SS and +7.1 ps at FF, inside the lanes +31.8 and +7.9 ps, the lanes' worst clock offset -3.8 ps at SS and -8.0 ps at FF, every lane input at or past its hold budget), the IR share and the target checks: utilization over both levels 54.7% (54.669% with the check's figure printed to three places), SLVT 21.7% of 69,576 cells, spares 2.47% of the top's cell area with every cell within 23.4 um of a group. The hand-off views of A0 were written and every resolved constraint file passed its check.

Revision A1
-----------

The A1 ECO, derived again on this A0 with 4 threads, placed change 1 and change 2 on spares as before, and its repair passes left 26 errors at rerouted nets at check 0, then 4, 5 (undone), 2, 3 (undone) and 0, five passes of eight. A1's first sign-off failed::

    FAIL  gatesim      22 of 24 items passed
            fail synth/test=registers: fails from seed1, ones: BENCH FAIL: lane 2 return for request 5000800000000000: expected 015b, seen 0158
    FAIL  bench        15 of 16 items passed
    SIGNOFF FAIL livenza_cabac_a1 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

Coverage and mutants stopped with errors behind the bench. No A1 check had missed when the bench's own check of returned bins stopped the run, in the fourth of the threshold cases. The run fails on the RTL alone, with the input stage of release 1.3 as well, and with seed 1 only of seeds 1 to 3. In the fourth threshold case the A1 checks queue 2,048 random bytes as lane 2's decoding substream, and with seed 1 they began ``ff c3``: a first offset of 511, which a conforming substream never has, since the decoder's first range is 510. Lane 2 and the reference model then return different bypass bins. Release 1.3's A1 checks drew the same kind of substream, with other values, as a run of their own. Commit 966b93b draws the first byte again while the first 9 bits are 510 or 511; the run then passes on the A1 RTL for seeds 1 to 12 and fails on the A0 RTL with 32 A1 checks missed. The reference model, the lane and the Interface chapter, which does not say what a lane returns for such a substream, were not changed.

The patch changes A1's sources, so the A1 synthesis and ECO ran again in the working checkout, since make goes by dates: the synthesized netlist equals the first but for the source paths that it records, the repair passes repeated the first ECO's count for count, and sign-off's extraction of the new A1 equals that of the first but for its date line. A1's sign-off and scripts then ran again at commit 966b93b:

    SIGNOFF PASS livenza_cabac_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +53.2 ps at SS (release 1.3: +23.0 ps), hold +8.0 ps at FF, port skew 46.0 ps, worst clock slew at TT 37.5 ps, 1,306.4 um2 of cells (no cell added, removed, moved or resized), IR drop 0.89%, 72.14 mW; the bench's twelve runs pass, gate-level simulation passes, mutants 29 of 30 and 19 of 20, lines 99.5% and branches 99.1%. The GDS XOR of A0 against A1 below M1 is clean (``PASS: 17 layers below M1 compared, none differs``), the four-state reset and scan shift of A1 pass, the ECO guard's failing case stops with ``eco: no clock net reaches a lane``, and the hand-off views of A1 were written with every resolved constraint file passing its check. Flat timing of A1 passes in every session (setup +32.6 ps, hold +30.7 ps at SS and +7.9 ps at FF, the lanes' worst clock offset -4.6 ps at SS and -8.5 ps at FF), and the target checks pass on A1 (utilization over both levels 54.7%, SLVT 21.7%, spares 2.47% with every cell within 23.4 um of a group).

Before that, the first A1 of this run gave setup +53.2 ps at SS, hold +8.0 ps at FF, port skew 46.0 ps and 72.14 mW in its sign-off, routing and DRC clean; the GDS XOR of A0 against A1 below M1 was clean (``PASS: 17 layers below M1 compared, none differs``), and flat timing of A1 passed (setup +32.6 ps, hold +30.7 ps at SS and +7.9 ps at FF, the lanes' worst clock offset -4.6 ps at SS and -8.5 ps at FF).

Not done
--------

The trial of a post-route step that would give the ring wrap registers' clock buffers another threshold flavor (their leaf buffers as SLVT moved the latest register 5 ps earlier at FF and 13 ps at SS on run r17's routed top, in the flow's extraction) was not taken into the flow, because run r18 passed without it.

Run r18 is not a release run. Clean run 20 (runs/signoff_r20.rst), of commit 1ba5a55 from a clean clone, rebuilt the lane and the top's layout of this run byte for byte up to the post-route timing stage and was stopped there, since its A1 testbench patch predates 966b93b. A release run of a commit at or after 966b93b was not made.
