# Livenza-CABAC

Livenza-CABAC is the VVC CABAC bin engine of a video codec core. Four lanes each encode or decode one substream (a WPP row or a tile) with the arithmetic coding of ITU-T H.266 clause 9.3: one context-coded bin a cycle per lane, with up to four bypass bins alongside when encoding, or one context-coded bin or two bypass bins a cycle when decoding. The lanes share the slice-start context initialization, a ring that hands the context set of a row's first CTU to the next row, a bitstream arbiter on two 64-bit AXI4-Stream ports, and an AHB-Lite register port. The block is built in ASAP7 for 900 MHz, as a top level `livenza_cabac` that places the hardened partition `cabac_lane` four times, with 18 SRAMs in all.

![routed top level](runs/livenza_cabac_routed.png)

The picture is the top level's GDS of release 1.4 with the four lanes merged (clean run 21): the lanes stacked from lane 0 at the south, the west strip with the bin and return channels, the east column with the arbiter, the initialization engine and its two table SRAMs at the north end, the ring's wrap registers in the south channel below lane 0, and the keep-out at the south-east corner.

## Release 1.4

Release 1.4 is commit **8cee5df**, and it replaces release 1.3 for hand-off. Its release run is clean run 21 (runs/signoff_r21.rst): `make signoff` from a clean clone of that commit beside the locked limits, with an empty build folder and an empty home, started at 07:46 and ended after **273 minutes** with exit status 0, hand-off views included. In it the lane, revision A0 and revision A1 each gave SIGNOFF PASS with `--record`, the GDS XOR of A0 against A1 below M1 is clean, every one of the project's scripts that `make signoff` runs passed on both revisions and failed on its bad inputs, and `make handoff` wrote the views of both revisions with every resolved constraint file checked against the project's own. The commits after 8cee5df leave the RTL, constraints and flow as they are. They change documents, run records and two tests: `+test=reset_core` of the top-level testbench ends with a core reset while a lane copies a set from its slot, after which the lane must restore the next set, and the top's four-state reset harness makes the first restore from a slot after power-up and fails on a lane control whose `copying` register has lost its reset (runs/copying_1.rst). Release 1.4's sign-off ran the testbench as it was at 8cee5df; the new one passes on the same RTL in the bench check of A0 and A1.

What 1.4 changes since release 1.3, and why:

- Stream input. After the word with `s_axis_tlast` for lane i, `s_axis_room[i]` stays clear until the lane has carried out its next decoding START, as the Interface chapter states (section Bitstream ports). Release 1.3's input stage could set the bit again for a cycle or two before that START, when the DMA paused inside the last burst or another lane's words came between, so a DMA that kept the rules sent the next substream into a closed input and the lane hung. The testbench run `+test=room_after_last` fails on release 1.3's input stage and passes on release 1.4's, on four lanes and on three. Only `rtl/top/cabac_stream_in.v` changed. The lane's RTL is release 1.3's, and its layout gives release 1.3's sign-off figures. A SoC needs no rule beyond the bit (doc/integration.rst, section Stream DMA).
- The top's clock. A leaf buffer that the clock step makes for registers far from their leaf takes at most 24 registers. The ring's wrap registers, which stand in the south channel, get a buffer at the far end of each branch's long wire, and their branches are fed from the level of the register tree chosen 20 ps before the mean at placement (specification, section Lane clock insertion). The new top had failed sign-off without them, on clock slew at TT (74.2 ps against 60 ps) and then on port skew at FF (59.9 ps against 55.6 ps) (runs/top_r17.rst, runs/top_r18.rst).
- Testbench. In revision A1 the A1 checks run at the end of `+test=registers` after a core reset, because the bench takes twelve runs at most and `+test=room_after_last` is the twelfth. Their random decoding substreams never begin with a first offset of 510 or 511, which no conforming substream has (eco/README.rst).
- Three lanes. `make bench-lanes3` runs the workload and `+test=room_after_last` on a three-lane build: 4.66 Gbins/s (run lanes3_r1), which replaces the specification's projection of 4.68.

Against release 1.3, in the two release runs: A0 setup at SS +54.1 ps (+58.6), A1 +53.2 ps (+23.0); hold at FF +7.1 and +8.0 ps (+7.0 and +7.1); port skew at FF 46.2 and 46.0 ps (52.9 and 52.7); power at the workload 72.13 mW (72.10). The top's cells are 1,306.4 um2 against 1,281.3, most of the growth hold buffers at `u_stream_out` and the ring wrap registers, so utilization over both levels is 54.7% (54.669%, the check's figure read to three places on the same layout in top run r18) against 54.59%.

No ECO script or patch in the tree is left over from release 1.3's layout: each one runs in release 1.4's `make signoff`, namely the A1 patches and their mapping onto spares (eco/), the A1 ECO stage, and the routing ECO and post-route timing stages of both flows.

## Earlier releases

| release | commit | release run | what it changed |
|---|---|---|---|
| 1.3 | 3a46107 | clean run 19 (runs/signoff_r19.rst), 108 minutes | a clock gate on each SRAM port (power at the workload from 122.1 to 72.10 mW), a post-route timing stage at both levels, the lane's hold budgets counted at the delivered clock slew, the A1 ECO's repair passes; utilization 54.59% |
| 1.2 | 4bc0f14 | clean run 17 (runs/signoff_r17.rst), 87 minutes | hold budgets at the lane's boundary, the swap of logic with slack to its smallest size, the top's hold repair, the A1 ECO's guard of the lanes' clock nets; utilization 54.5% |
| 1.1 | 1cd5889 | clean run 15 (runs/signoff_r15.rst), 103 minutes | the lane's scan stitched after the tree and hold repaired with delay cells, the top's clock step for early leaves, the lanes' clock insertion as a table over slew, undone A1 repair passes; utilization 55.6% |
| 1.0 | d9bbd6c | clean run 8 (runs/signoff_r8.rst), 137 minutes | the first release; utilization 57.2%, a miss |

Each release's run record gives its figures and verdicts. No silicon of any release exists.

## Targets and results

Every figure below comes from the release run of release 1.4, clean run 21 at commit 8cee5df, but the cell count, which is that of the first synthesis. runs/signoff.csv holds release 1.4's recorded figures, and the run records of earlier releases hold theirs.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup | 900 MHz (1,111 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | sign-off with extracted parasitics: lane +18.5 ps, top +54.1 ps (A1 +53.2 ps); flat timing of both levels +32.6 ps (A1 +32.6 ps); the floor is +15 ps | 8cee5df, signoff_r21 |
| hold | met at SS and FF, 8 ps uncertainty | sign-off: lane +7.9 ps, top +7.1 ps (A1 +8.0 ps) at FF, against release 1.3's target of +5 ps at the top; flat timing +30.7 ps (SS) and +7.1 ps (FF) (A1 +30.7 and +7.9 ps), inside the lanes +31.8 and +7.9 ps; every lane input at or past its hold budget | 8cee5df, signoff_r21 |
| lane clock insertion | lanes' registers within 15 ps of the top's mean arrival | A0, flat timing: -3.8, +2.7, +3.4 and -2.8 ps at SS, -3.1, -8.0, -7.9 and -4.7 ps at FF; A1: -4.6, +1.9, +2.7 and -3.6 ps at SS and -3.6, -8.5, -8.4 and -5.2 ps at FF | 8cee5df, signoff_r21 |
| port skew | registers on port paths within 5% of the period (55.6 ps) of the mean | lane 35.4 ps; top 40.9 ps at SS and 46.2 ps at FF (A1 40.4 ps at SS and 46.0 ps at FF), at the ring wrap registers | 8cee5df, signoff_r21 |
| encode rate | 1.4 bins per lane-cycle | 1.734 (A0 and A1) | 8cee5df, signoff_r21, bench run workload |
| encode rate, four lanes | 5.0 Gbins/s | 6.244 Gbins/s | 8cee5df, signoff_r21, bench run workload |
| decode rate | 1.1 bins per lane-cycle | 1.21 | 8cee5df, signoff_r21, bench run decode_rate |
| cells | 59,875 at synthesis (corrected from the plan's 48,000, see the specification) | 59,875 at first synthesis (lane 13,322, top 6,587) | 897b121, first_synthesis |
| utilization | 54% including spares | 54.7% over both levels, routed, within the check's 3 points (54.669% read to three places on the same layout in top run r18); over release 1.3's 54.59% and release 1.2's 54.5%; the lanes stand at 68.4% of their bands. What limits it is under Status | 8cee5df, signoff_r21 |
| die | 2:1, long side west, 32,000 to 33,600 um2 | 127.44 x 254.88 um (32,482 um2) | 8cee5df, signoff_r21 |
| SLVT cells | at most 32% of cells | 21.7% of 69,576 cells over both levels, routed | 8cee5df, signoff_r21 |
| spares | 2 to 3% of cell area, every cell within 25 um of a group, spare flops on existing leaves and chains | lane 2.57%, top 2.47% routed, every cell within 23.4 um of a group, spare flops on leaves shared with working flops | 8cee5df, signoff_r21 |
| keep-out | 25 x 25 um at the south-east corner, no cells, no routing below M6 | blocked, no cell and no wire below M6 (A0 and A1) | 8cee5df, signoff_r21 |
| signal layers | M1 to M7 | lane M2 to M6, top M2 to M7 | 8cee5df, signoff_r21 |
| IR drop | 2.5% per rail over both levels (lane 1.0%, top 1.5%) | lane 0.73%, top 0.89%, 1.62% over both (A1 0.89% and 1.63%) | 8cee5df, signoff_r21 |
| power | (no limit) | lane 16.91 mW, top with its four lanes 72.13 mW (A1 72.14 mW), from the workload's activity | 8cee5df, signoff_r21 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 28 of 30 and 19 of 20; top 29 of 30 and 19 of 20 (A1 29 of 30 and 19 of 20) | 8cee5df, signoff_r21 |
| coverage | 90% of lines and branches | lane 99.3% and 99.5%, top 99.5% and 99.1% (A1 99.5% and 99.1%) | 8cee5df, signoff_r21 |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks (frozen, antenna, rebuilt, levels, goals, faults and record not applicable) | 8cee5df, signoff_r21 |
| sign-off of the top, A0 | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, faults and record not applicable) | 8cee5df, signoff_r21 |
| sign-off of the top, A1 | SIGNOFF PASS, XOR below M1 clean | SIGNOFF PASS, 30 checks (antenna, rebuilt, faults and record not applicable): no cell added, moved, removed or resized; XOR clean on 17 layers; A1's changes take 30 and 14 gates; the ECO's repair passes ended clean after 5 of 8 | 8cee5df, signoff_r21 |

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL of both levels (release 1.4's, with the stream input stage of commit 7bdfaf9), the top-level testbench with all twelve runs passing, the lane's own testbench, the constraints of both levels in both modes with the lane's hold budgets, both levels through scan insertion, clock tree, routing, the post-route timing stage and GDS (the top with the four lanes merged), the A1 changes as patches with their testbench run, and, from the release run of release 1.4 (clean run 21): the sign-off of the lane, of revision A0 and of revision A1 (each SIGNOFF PASS), the GDS XOR of A0 against A1 below M1 (clean), and the project's own scripts on both revisions: four-state reset simulation, scan shift simulation of all 18 chains, flat timing with the lane's hold budgets, the IR share and the target checks, utilization included, each seen to fail on a bad input, and the hand-off views of both revisions with their resolved constraints checked endpoint by endpoint. signoff/pending is empty.

Open, and thin margins kept in view:
- the top's hold buffers: 1,667 in release 1.4 against 1,294 in top run r17, the last layout before the ring wrap registers' clock step (121.5 against 94.3 um2), mostly on the `m_axis_tready` paths into `u_stream_out` and at the ring wrap registers, after the clock step fed the ring wrap branch from the register tree's root; the cause was not traced (runs/top_r18.rst).
- the ring wrap registers' clock: the clock step's placement estimate reads them about 19 ps before the mean, and sign-off up to 46.2 ps after it at FF, where they set the block's port skew; the aim of 20 ps before the mean rests on two runs (runs/top_r18.rst).
- the lanes and the reference model return different bins for a decoding substream whose first 9 bits are 510 or 511, which no conforming substream has and which the Interface chapter does not cover; the testbench does not draw such a start.
- utilization: 54.7% over both levels in release 1.4 (54.669%), over release 1.3's 54.59%, release 1.2's 54.5%, which release 1.3 was not to exceed, and the plan's 54% (within the check's 3 points). The lane is release 1.3's, whose swap of logic with more than 200 ps of setup slack to its smallest size found 1,911 cells where release 1.2 found 2,271; a swap at 150 ps gained about 11 um2 a lane but left setup at SS at +10.5 ps against the +15 ps floor (runs/signoff_r19.rst, section Utilization). What limits it over 54%: the lanes' SRAM write ports, whose 50 ps hold binds whatever the budgets, the west channels, which arrive before the lanes' mean at SS and keep a budget of 0, the top's hold repair, and the top's long-wire repeaters, kept for slew and not varied (runs/area_r2.rst).
- the top's hold at FF: +7.1 ps in A0 and +8.0 ps in A1, 2 ps over release 1.3's target of +5 ps, at scan shift links.
- the lanes' clock offsets: at FF the lanes stand 3.1 to 8.0 ps before the top's mean in flat timing (A1 3.6 to 8.5 ps), against 15 ps.
- the power figures rest on the platform's SRAM Liberty, which charges 1.345 pJ at each clock edge, and on the SRAMs' stated figures (specification, section Power), so they are estimates; the lane's datapath gate stays open in 99.4% of the workload's cycles, and finer register gates there were not made.

The cell count is 25% over the plan's 48,000, because ASAP7 cells are smaller than the plan assumed (0.118 against 0.15 um2 a cell at first synthesis) while the area is as planned. Three lanes would come nearer that count but cannot reach 5.0 Gbins/s, so four lanes stand (specification, section Number of lanes).

## Building and testing

The test command, which CI runs, is

    make ci

It takes about 11 to 16 minutes on 15 cores (635 s in CI's run at commit d93d524) and runs the reference model's tests, the four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage` on both configurations (the locked limits, the design description, every testbench run on the RTL, the mutants and coverage, for the top with the top-level testbench and for the lane with its own), the lane flow through global placement with its checks of constraints, macros and supplies, `signoff run --early` on both levels, and the floorplan and scan target check with its failing cases.

`make signoff` rebuilds both levels and revision A1 from the checkout and signs them off. It builds the lane to GDS with its views, then the top, with the lane's sign-off and A1's synthesis beside the top's flow. The top's flow ends with the routing ECO stage (flow/scripts/route_eco.tcl) and, from commit a07a6b3 on, both levels' flows with the post-route timing stage (flow/scripts/route_timing.tcl) before fill. Then the top's sign-off and the project's scripts on A0 run beside the A1 ECO, then A1's sign-off, its scripts and the GDS XOR of A0 against A1, and last `make handoff`. Every `signoff run` has `--record`. The project's scripts are the four-state reset simulation, the scan shift simulation of the routed netlists, flat timing, the target checks on the routed databases and the GDS XOR below M1, each with its failing case. It continues past a failed step so that one run lists every miss, except that the steps that need the lane's views are left out when the lane's flow fails, and it prints its run time: 273 minutes in the release run of release 1.4 (runs/signoff_r21.rst), about 66 of them in the A1 ECO, and 108 minutes in that of release 1.3 (runs/signoff_r19.rst). `make handoff` collects, for each level and for A1's top, the GDS, netlist, LEF, Liberty at SS, TT and FF, the parasitics that sign-off extracted for each corner, the constraints of both modes written out resolved for each corner and checked endpoint by endpoint against the project's own, and a spare map, in build/handoff/ (doc/integration.rst, section Hand-off views). The A1 targets (`make a1-eco a1-final signoff-a1 gds-xor handoff-a1`) are described in eco/README.rst. Other targets: `make lane-final`, `make top-final`, `make flat-timing`, `make check-targets`, `make scan-shift`, `make cases` (the vectors in tests/cases/ from model/gen_cases.py), `make mutants`, `make growth-table` (each level's cell area by class at four stages of the flow), `make hold-gap` (each lane's hold alone against flat timing, by path class), `make proofs` and `make proofs-open` (the formal proofs of the verification plan) `make reset-time` (STATUS bit 0 after the resets, run reset_time_1) and `make bench-lanes3` (the top-level testbench's workload on a three-lane build, run lanes3_r1).

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform in $FLOW_HOME, OpenSTA (`sta`), Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest (CI installs pytest).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/lane, rtl/top, rtl/lib | RTL of the partition, of the top level, and the wrappers of SRAMs, clock gates and synchronizers |
| macros | simulation models of the three SRAM macros |
| tb | the top-level testbench and the lane's own testbench |
| model | the reference model, its tests, and the generator of tests/cases |
| constraints | SDC by level and mode |
| flow | ORFS configurations and the project's Tcl hooks |
| scripts | the project's own checks: floorplan and targets, placement, scan shift, four-state reset, reset timing, flat timing and the hold gap, IR share, GDS XOR of the layers below M1 |
| signoff | sign-off configurations, the locked limits and the pending list |
| doc | the specification, interface, partition, integration notes, design review and verification plan |
| runs | run records, the run table, the sign-off figures and layout pictures |
| proofs | formal proofs of the lane's surviving mutants and unreachable states, run by scripts/proofs.mk |
| eco | the A1 changes: RTL and testbench patches, the mapping onto spare cells, and the notes of the ECO stage (flow/a1.mk, flow/scripts/eco_*) |
