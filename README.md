# Livenza-CABAC

Livenza-CABAC is the VVC CABAC bin engine of a video codec core. Four lanes each encode or decode one substream (a WPP row or a tile) with the arithmetic coding of ITU-T H.266 clause 9.3: one context-coded bin a cycle per lane, with up to four bypass bins alongside when encoding, or one context-coded bin or two bypass bins a cycle when decoding. The lanes share the slice-start context initialization, a ring that hands the context set of a row's first CTU to the next row, a bitstream arbiter on two 64-bit AXI4-Stream ports, and an AHB-Lite register port. The block is built in ASAP7 for 900 MHz, as a top level `livenza_cabac` that places the hardened partition `cabac_lane` four times, with 18 SRAMs in all.

![routed top level](runs/livenza_cabac_routed.png)

The picture is the top level's GDS of release 1.3 with the four lanes merged (clean run 19): the lanes stacked from lane 0 at the south, the west strip with the bin and return channels, the east column with the arbiter, the initialization engine and its two table SRAMs at the north end, and the keep-out at the south-east corner.

## After release 1.3

Release 1.3 stays the release for hand-off, since no release run from a clean clone has yet passed with the RTL at HEAD. That RTL mends one fault of release 1.3's stream input, and its layout is now signed off in the working checkout:

- Fault. After a word with `s_axis_tlast` for lane i is transferred, release 1.3 can set `s_axis_room[i]` again for a cycle or two before the lane has carried out its next decoding START, when the DMA pauses before that word or another lane's words come between, so the stream DMA sends the next substream into a closed input and the lane hangs. The testbench run `+test=room_after_last` fails on it at holds of 26 and 27 edges before the tlast word. From commit 7bdfaf9 the input stage holds the bit low from the transfer of the tlast word through the edge after the lane takes it, and the run passes on four and on three lanes. The lane's RTL is unchanged. A SoC on release 1.3 must keep the next substream off `s_axis` until the lane has carried out its START (doc/integration.rst, section Bitstream ports).
- Layout. Top run r18 (runs/top_r18.rst), `make signoff` in the working checkout at commit 1ba5a55 from the clock tree on, with A1's sign-off and scripts run again at commit 966b93b: the lane (the lane of release 1.3's inputs, whose sign-off repeats clean run 19's), A0 and A1 each gave SIGNOFF PASS, the GDS XOR of A0 against A1 below M1 is clean, the project's scripts passed on both revisions, and `make handoff` wrote the views of both. A0: setup +54.1 ps at SS, hold +7.1 ps at FF, port skew 46.2 ps against 55.6 ps, 72.13 mW. A1: setup +53.2 ps, hold +8.0 ps, port skew 46.0 ps, 72.14 mW, derived again from this A0 with the ECO's repair passes clean after five of eight. Two runs before it had failed A0's sign-off: r16 on clock slew (a leaf buffer of the flow's clock step with 87 fabric clock pins; such a buffer now takes at most 24 registers) and r17 on port skew at the ring wrap registers (59.9 ps at FF), whose branch buffers now drive their leaves through a buffer at the far end of their long wire and take their input from a level chosen 20 ps before the mean at placement.
- Cost. The top's cells grew from 1,281.3 to 1,306.4 um2, 373 more hold buffers than run r17, so utilization over both levels is 54.67% against release 1.3's 54.59%, and the miss of release 1.3's bar (54.5%) widens. Why the repair after the tree needed them was not traced (runs/top_r18.rst, section Result).
- Testbench. Twelve runs, the most that the sign-off bench takes, so in revision A1 the A1 checks run at the end of `+test=registers` after a core reset. In run r18 that run first failed A1's sign-off with seed 1, on a random decoding substream of the A1 checks whose first 9 bits were 511, which no conforming substream starts with; from commit 966b93b the patch draws such a first byte again.
- Clean run 20, `make signoff` from a clean clone of commit 1ba5a55, was begun beside run r18 as the candidate release run; it has the testbench patch of before 966b93b (runs/signoff_r20.rst). It was stopped after the top's post-route timing stage, whose database is byte for byte run r18's, as are the lane's netlist and DEF, and its lane gave SIGNOFF PASS as in clean run 19.
- Three lanes. `make bench-lanes3` runs the workload on a three-lane build: 4.66 Gbins/s (run lanes3_r1), which replaces the specification's projection of 4.68.

## Release 1.3

Release 1.3 is commit **3a46107**, and it replaces release 1.2 for hand-off. Its release run is clean run 19 (runs/signoff_r19.rst): `make signoff` from a clean clone of that commit beside the locked limits, with an empty build folder and an empty home, started at 00:44 and ended after **108 minutes** with exit status 0, hand-off views included. In it the lane, revision A0 and revision A1 each gave SIGNOFF PASS with `--record`, the GDS XOR of A0 against A1 below M1 is clean, every one of the project's scripts that `make signoff` runs passed on both revisions and failed on its bad inputs, and `make handoff` wrote the views of both revisions with every resolved constraint file checked against the project's own. The commits after 3a46107 change only documents and run records.

Commit a07a6b3 came first as the candidate (clean run 18, runs/signoff_r18.rst): its lane and A0 are those of release 1.3, figure for figure, but its A1 failed sign-off's routing and DRC checks on one corner spacing fault on M3 that the A1 ECO's eight repair passes left in a dense spot of the fabric link's logic. Each pass had routed again the nets of every error seen so far, about 40 nets in that spot from the third pass on, and the router, which counts no corner spacing against the wires it holds, drew a new fault there each time. A pass now routes again only the nets of the last check's errors, and an A0 net named beside a net of the ECO keeps its wire until the same nets meet in an error again (eco/README.rst, section Repair passes of release 1.3). On the A0 of run 18 the errors at rerouted nets then fell 11, 4, 1 and 0, three passes of eight, in 20 minutes (trial a1_n3), and clean run 19 repeated that, pass for pass: the ECO took 20 minutes where run 18's took 127, and the release run 108 minutes where run 18 took 213.

What 1.3 gives, against release 1.2:

- Power at the workload: **72.10 mW** for A0 and A1 against 122.1 mW (-41.0%), and 16.91 mW a lane against 28.21 mW (specification, section Power).
- The top's hold at FF: +7.0 ps in A0 and +7.1 ps in A1, against +2.2 and +2.0 ps. Setup at SS: lane +18.5 ps, A0 +58.6 ps, A1 +23.0 ps, flat timing +32.2 ps (A1 +21.7 ps), all at or above +15 ps.
- Utilization over both levels: **54.6%** (54.59%) against release 1.2's 54.5%, 0.1 points over this release's bar, because the swap of logic with slack to its smallest size found 1,911 cells in the lane where release 1.2 found 2,271 (runs/signoff_r18.rst, section Utilization). Port skew at FF 52.9 ps in A0 and 52.7 ps in A1 against 55.6 ps (52.2 and 52.0 ps).

What 1.3 changes since release 1.2, and why (runs/power_r1.rst, runs/signoff_r19.rst):

- Memory clock gates. Sign-off's power breakdown of release 1.2 put 62.95 mW of the block's 122.1 mW (51.6%) on the memories' clock pins: the memories' Liberty charges 1.345 pJ at every edge of each of a lane's six clock pins and the top's two, whatever the enables do. Each SRAM port is now clocked through a clock gate of its own, enabled by the port's enable (the RTL freeze was lifted for this change alone; specification, section Power). The workload enables a lane's ports in 4.1 to 34.2% of cycles, and the memory clock pins now take 13.42 mW. The flow places each memory's gate at the memory's clock pin, where its clock buffer stood, sizes it to `ICGx5` LVT and feeds it from the level of the tree nearest the registers' mean (trials lane_p1 and lane_p2: the gate as mapped left 290 ps of slew at the memory pins and 1,277 hold buffers). The one new surviving mutant, a read gate's test enable stuck at 1, is proved equivalent by `make proofs`.
- A post-route timing stage at both levels (flow/scripts/route_timing.tcl). After detailed routing, and at the top after the routing ECO stage, the flow extracts parasitics, repairs slew, setup and hold against them at each corner with every existing cell locked, routes the changed nets again and reports the figures before and after, with a database of its own. It is the fix that release 1.2's records name for the top's hold at FF, which global routing's parasitics read 6.8 ps better than extraction: on release 1.2's routed top the stage took that hold from +2.2 to +7.3 ps with five buffers (trial top_pr1). In runs 18 and 19 the top came out of detailed routing at +6.9 ps on the flow's extraction, with release 1.2's worst path, a scan link of the ring wrap registers, no longer among the ten worst, and the stage added one buffer for +7.0 ps; in the lane it added three delay cells, for hold at FF from +3.5 to +7.9 ps.
- The lane's views read the registers' mean for the hold budgets at the clock slew that the top delivers at each corner (51, 34 and 25 ps at SS, TT and FF) instead of 60 ps at every corner, so that the top no longer repairs about 5 ps more hold at budgeted inputs than flat timing needs.
- The A1 ECO's repair passes, as above. A1 is derived again from the new A0, with the same two changes in 30 and 14 gates, no cell added, moved or resized, and the clock tree as built.
- Checks. `make eco-guard-fails` repeats the A1 ECO guard's stop when no net clocks a lane, beside the other failing cases; the flat timing failing cases share one definition in scripts/checks.mk.
- Not done, with reasons: leakage by threshold voltage (standard cell leakage is 0.18 mW over the block at TT), holding wide buses (switching power of all standard cells is 1.63 mW a lane), and finer register gates in the lane, whose one gate is open in 99.4% of cycles while the data of its 1,094 registers holds in 89.1% of them (up to about 2 mW a lane, runs/power_r1.rst, section Clock gates at the workload).

## Release 1.2

Release 1.2 is commit **4bc0f14**, and it replaces release 1.1 for hand-off. Its release run is clean run 17 (runs/signoff_r17.rst): `make signoff` from a clean clone of that commit beside the locked limits, with an empty build folder and an empty home, started at 11:40 and ended after **87 minutes** with exit status 0, hand-off views included. In it the lane, revision A0 and revision A1 each gave SIGNOFF PASS with `--record`, the GDS XOR of A0 against A1 below M1 is clean, every one of the project's scripts that `make signoff` runs passed on both revisions and failed on its bad inputs, and `make handoff` wrote the views of both revisions with every resolved constraint file checked against the project's own. Utilization over both levels is **54.5%**, against 55.6% in release 1.1 and the plan's 54%. The commits after 4bc0f14 up to e8013e1 change only documents and run records; a07a6b3 is the first candidate for release 1.3.

Commit 058ab63 came first as the candidate (clean run 16, runs/signoff_r16.rst): its lane and A0 are those of release 1.2, figure for figure, but its A1 missed hold at FF by 0.3 ps at lane 3's `init_data[27]`, because wires of the metal-only ECO ran on the next M5 tracks beside `clknet_1_1_0_clk_core`, the clock branch to lane 3, which has no spacing rule, and clocked lane 3 5.9 ps late. The ECO's router now keeps two free tracks beside every net from the clock port to a lane's clock pin (eco/README.rst, section Guard of the lanes' clock nets). A guard of one or two tracks beside every clock net left two routing errors after eight repair passes (trials a1_k1 and a1_k2), so it was not taken.

What 1.2 changes since release 1.1, and why (runs/area_r2.rst):

- Hold budgets at the lane's boundary. Every lane input was bounded by a least delay of 0 at the lane's mean clock arrival, while the top delivers its ring, stream, initialization, control and scan inputs 21 to 38 ps later at FF. Each of those interfaces now has a hold budget, the earliest arrival that flat timing of release 1.1 found less 10 ps (specification, section Lane hold budgets). The lane is repaired against the budgets, its views ask the top for them, and flat timing checks that every lane input gets its budget. The west channels keep 0, because they arrive before the lane's mean at SS. The lane's port hold repair fell from 694 to 519 buffers.
- Logic with slack to spare. Synthesized logic of both levels with more than 200 ps of setup slack at SS takes the smallest size of its function before global routing, including the platform's `*xp*` sizes that every repair still bars: 2,271 cells in the lane and 965 in the top. The lane's cells fell from 1,905.7 to 1,822.0 um2 routed. Resizing by repair had added only 9 um2 over both levels, so the area was in the sizes that synthesis mapped.
- The top's hold. None of the top's 1,470 hold buffers of release 1.1 served a lane input. They sat between gated clock branches and the register trunk, and 597 of them came from global routing's parasitics, which read the trunk 29 to 42 ps later than extraction does. A gate whose registers stand more than 15 ps before the mean now gets buffers ahead of it. The flow repairs the top's input hold 25 ps beyond the budgets, because the register from which the budgets count moved between the flow's parasitics and sign-off's in trial top_rc1, and the top's repair at global routing aims 25% below the slew limit. The top's hold buffers are 1,241, and its cells 1,386.5 um2 routed.
- The A1 ECO. Its router keeps two free tracks beside the nets that clock the lanes, whatever their rule, so that A1 clocks the lanes as A0 does (within 0.3 ps in flat timing). A1 is derived again from the new A0, with the same two changes in 30 and 14 gates, and its repair passes fell 9, 6, 4 and 0, three of eight.
- Records. The run record gives the worst setup and hold path of each level and revision (scripts/worst_paths.py).

The RTL, the testbenches and the test cases are those of release 1.0.

## Release 1.1

Release 1.1 is commit **1cd5889**, and it replaces release 1.0 for hand-off. Its release run is clean run 15 (runs/signoff_r15.rst): `make signoff` from a clean clone of that commit beside the locked limits, with an empty build folder and an empty home, started at 01:45 and ended after **103 minutes** with exit status 0, hand-off views included. In it the lane, revision A0 and revision A1 each gave SIGNOFF PASS with `--record`, the GDS XOR of A0 against A1 below M1 is clean, every one of the project's scripts that `make signoff` runs passed on both revisions and failed on its bad inputs, and `make handoff` wrote the views of both revisions with every resolved constraint file checked against the project's own. The commits after 1cd5889 change only documents and run records.

What 1.1 changed since release 1.0, and why:

- Area. Release 1.0 missed utilization over both levels (57.2% against 54% with 3 points allowed), and the growth was hold repair in the lanes (runs/area_r1.rst). The lane's scan chains are now stitched again after the clock tree a clock leaf at a time, hold inside the lane is repaired with the platform's delay cells, and the lane's hold margin is 10 ps, measured rather than chosen (specification, section Hold margins). The lane's cells fell from 2,042.4 to 1,905.7 um2 and its hold buffers from 3,098 to 1,105; utilization is 55.6%.
- The top's clock. Leaves that the tree reaches more than 35 ps before the mean get a buffer ahead of them, which keeps port skew inside its limit. The lanes' views give their clock insertion as a table over the slew at their clock pin, and the tree step aims each lane midway between the corners (runs/lane_clock_r1.rst): without these the new lanes left port skew at 63.2 ps and the lanes' clock offsets at up to 19.3 ps in flat timing (clean run 11, trial top_e1).
- The A1 ECO. A repair pass that leaves more errors than the best one is undone, and there are up to eight passes; its timing trials count a net between two channels of the lanes' column as slow; and it finds nets whose names the database escapes (runs/signoff_r14.rst). A1 is derived again from the new A0, with the same two changes in 30 and 14 gates.
- Checks. `make growth-table`, `make hold-gap`, `make proofs`, `make reset-time` and their failing cases; the scan shift and target checks trace chains through delay cells; `make signoff` leaves out the steps that need the lane when the lane's flow fails.

The RTL, the testbenches and the test cases are those of release 1.0.

## Release 1.0

Release 1.0 is commit **d9bbd6c**. Its release run is clean run 8 (runs/signoff_r8.rst, 137 minutes), in which the lane, A0 and A1 gave SIGNOFF PASS and the XOR was clean, with utilization over both levels a miss at 57.2%. No silicon of it exists.

## Targets and results

Every figure below comes from the release run of release 1.3, clean run 19 at commit 3a46107, but the cell count, which is that of the first synthesis. Release 1.3's RTL is that of commit a07a6b3 (release 1.2's, of commit 3d58d87, with the memory clock gates). runs/signoff.csv holds release 1.3's recorded figures, and the run records of earlier releases hold theirs.

| target | specification | measured | commit, run |
|---|---|---|---|
| setup | 900 MHz (1,111 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | sign-off with extracted parasitics: lane +18.5 ps, top +58.6 ps (A1 +23.0 ps); flat timing of both levels +32.2 ps (A1 +21.7 ps); release 1.3's floor is +15 ps | 3a46107, signoff_r19 |
| hold | met at SS and FF, 8 ps uncertainty | sign-off: lane +7.9 ps, top +7.0 ps (A1 +7.1 ps) at FF, against release 1.3's target of +5 ps at the top (release 1.2: +2.2 and +2.0 ps); flat timing +25.6 ps (SS) and +7.0 ps (FF) (A1 +25.0 and +7.1 ps), inside the lanes +31.8 and +7.9 ps; every lane input at or past its hold budget | 3a46107, signoff_r19 |
| lane clock insertion | lanes' registers within 15 ps of the top's mean arrival | A0, flat timing: -0.3, -6.0, -4.8 and -1.1 ps at SS, -3.3, -8.8, -8.5 and -4.9 ps at FF; A1: +1.2, -6.2, -5.1 and -1.3 ps at SS, -2.0, -8.9, -8.7 and -5.0 ps at FF | 3a46107, signoff_r19 |
| port skew | registers on port paths within 5% of the period (55.6 ps) of the mean | lane 35.4 ps; top 40.8 ps at SS and 52.9 ps at FF; A1 40.5 ps at SS and 52.7 ps at FF | 3a46107, signoff_r19 |
| encode rate | 1.4 bins per lane-cycle | 1.734 (A0 and A1) | 3a46107, signoff_r19, bench run workload |
| encode rate, four lanes | 5.0 Gbins/s | 6.244 Gbins/s | 3a46107, signoff_r19, bench run workload |
| decode rate | 1.1 bins per lane-cycle | 1.21 | 3a46107, signoff_r19, bench run decode_rate |
| cells | 59,875 at synthesis (corrected from the plan's 48,000, see the specification) | 59,875 at first synthesis (lane 13,322, top 6,587) | 897b121, first_synthesis |
| utilization | 54% including spares | 54.6% (54.59%) over both levels, routed, within the check's 3 points; 0.1 points over release 1.2's 54.5%, which release 1.3 was not to exceed, so a miss of that bar; the lanes stand at 68.4% of their bands. What limits it is under Status | 3a46107, signoff_r19 |
| die | 2:1, long side west, 32,000 to 33,600 um2 | 127.44 x 254.88 um (32,482 um2) | 3a46107, signoff_r19 |
| SLVT cells | at most 32% of cells | 21.8% of 69,227 cells over both levels, routed | 3a46107, signoff_r19 |
| spares | 2 to 3% of cell area, every cell within 25 um of a group, spare flops on existing leaves and chains | lane 2.57%, top 2.44% routed, every cell within 23.3 um of a group, spare flops on leaves shared with working flops | 3a46107, signoff_r19 |
| keep-out | 25 x 25 um at the south-east corner, no cells, no routing below M6 | blocked, no cell and no wire below M6 (A0 and A1) | 3a46107, signoff_r19 |
| signal layers | M1 to M7 | lane M2 to M6, top M2 to M7 | 3a46107, signoff_r19 |
| IR drop | 2.5% per rail over both levels (lane 1.0%, top 1.5%) | lane 0.73%, top 1.09%, 1.82% over both (A1 1.09% and 1.82%) | 3a46107, signoff_r19 |
| power | (no limit); release 1.3: at most 109.9 mW at the workload, 10% below release 1.2 | lane 16.91 mW, top with its four lanes 72.10 mW (A1 72.10 mW), from the workload's activity: -41.0% against release 1.2's 122.1 mW | 3a46107, signoff_r19 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 28 of 30 and 19 of 20; top 29 of 30 and 19 of 20 (A0 and A1) | 3a46107, signoff_r19 |
| coverage | 90% of lines and branches | lane 99.3% and 99.5%, top 99.5% and 99.1% (A1 99.5% and 99.1%) | 3a46107, signoff_r19 |
| sign-off of the lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks (frozen, antenna, rebuilt, levels, goals, faults and record not applicable) | 3a46107, signoff_r19 |
| sign-off of the top, A0 | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, faults and record not applicable) | 3a46107, signoff_r19 |
| sign-off of the top, A1 | SIGNOFF PASS, XOR below M1 clean | SIGNOFF PASS, 30 checks (antenna, rebuilt, faults and record not applicable): no cell added, moved, removed or resized; XOR clean on 17 layers; A1's changes take 30 and 14 gates; the ECO's repair passes ended clean after 3 of 8 | 3a46107, signoff_r19 |

## Status

Closed: the specification (doc/), the reference model and its vectors, the RTL of both levels (release 1.3's at a07a6b3, release 1.2's with the memory clock gates; HEAD adds the mended stream input stage of commit 7bdfaf9), the top-level testbench with all twelve runs passing on HEAD's RTL, the layout of HEAD's RTL in the working checkout (top run r18, with A1's sign-off run again at commit 966b93b: the lane, A0 and A1 each SIGNOFF PASS, the XOR clean, the project's scripts on both revisions and the hand-off views), the lane's own testbench, the constraints of both levels in both modes with the lane's hold budgets, both levels through scan insertion, clock tree, routing, the post-route timing stage and GDS (the top with the four lanes merged), the A1 changes as patches with their testbench run, and, from the release run of release 1.3 (clean run 19): the sign-off of the lane, of revision A0 and of revision A1 (each SIGNOFF PASS), the GDS XOR of A0 against A1 below M1 (clean), and the project's own scripts on both revisions: four-state reset simulation, scan shift simulation of all 18 chains, flat timing with the lane's hold budgets, the IR share and the target checks, utilization included, each seen to fail on a bad input, and the hand-off views of both revisions with their resolved constraints checked endpoint by endpoint. Power at the workload is 72.10 mW (-41.0% against release 1.2), and the top's hold at FF +7.0 ps in A0 and +7.1 ps in A1. signoff/pending is empty.

Open, and thin margins kept in view:
- no release run from a clean clone has passed with HEAD's RTL, so release 1.3, the hand-off release, still has the fault that commit 7bdfaf9 mends. Clean run 20, of commit 1ba5a55, has the A1 testbench patch from before 966b93b (runs/signoff_r20.rst). The next step is a clean run of HEAD, about 110 to 140 minutes.
- the top's hold buffers: 1,667 in top run r18 against 1,294 in run r17 (121.5 against 94.3 um2), mostly on the `m_axis_tready` paths into `u_stream_out` and at the ring wrap registers, after the clock step fed the ring wrap branch from the register tree's root; the cause was not traced (runs/top_r18.rst).
- the lanes and the reference model return different bins for a decoding substream whose first 9 bits are 510 or 511, which no conforming substream has and which the Interface chapter does not cover; the testbench no longer draws such a start (commit 966b93b).
- utilization: 54.67% in top run r18 (HEAD's RTL) and 54.6% (54.59%) in release 1.3, 0.1 points over release 1.2's 54.5%, which release 1.3 was not to exceed, and 0.6 points over the plan's 54% (within the check's 3 points). Release 1.3's growth is in the lane: the swap of logic with more than 200 ps of setup slack to its smallest size found 1,911 cells where release 1.2 found 2,271 (73.1 against 88.0 um2), spread over the lane's units; which paths lost that slack before global routing was not traced (runs/signoff_r18.rst, section Utilization). What limits it over 54%: the lanes' SRAM write ports, whose 50 ps hold binds whatever the budgets, the west channels, which arrive before the lanes' mean at SS and keep a budget of 0, the top's hold repair at global routing, whose parasitics read its register trunk 29 to 42 ps late, and the top's long-wire repeaters (62.5 um2), kept for slew and not varied. Release 1.2's attempts were the lane's hold budgets, the swap of logic with slack to its smallest size in both levels, and the balance of the top's gated branches; a swap at 150 ps of slack gained about 8 um2 a lane more but left the lane's clock at +10.7 ps of setup at global routing, and synthesis with ABC's area script overflowed global routing (runs/area_r2.rst). After release 1.3's release run, trial lane_u1 repeated the swap at 150 ps on release 1.3's RTL: about 11 um2 less a lane at global routing, enough for about 54.45%, but setup at SS +10.5 ps after detailed routing against the +15 ps floor, so it was not taken (runs/signoff_r19.rst, section Utilization).
- A1's setup at SS in release 1.3: +23.0 ps against A0's +58.6 ps, on change 1's cone from lane 3's `sbuf_level` through two spare gates; above the +15 ps floor, but thin. In top run r18 it is +53.2 ps.
- port skew at FF: 52.9 ps in A0 and 52.7 ps in A1 against 55.6 ps in release 1.3, at the ring wrap registers (release 1.2: 52.2 and 52.0 ps); 46.2 ps in A0 and 46.0 ps in A1 in top run r18.
- the top's hold at FF: +7.0 ps in A0 and +7.1 ps in A1, 2 ps over release 1.3's target of +5 ps, at scan shift links.
- the lanes' clock offsets: at FF the lanes stand 2.0 to 8.9 ps before the top's mean in flat timing, against 15 ps; the worst is 8.9 ps (A1, lane 1).
- the power figures rest on the platform's SRAM Liberty, which charges 1.345 pJ at each clock edge, and on the SRAMs' stated figures (specification, section Power), so they are estimates; the lane's datapath gate stays open in 99.4% of the workload's cycles, and finer register gates there were not made.

The cell count is 25% over the plan's 48,000, because ASAP7 cells are smaller than the plan assumed (0.118 against 0.15 um2 a cell at first synthesis) while the area is as planned. Three lanes would come nearer that count but cannot reach 5.0 Gbins/s, so four lanes stand (specification, section Number of lanes).

## Building and testing

The test command, which CI runs, is

    make ci

It takes about 13 to 16 minutes on 15 cores (789 s in CI's run at commit 5fa4955) and runs the reference model's tests, the four-state reset simulation, `signoff run --only lock,design,bench,mutants,coverage` on both configurations (the locked limits, the design description, every testbench run on the RTL, the mutants and coverage, for the top with the top-level testbench and for the lane with its own), the lane flow through global placement with its checks of constraints, macros and supplies, `signoff run --early` on both levels, and the floorplan and scan target check with its failing cases.

`make signoff` rebuilds both levels and revision A1 from the checkout and signs them off. It builds the lane to GDS with its views, then the top, with the lane's sign-off and A1's synthesis beside the top's flow. The top's flow ends with the routing ECO stage (flow/scripts/route_eco.tcl) and, from commit a07a6b3 on, both levels' flows with the post-route timing stage (flow/scripts/route_timing.tcl) before fill. Then the top's sign-off and the project's scripts on A0 run beside the A1 ECO, then A1's sign-off, its scripts and the GDS XOR of A0 against A1, and last `make handoff`. Every `signoff run` has `--record`. The project's scripts are the four-state reset simulation, the scan shift simulation of the routed netlists, flat timing, the target checks on the routed databases and the GDS XOR below M1, each with its failing case. It continues past a failed step so that one run lists every miss, except that the steps that need the lane's views are left out when the lane's flow fails, and it prints its run time: 108 minutes in the release run of release 1.3 (runs/signoff_r19.rst), 20 of them in the A1 ECO, 213 minutes in clean run 18 of its first candidate, 127 of them in the A1 ECO, and 87 minutes in the release run of release 1.2 (runs/signoff_r17.rst). `make handoff` collects, for each level and for A1's top, the GDS, netlist, LEF, Liberty at SS, TT and FF, the parasitics that sign-off extracted for each corner, the constraints of both modes written out resolved for each corner and checked endpoint by endpoint against the project's own, and a spare map, in build/handoff/ (doc/integration.rst, section Hand-off views). The A1 targets (`make a1-eco a1-final signoff-a1 gds-xor handoff-a1`) are described in eco/README.rst. Other targets: `make lane-final`, `make top-final`, `make flat-timing`, `make check-targets`, `make scan-shift`, `make cases` (the vectors in tests/cases/ from model/gen_cases.py), `make mutants`, `make growth-table` (each level's cell area by class at four stages of the flow), `make hold-gap` (each lane's hold alone against flat timing, by path class), `make proofs` and `make proofs-open` (the formal proofs of the verification plan) `make reset-time` (STATUS bit 0 after the resets, run reset_time_1) and `make bench-lanes3` (the top-level testbench's workload on a three-lane build, run lanes3_r1).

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
