# Livenza-CABAC

Livenza-CABAC is the VVC CABAC bin engine of a video codec core. Four lanes each encode or decode one substream (a WPP row or a tile) with the arithmetic coding of ITU-T H.266 clause 9.3: one context-coded bin a cycle per lane, with up to four bypass bins alongside when encoding, or one context-coded bin or two bypass bins a cycle when decoding. The lanes share the slice-start context initialization, a ring that hands the context set of a row's first CTU to the next row, a bitstream arbiter on two 64-bit AXI4-Stream ports, and an AHB-Lite register port. The block is built in ASAP7 for 900 MHz, as a top level `livenza_cabac` that places the hardened partition `cabac_lane` four times, with 18 SRAMs in all.

![routed top level](runs/livenza_cabac_routed.png)

The picture is the top level's GDS with the four lanes merged (run top_r12, whose floorplan the clean runs share): the lanes stacked from lane 0 at the south, the west strip with the bin and return channels, the east column with the arbiter, the initialization engine and its two table SRAMs at the north end, and the keep-out at the south-east corner.

## Targets and results

The figures come from the second clean `make signoff` (runs/signoff_r2.rst): a clean clone of commit 0889a2a with an empty build folder and home, in one run of 296 minutes, nothing changed in its checkout while it ran. Its lane (identical to lane run r6) gave SIGNOFF PASS with `--record`; its top (top run r14) gave SIGNOFF FAIL with `--record` on one router violation alone, and passed every other check. runs/signoff.csv holds the recorded figures. The RTL is frozen at commit 3d58d87.

| target | specification | measured | run |
|---|---|---|---|
| setup | 900 MHz (1,111 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | sign-off with extracted parasitics: lane +15.2 ps, top +37.6 ps; flat timing of both levels +41.5 ps | signoff_r2 |
| hold | met at SS and FF, 8 ps uncertainty | sign-off: lane +15.0 ps, top +3.2 ps; flat timing +26.0 ps (SS) and +3.2 ps (FF), inside the lanes +35.9 and +15.0 ps | signoff_r2 |
| lane clock insertion | lanes' registers within 15 ps of the top's mean arrival | at FF -5.1, -15.1, +0.7 and -5.4 ps in flat timing: lane 1 misses by 0.1 ps, so the flat timing script fails; at SS within 13.6 ps | signoff_r2 |
| encode rate | 1.4 bins per lane-cycle | 1.734 | bench run workload |
| encode rate, four lanes | 5.0 Gbins/s | 6.24 Gbins/s | bench run workload |
| decode rate | 1.1 bins per lane-cycle | 1.21 | bench run decode_rate |
| cells | 59,875 at synthesis (corrected from the plan's 48,000, see the specification) | 59,875 at first synthesis (lane 13,322, top 6,587) | first_synthesis |
| utilization | 54% including spares | 57.2% over both levels, routed, a miss: the lanes alone stand at 72.2% of their bands | signoff_r2 |
| die | 2:1, long side west, 32,000 to 33,600 um2 | 127.44 x 254.88 um (32,482 um2) | signoff_r2 |
| 19.9% over both levels, routed | at most 32% of cells | 19.9% over both levels, routed | signoff_r2 |
| spares | 2 to 3% of cell area, every cell within 25 um of a group, spare flops on existing leaves and chains | lane 2.30%, top 2.51% routed, every cell within 23.3 um of a group, all 13 of the top's spare flops on leaves shared with working flops | signoff_r2 |
| keep-out | 25 x 25 um at the south-east corner, no cells, no routing below M6 | blocked, no cell and no wire below M6 | signoff_r2 |
| signal layers | M1 to M7 | lane M2 to M6, top M2 to M7 | signoff_r2 |
| IR drop | 2.5% per rail over both levels (lane 1.0%, top 1.5%) | lane 0.74%, top 1.14%, 1.87% over both | signoff_r2 |
| power | (no limit) | lane 28.55 mW, top with its four lanes 123.4 mW, from the workload's activity | signoff_r2 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 27 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | signoff_r2 |
| coverage | 90% of lines and branches | lane 99.3% and 99.5%, top 99.3% and 99.3% by its own bench | signoff_r2 |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff_r2 |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass (electrical, clocks, slack, levels, DRC, LVS, IR drop among them); routing fails on one M3 spacing violation between `net1844` and a VSS via stack of the core grid in the east column | signoff_r2 |

The first clean run (runs/signoff_r1.rst, top-only commits pulled in while it ran) had left the ring wrap's data slew, a spare flop's clock slew, port skew 0.04 ps over, the levels check and utilization open. Commit 7ad3756 answered them at their causes (runs/top_r13.rst).

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL of both levels (frozen at 3d58d87), the top-level testbench with all eleven runs passing, the lane's own testbench, the constraints of both levels in both modes, both levels through scan insertion, clock tree, routing and GDS (the top with the four lanes merged), the lane's sign-off (SIGNOFF PASS), every sign-off check of the top but routing, and the project's own scripts: four-state reset simulation, scan shift simulation of all 18 chains, flat timing, the target checks and the GDS XOR of the layers below M1, each seen to fail on a bad input.

Open at the top: one M3 spacing violation beside a VSS via stack of the core grid (signoff/pending). The detailed router left it after 15 passes, and the flow's routing ECO stage, which reruns the whole router, did not remove it in three rounds (81 minutes). The stage must hold the other nets as the A1 ECO does, and the pin access beside the grid's via stacks needs a look. Of the project's scripts, flat timing fails by 0.1 ps (lane 1 clocked 15.1 ps before the top's mean at FF, against 15 ps), and the target check fails on utilization, 57.2% against the plan's 54%, most of it in the lanes.

Revision A1: the rules are in the Interface chapter (section Revision A1), the RTL and testbench patches and the spare cone mapping in eco/, and the ECO stage with its make targets in flow/a1.mk and flow/scripts/eco_*. On the first clean run's A0 (run a1_fix) the A1 sign-off passes frozen, equivalence, routing, DRC, LVS and slack (+34.2 ps setup, +7.2 ps hold), the XOR below M1 is clean, and electrical fails only on that A0's ring wrap slew, which the second clean run's A0 no longer has; earlier runs of the same stage passed the bench with its A1 run, mutants and coverage (eco/README.rst). `make signoff` does not yet build A1, the ECO has not run on the second clean run's A0, A1 is not handed off, and release 1.0 is not named.

The cell count is 25% over the plan's 48,000, because ASAP7 cells are smaller than the plan assumed (0.118 against 0.15 um2 a cell) while the area is as planned. Three lanes would come nearer that count but cannot reach 5.0 Gbins/s, so four lanes stand (specification, section Number of lanes).

## Building and testing

The test command, which CI runs, is

    make ci

It takes about 15 to 20 minutes on 15 cores and runs the reference model's tests, the four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage` on both configurations (the locked limits, the design description, every testbench run on the RTL, the mutants and coverage, for the top with the top-level testbench and for the lane with its own), the lane flow through global placement with its checks of constraints, macros and supplies, `signoff run --early` on both levels, and the floorplan and scan target check with its failing cases.

`make signoff` rebuilds both levels from the checkout to GDS (the lane with its views first, then the top), runs `signoff run` with every check and `--record` on the lane and then on the top, whose levels check reads the lane's verdict, and then the project's own scripts: the four-state reset simulation, the scan shift simulation of the routed netlists, flat timing, the target checks on the routed databases and the failing case of the GDS XOR, each with its failing case. It continues past a failed step so that one run lists every miss, and it prints its run time. `make handoff` (about 2 minutes once both sign-off runs exist) collects, for each level, the GDS, netlist, LEF, Liberty at SS, TT and FF, the parasitics that sign-off extracted for each corner, the constraints of both modes and a spare map in build/handoff/. The A1 targets (`make a1-eco a1-final signoff-a1 gds-xor handoff-a1`) build and sign off revision A1 from the routed A0 top; see eco/README.rst. Other targets: `make lane-final`, `make top-final`, `make flat-timing`, `make check-targets`, `make scan-shift`, `make cases` (the vectors in tests/cases/ from model/gen_cases.py) and `make mutants`.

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
| scripts | the project's own checks: floorplan and targets, placement, scan shift, four-state reset, flat timing, IR share, GDS XOR of the layers below M1 |
| signoff | sign-off configurations, the locked limits and the pending list |
| doc | the specification, interface, partition, integration notes, design review and verification plan |
| runs | run records, the run table, the sign-off figures and layout pictures |
| eco | the A1 changes: RTL and testbench patches, the mapping onto spare cells, and the notes of the ECO stage (flow/a1.mk, flow/scripts/eco_*) |
