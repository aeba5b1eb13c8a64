# Livenza-CABAC

Livenza-CABAC is the VVC CABAC bin engine of a video codec core. Four lanes each encode or decode one substream (a WPP row or a tile) with the arithmetic coding of ITU-T H.266 clause 9.3: one context-coded bin a cycle per lane, with up to four bypass bins alongside when encoding, or one context-coded bin or two bypass bins a cycle when decoding. The lanes share the slice-start context initialization, a ring that hands the context set of a row's first CTU to the next row, a bitstream arbiter on two 64-bit AXI4-Stream ports, and an AHB-Lite register port. The block is built in ASAP7 for 900 MHz, as a top level `livenza_cabac` that places the hardened partition `cabac_lane` four times, with 18 SRAMs in all.

![routed top level](runs/livenza_cabac_routed.png)

The picture is the top level's GDS with the four lanes merged (run top_r12, whose floorplan the clean runs share): the lanes stacked from lane 0 at the south, the west strip with the bin and return channels, the east column with the arbiter, the initialization engine and its two table SRAMs at the north end, and the keep-out at the south-east corner.

## Targets and results

The figures come from the first clean `make signoff` (runs/signoff_r1.rst): a clean clone with an empty build folder, started at commit 5c1e5a2, into whose checkout the top-only commits 5e3508b and 2b4632c were pulled while its lane was being built, so that its top ran with the scripts of 2b4632c. It took 231 minutes. Its lane is identical to lane run r6 and gave SIGNOFF PASS with `--record`; its top gave SIGNOFF FAIL. Figures marked r12 come from top run r12 at 5e3508b (runs/top_r12.rst). The RTL is frozen at commit 3d58d87. A second clean `make signoff` from commit 0889a2a, with the fixes of runs/top_r13.rst, is described under Status.

| target | specification | measured | run |
|---|---|---|---|
| setup | 900 MHz (1,111 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | sign-off with extracted parasitics: lane +15.2 ps, top +31.7 ps; flat timing of both levels +41.5 ps (r12; the clean run's checkout still timed `scan_en` as live data in the functional mode and read -1.5 ps there) | signoff_r1, top_r12 |
| hold | met at SS and FF, 8 ps uncertainty | sign-off: lane +15.0 ps, top +8.8 ps; flat timing +25.8 ps (SS) and +7.6 ps (FF), inside the lanes +35.9 and +15.0 ps | signoff_r1 |
| lane clock insertion | lanes' registers within 15 ps of the top's mean arrival | +3.9, -10.6, -7.2 and +6.0 ps at SS in flat timing | signoff_r1 |
| encode rate | 1.4 bins per lane-cycle | 1.734 | bench run workload |
| encode rate, four lanes | 5.0 Gbins/s | 6.24 Gbins/s | bench run workload |
| decode rate | 1.1 bins per lane-cycle | 1.21 | bench run decode_rate |
| cells | 59,875 at synthesis (corrected from the plan's 48,000, see the specification) | 59,875 at first synthesis (lane 13,322, top 6,587) | first_synthesis |
| utilization | 54% including spares | 57.4% over both levels, routed, a miss | signoff_r1 |
| die | 2:1, long side west, 32,000 to 33,600 um2 | 127.44 x 254.88 um (32,482 um2) | signoff_r1 |
| SLVT | at most 32% of cells | 19.6% over both levels, routed | signoff_r1 |
| spares | 2 to 3% of cell area, every cell within 25 um of a group, spare flops on existing leaves and chains | lane 2.30%, top 2.39% routed, every cell within 23.4 um, all 13 of the top's spare flops on leaves shared with working flops | signoff_r1 |
| keep-out | 25 x 25 um at the south-east corner, no cells, no routing below M6 | blocked, no cell and no wire below M6 | signoff_r1 |
| signal layers | M1 to M7 | lane M2 to M6, top M2 to M7 | signoff_r1 |
| IR drop | 2.5% per rail over both levels (lane 1.0%, top 1.5%) | lane 0.74%, top 1.20%, 1.93% over both | signoff_r1 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 27 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | signoff_r1 |
| coverage | 90% of lines and branches | lane 99.3% and 99.5%, top 99.3% and 99.3% by its own bench | signoff_r1 |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff_r1 |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass. Open: electrical (60 pins of the ring wrap's data wires over the slew limit, worst 436.5 ps against 320 ps), clocks (port skew 55.59 ps against 55.55 ps on one register, a spare flop's clock slew 93.8 ps against 60 ps at TT), levels (judged before the lane's verdict existed). DRC, LVS, routing and IR drop pass, and failed only on pending rows with nothing under them, since removed. | signoff_r1 |

The top's power in that run reads 9.2 mW, against 116.4 mW in run r10 and 123.5 mW in run r12, which count the lanes. The likely cause, not confirmed, is the same as for the levels check: the top's run started beside the lane's, before the lane's verdict existed, and so had no lane power to count.

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL of both levels (frozen at 3d58d87), the top-level testbench with all eleven runs passing, the lane's own testbench, the constraints of both levels in both modes, both levels through scan insertion, clock tree, routing and GDS (the top with the four lanes merged), the lane's sign-off (SIGNOFF PASS), and the project's own scripts: four-state reset simulation, scan shift simulation of all 18 chains, flat timing, the target checks and the GDS XOR of the layers below M1, each seen to fail on a bad input.

Open at the top, with their causes found in the clean run's database (runs/signoff_r1.rst, runs/top_r13.rst): the ring wrap's data slew (a repeater drove 246 um of wire through the west strip), one spare flop's and one ring wrap register's clock slew (a leaf 62 um away), port skew 0.04 ps over on one register, and utilization (1,461 hold buffers, most of them on the even table SRAM's inputs, whose clock came 50 ps late, and on scan paths stitched across gated branches). Commit 7ad3756 answers each in the flow: repeaters on wires over 100 um, a leaf buffer for far registers, memory clock buffers fed from the level nearest the mean, scan chains through one clock gate's flops at a time. At global route this gave 588 hold buffers in place of 1,461 (top run r13). The second clean `make signoff`, from commit 0889a2a, is the run that judges them (runs/signoff_r2.rst).

Revision A1: the rules are in the Interface chapter (section Revision A1), the RTL and testbench patches and the spare cone mapping in eco/, and the ECO stage with its make targets in flow/a1.mk and flow/scripts/eco_*. On the first clean run's A0 the A1 sign-off passes frozen, equivalence, the bench with its A1 run, mutants and the XOR below M1, and fails on routing (4 corner-spacing errors and a short at a spare under A0 wires), hold at FF (-1.7 ps between two spare flops) and one tap read before its port buffer (eco/README.rst). `make signoff` does not yet build A1, and A1 is not handed off. Release 1.0 is not named.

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
