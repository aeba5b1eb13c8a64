# Livenza-CABAC

Livenza-CABAC is the VVC CABAC bin engine of a video codec core. Four lanes each encode or decode one substream (a WPP row or a tile) with the arithmetic coding of ITU-T H.266 clause 9.3: one context-coded bin a cycle per lane, with up to four bypass bins alongside when encoding, or one context-coded bin or two bypass bins a cycle when decoding. The lanes share the slice-start context initialization, a ring that hands the context set of a row's first CTU to the next row, a bitstream arbiter on two 64-bit AXI4-Stream ports, and an AHB-Lite register port. The block is built in ASAP7 for 900 MHz, as a top level `livenza_cabac` that places the hardened partition `cabac_lane` four times, with 18 SRAMs in all.

![routed top level](runs/livenza_cabac_routed.png)

The picture is the top level's GDS with the four lanes merged (run top_r10): the lanes stacked from lane 0 at the south, the west strip with the bin and return channels, the east column with the arbiter, the initialization engine and its two table SRAMs at the north end, and the keep-out at the south-east corner.

## Targets and results

Sign-off figures come from `make signoff-lane` at commit 281f078 on lane run r5 and `make signoff-top` at commit acab309 on top run r10 (runs/lane_r5.rst, runs/top_r10.rst, runs/signoff.csv). The RTL is frozen at commit 3d58d87.

| target | specification | measured | run |
|---|---|---|---|
| setup | 900 MHz (1,111 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | sign-off with extracted parasitics: lane +2.1 ps, top +31.9 ps; flat timing of both levels +12.6 ps | lane_r5, top_r10 |
| hold | met at SS and FF, 8 ps uncertainty | sign-off: lane +19.8 ps (SS) and +6.9 ps (FF), top +6.7 ps (SS) and +1.2 ps (FF); flat timing +6.7 ps (SS) and +1.2 ps (FF) | lane_r5, top_r10 |
| lane clock insertion | lanes' registers within 15 ps of the top's mean arrival | within 5 ps after the tree (placement parasitics); 19.9 and 25.8 ps for lanes 0 and 3 in flat timing at SS, a miss | top_r10 |
| encode rate | 1.4 bins per lane-cycle | 1.734 | bench run workload |
| encode rate, four lanes | 5.0 Gbins/s | 6.24 Gbins/s | bench run workload |
| decode rate | 1.1 bins per lane-cycle | 1.21 | bench run decode_rate |
| cells | about 48,000 over all levels | 59,875 at first synthesis (lane 13,322, top 6,587) | first_synthesis |
| utilization | 54% including spares | 56.2% over both levels, routed | top_r10 |
| die | 2:1, long side west | 127.44 x 254.88 um | floorplan |
| SLVT | at most 32% of cells | 20.9% over both levels, routed | top_r10 |
| spares | 2 to 3% of cell area, every cell within 25 um of a group, spare flops on existing leaves and chains | lane 2.40%, top 2.38%, every cell within 23.5 um, every spare flop on a chain; 19 of the top's 29 spare flops on leaves of their own, a miss | lane_r5, top_r10 |
| keep-out | 25 x 25 um at the south-east corner, no cells, no routing below M6 | blocked, no cell and no wire below M6 | top_r10 |
| signal layers | M1 to M7 | lane M2 to M6, top M2 to M7 | lane_r5, top_r10 |
| IR drop | 2.5% per rail over both levels (lane 1.0%, top 1.5%) | lane 0.74%, top 2.52%, a miss | lane_r5, top_r10 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 19 of 20; lane 25 of 30 (a miss) and 18 of 20 | top_r10, lane_r5 |
| coverage | 90% of lines and branches | top 99.5% and 99.1%, lane 99.1% and 99.3% | top_r10, lane_r5 |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, mutants fails | lane_r5 |
| sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; crossings (listed since), electrical, clocks, routing, IR drop, DRC, LVS and levels fail | top_r10 |

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL of both levels (frozen at 3d58d87), the self-checking testbench with all eleven runs passing and checks for the surviving mutants, the constraints of both levels in both modes, both levels through scan insertion, clock tree, routing and GDS (the top with the four lanes merged), a full sign-off run of each level, and the project's own scripts: four-state reset simulation, scan shift simulation of all 18 chains on the routed netlists, flat timing, and the target checks, each seen to fail on a bad input.

Open, each with its figure in signoff/pending: the top's test_mode net without buffers (slew), the ring wrap registers' clock skew, spare flops on leaves of their own, one router violation, the top's IR drop, M4 rule markers along lane 0's south edge, the lane cell reported as differing in the top's GDS, the lane's mutants (two survivors need a bench of the lane alone), and the lane clock balance in flat timing. `make signoff` has not yet run as one run from a clean checkout; its parts took 49 minutes (lane flow), about an hour (top flow), 22 and 18 minutes (the two sign-off runs) and 15 minutes (the project's scripts). Nothing is signed off. The A1 metal-only changes have not begun.

The cell count is 25% over the plan's 48,000, because ASAP7 cells are smaller than the plan assumed (0.118 against 0.15 um2 a cell) while the area is as planned; four lanes remain nearer the plan than five (runs/first_synthesis.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It takes about 12 minutes on 15 cores and runs the reference model's tests, the four-state reset simulation, `signoff run signoff/livenza_cabac.toml --only lock,design,bench,mutants,coverage` (the locked limits, the design description, every testbench run on the RTL, the mutants and coverage), the lane flow through global placement with its checks of constraints, macros and supplies, `signoff run --early` on both levels, and the floorplan and scan target check with its failing cases.

`make signoff` rebuilds both levels from the checkout to GDS (the lane with its views first, then the top), runs `signoff run` on both configurations with every check and `--record`, and then the project's own scripts: the four-state reset simulation, the scan shift simulation of the routed netlists, flat timing, and the target checks on the routed databases, each with its failing case. It continues past a failed step so that one run lists every miss, and it prints its run time. `make handoff` (about 2 minutes once both sign-off runs exist) collects, for each level, the GDS, netlist, LEF, Liberty at SS, TT and FF, the parasitics that sign-off extracted for each corner, the constraints of both modes and a spare map in build/handoff/. Other targets: `make lane-final`, `make top-final`, `make flat-timing`, `make check-targets`, `make scan-shift`, `make cases` (the vectors in tests/cases/ from model/gen_cases.py) and `make mutants`.

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform in $FLOW_HOME, OpenSTA (`sta`), Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3 with pytest (CI installs pytest).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/lane, rtl/top, rtl/lib | RTL of the partition, of the top level, and the wrappers of SRAMs, clock gates and synchronizers |
| macros | simulation models of the three SRAM macros |
| tb | the top-level testbench |
| model | the reference model, its tests, and the generator of tests/cases |
| constraints | SDC by level and mode |
| flow | ORFS configurations and the project's Tcl hooks |
| scripts | the project's own checks: floorplan and targets, placement, scan shift, four-state reset, flat timing, IR share |
| signoff | sign-off configurations, the locked limits and the pending list |
| doc | the specification, interface, partition, integration notes, design review and verification plan |
| runs | run records, the run table, the sign-off figures and layout pictures |
