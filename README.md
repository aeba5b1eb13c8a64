# Livenza-CABAC

Livenza-CABAC is the VVC CABAC bin engine of a video codec core. Four lanes each encode or decode one substream (a WPP row or a tile) with the arithmetic coding of ITU-T H.266 clause 9.3: one context-coded bin a cycle per lane, with up to four bypass bins alongside when encoding, or one context-coded bin or two bypass bins a cycle when decoding. The lanes share the slice-start context initialization, a ring that hands the context set of a row's first CTU to the next row, a bitstream arbiter on two 64-bit AXI4-Stream ports, and an AHB-Lite register port. The block is built in ASAP7 for 900 MHz, as a top level `livenza_cabac` that places the hardened partition `cabac_lane` four times, with 18 SRAMs in all.

![routed top level](runs/livenza_cabac_routed.png)

The picture is the top level's GDS with the four lanes merged (top run r15, whose database the release run rebuilt bit for bit): the lanes stacked from lane 0 at the south, the west strip with the bin and return channels, the east column with the arbiter, the initialization engine and its two table SRAMs at the north end, and the keep-out at the south-east corner.

## Release 1.0

Release 1.0 is commit **d9bbd6c**. Its release run is clean run 8 (runs/signoff_r8.rst): `make signoff` from a clean clone of that commit beside the locked limits, with an empty build folder and an empty home, started at 07:26 and ended after **137 minutes**, hand-off views included. In it the lane, revision A0 and revision A1 each gave SIGNOFF PASS with `--record`, the GDS XOR of A0 against A1 below M1 is clean, and `make handoff` wrote the views of both revisions with every resolved constraint file checked against the project's own. The make exits with status 1 because one of the project's own checks misses on both revisions: utilization over both levels, listed under Open below. The commits after d9bbd6c change only documents and run records.

## Toward release 1.1

Release 1.1 is meant to recover the area that release 1.0 lost to hold repair in the lanes, so that utilization over both levels meets the specification. It is not yet released. Its lane flow (runs/area_r1.rst) stitches the scan chains again after the clock tree a clock leaf at a time, repairs hold inside the lane with the platform's delay cells, and repairs to a hold margin of 10 ps that was measured rather than chosen (specification, section Hold margins). Clean run 11 (commit 6aee191, runs/signoff_r11.rst, 102 minutes) is the first `make signoff` of that flow:

| target | clean run 11 | release 1.0 |
|---|---|---|
| utilization over both levels | 55.6%, met (with the scan trace corrected in commit 59e41b3) | 57.2%, a miss |
| lane cells, routed | 1,905.7 um2, 1,105 hold buffers | 2,042.4 um2, 3,098 hold buffers |
| lane sign-off | SIGNOFF PASS, setup +19.9 ps, hold +9.6 ps | SIGNOFF PASS, +15.2 and +15.0 ps |
| A0 sign-off | SIGNOFF FAIL on port skew at SS, 63.2 ps against 55.6 ps; setup +32.9 ps, hold +9.1 ps | SIGNOFF PASS, +37.6 and +3.2 ps |
| A1 sign-off | SIGNOFF FAIL on the same port skew (63.6 ps); port skew at FF 43.0 ps; XOR clean | SIGNOFF PASS; port skew at FF 54.8 ps |
| A1 ECO repair passes | 15, 6, 2, 0 errors | 13, 7, 4, 9, 2, 0 |
| lane clock insertion, flat timing at SS | lanes 0 and 1 at +18.4 and +16.9 ps, a miss against 15 ps | +13.6 ps at worst |

The two top-level misses are in the top's clock balance, which the lanes' new views moved (signoff/pending). Until a clean run of a later commit passes, release 1.0 stays the release for hand-off.

## Targets and results

Every figure below comes from the release run at commit d9bbd6c but the cell count, which is that of the first synthesis. The RTL is frozen at commit 3d58d87. runs/signoff.csv holds the recorded figures. The lane and A0 figures equal those of clean runs 4 and 6, lane run r6 and top run r15, whose databases the release run rebuilt; A1's are those of trial a1_g1, the ECO with the clock-net guard (eco/README.rst).

| target | specification | measured | commit, run |
|---|---|---|---|
| setup | 900 MHz (1,111 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | sign-off with extracted parasitics: lane +15.2 ps, top +37.6 ps (A1 +37.4 ps); flat timing of both levels +41.5 ps (A0 and A1) | d9bbd6c, signoff_r8 |
| hold | met at SS and FF, 8 ps uncertainty | sign-off: lane +15.0 ps, top +3.2 ps (A1 +3.2 ps); flat timing of A0 +26.0 ps (SS) and +3.2 ps (FF) (A1 +26.9 and +3.2 ps), inside the lanes +35.5 and +15.0 ps | d9bbd6c, signoff_r8 |
| lane clock insertion | lanes' registers within 15 ps of the top's mean arrival | A0, flat timing: +7.3, -0.5, +13.6 and +6.4 ps at SS, -1.3, -11.4, +0.7 and -1.5 ps at FF; A1: +7.1, -0.7, +13.9 and +8.0 ps at SS, -1.3, -11.4, +0.8 and -0.2 ps at FF | d9bbd6c, signoff_r8 |
| encode rate | 1.4 bins per lane-cycle | 1.734 (A0 and A1) | d9bbd6c, signoff_r8, bench run workload |
| encode rate, four lanes | 5.0 Gbins/s | 6.244 Gbins/s | d9bbd6c, signoff_r8, bench run workload |
| decode rate | 1.1 bins per lane-cycle | 1.21 | d9bbd6c, signoff_r8, bench run decode_rate |
| cells | 59,875 at synthesis (corrected from the plan's 48,000, see the specification) | 59,875 at first synthesis (lane 13,322, top 6,587) | 897b121, first_synthesis |
| utilization | 54% including spares | 57.2% over both levels, routed, a miss (the check allows 3 points): the lanes alone stand at 72.2% of their bands | d9bbd6c, signoff_r8 |
| die | 2:1, long side west, 32,000 to 33,600 um2 | 127.44 x 254.88 um (32,482 um2) | d9bbd6c, signoff_r8 |
| SLVT cells | at most 32% of cells | 19.9% over both levels, routed | d9bbd6c, signoff_r8 |
| spares | 2 to 3% of cell area, every cell within 25 um of a group, spare flops on existing leaves and chains | lane 2.30%, top 2.51% routed, every cell within 23.3 um of a group, all 13 of the top's spare flops on leaves shared with working flops | d9bbd6c, signoff_r8 |
| keep-out | 25 x 25 um at the south-east corner, no cells, no routing below M6 | blocked, no cell and no wire below M6 (A0 and A1) | d9bbd6c, signoff_r8 |
| signal layers | M1 to M7 | lane M2 to M6, top M2 to M7 | d9bbd6c, signoff_r8 |
| IR drop | 2.5% per rail over both levels (lane 1.0%, top 1.5%) | lane 0.74%, top 1.14%, 1.87% over both (A1 1.88%) | d9bbd6c, signoff_r8 |
| power | (no limit) | lane 28.55 mW, top with its four lanes 123.4 mW (A1 123.41 mW), from the workload's activity | d9bbd6c, signoff_r8 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 28 of 30 and 19 of 20; top 30 of 30 and 19 of 20 (A0 and A1) | d9bbd6c, signoff_r8 |
| coverage | 90% of lines and branches | lane 99.3% and 99.5%, top 99.5% and 99.1% | d9bbd6c, signoff_r8 |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks (frozen, antenna, rebuilt, levels, goals, faults and record not applicable) | d9bbd6c, signoff_r8 |
| sign-off of the top, A0 | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, faults and record not applicable) | d9bbd6c, signoff_r8 |
| sign-off of the top, A1 | SIGNOFF PASS, XOR below M1 clean | SIGNOFF PASS, 30 checks (antenna, rebuilt, faults and record not applicable): no cell added, moved, removed or resized, port skew 54.8 ps at FF against 55.6 ps; XOR clean on 17 layers; A1's changes take 30 and 14 gates | d9bbd6c, signoff_r8 |

The first clean run (runs/signoff_r1.rst, top-only commits pulled in while it ran) had left the ring wrap's data slew, a spare flop's clock slew, port skew 0.04 ps over, the levels check and utilization open. Commit 7ad3756 answered them at their causes (runs/top_r13.rst).

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL of both levels (frozen at 3d58d87), the top-level testbench with all eleven runs passing, the lane's own testbench, the constraints of both levels in both modes, both levels through scan insertion, clock tree, routing and GDS (the top with the four lanes merged), the A1 changes as patches with their testbench run, and, from the release run: the sign-off of the lane, of revision A0 and of revision A1 (each SIGNOFF PASS), the GDS XOR of A0 against A1 below M1 (clean), and the project's own scripts on both revisions: four-state reset simulation, scan shift simulation of all 18 chains, flat timing, the IR share, and the target checks but utilization, each seen to fail on a bad input, and the hand-off views of both revisions with their resolved constraints checked endpoint by endpoint. The top's flow reroutes the nets in the detailed router's last errors with every other net held, and trims the lanes' clock buffers at both corners, as a stage of its own (runs/top_r15.rst).

Open, for release 1.0:
- utilization, 57.2% over both levels against the plan's 54% with 3 points allowed; the lanes stand at 72.2% of their bands. The flow on main meets it (55.6% in clean run 11).
- revision A1's port skew at FF stands 0.8 ps inside its limit (54.8 ps against 55.6 ps), with the register nearest the limit in the ring wrap, as in A0 (55.4 ps).

Open, for the flow on main (clean run 11, signoff/pending):
- port skew at SS at the top, 63.2 ps (A1 63.6 ps) against 55.6 ps, at the stream input's skid register, on a leaf that the tree reaches early. Commit 006d925 delays such leaves, and trial top_e1 read 47.0 ps; no clean run has signed it off yet.
- lanes 0 and 1 clocked 18.4 and 16.9 ps after the top's mean at SS in flat timing, against 15 ps (lanes 1 and 3 at 15.4 and 19.3 ps in trial top_e1). The flow balances the lanes on an insertion from their views that differs from flat timing by up to 33 ps.
- the top's hold buffers rose from 911 to 1,472, on its paths into the lanes, whose views now ask more hold at their inputs.

The cell count is 25% over the plan's 48,000, because ASAP7 cells are smaller than the plan assumed (0.118 against 0.15 um2 a cell at first synthesis) while the area is as planned. Three lanes would come nearer that count but cannot reach 5.0 Gbins/s, so four lanes stand (specification, section Number of lanes).

## Building and testing

The test command, which CI runs, is

    make ci

It takes about 13 to 16 minutes on 15 cores (789 s in CI's run at commit 5fa4955) and runs the reference model's tests, the four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage` on both configurations (the locked limits, the design description, every testbench run on the RTL, the mutants and coverage, for the top with the top-level testbench and for the lane with its own), the lane flow through global placement with its checks of constraints, macros and supplies, `signoff run --early` on both levels, and the floorplan and scan target check with its failing cases.

`make signoff` rebuilds both levels and revision A1 from the checkout and signs them off. It builds the lane to GDS with its views, then the top, with the lane's sign-off and A1's synthesis beside the top's flow. The top's flow ends with the routing ECO stage (flow/scripts/route_eco.tcl) before fill. Then the top's sign-off and the project's scripts on A0 run beside the A1 ECO, then A1's sign-off, its scripts and the GDS XOR of A0 against A1, and last `make handoff`. Every `signoff run` has `--record`. The project's scripts are the four-state reset simulation, the scan shift simulation of the routed netlists, flat timing, the target checks on the routed databases and the GDS XOR below M1, each with its failing case. It continues past a failed step so that one run lists every miss, except that the steps that need the lane's views are left out when the lane's flow fails, and it prints its run time: 137 minutes in the release run (runs/signoff_r8.rst). `make handoff` collects, for each level and for A1's top, the GDS, netlist, LEF, Liberty at SS, TT and FF, the parasitics that sign-off extracted for each corner, the constraints of both modes written out resolved for each corner and checked endpoint by endpoint against the project's own, and a spare map, in build/handoff/ (doc/integration.rst, section Hand-off views). The A1 targets (`make a1-eco a1-final signoff-a1 gds-xor handoff-a1`) are described in eco/README.rst. Other targets: `make lane-final`, `make top-final`, `make flat-timing`, `make check-targets`, `make scan-shift`, `make cases` (the vectors in tests/cases/ from model/gen_cases.py), `make mutants`, `make growth-table` (each level's cell area by class at four stages of the flow), `make hold-gap` (each lane's hold alone against flat timing, by path class), `make proofs` and `make proofs-open` (the formal proofs of the verification plan) and `make reset-time` (STATUS bit 0 after the resets, run reset_time_1).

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
