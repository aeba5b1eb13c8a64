run,level,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,record
lane_r0,cabac_lane,uncommitted lane RTL before f67081c,3_place,-37.3,-1617.3,-15.4,935 tiles (5.39%) at global placement,not routed,1859.6,runs/lane_r0.rst
lane_r1,cabac_lane,897b121,3_place,-12.6,-47.6,-15.0,793 tiles (4.57%) at global placement,not routed,1695.4,runs/lane_r1.rst
top_r1,livenza_cabac,897b121,3_3_place_gp (failed GPL-0305),,,,routability inflation +136%,not routed,,runs/top_r1.rst
top_r2,livenza_cabac,897b121,3_place,-90.5,-8723.3,-9.0,routability mode off,not routed,1119.6,runs/top_r2.rst
lane_r2,cabac_lane,345568f,3_place,16.5,0.0,-14.9,743 tiles (4.28%) at global placement,not routed,1761.0,runs/lane_r2.rst
top_r3,livenza_cabac,9e8195b,3_place,21.1,0.0,-8.5,routability mode off,not routed,1073.3,runs/top_r3.rst
ci_r1,cabac_lane,375852d,3_3_place_gp,,,,,not routed,,runs/ci_r1.rst
top_r4,livenza_cabac,3d58d87,3_place,21.1,0.0,-8.5,routability mode off,not routed,1073.3,runs/top_r4.rst
lane_r3,cabac_lane,28e87dd,3_place,57.3,0.0,-19.0,745 tiles (4.30%) at global placement,not routed,1758.8,runs/lane_r3.rst
top_r5,livenza_cabac,3d58d87,3_place,29.7,0.0,-9.0,routability mode off,not routed,1074.2,runs/top_r5.rst
lane_r4,cabac_lane,28e87dd,6_final,6.1,0.0,5.9,0 at global route,0 router violations,1938.7,runs/lane_r4.rst
top_r6,livenza_cabac,3d58d87,4_1_cts (failed in post_cts.tcl),,,,not routed,not routed,,runs/top_r6.rst
top_r7,livenza_cabac,3d58d87,5_2_route (stopped at 202 router violations),-23.2,-23.2,,0 at global route,202 router violations after 12 iterations,,runs/top_r7.rst
lane_r5,cabac_lane,3d58d87,6_final,2.1,0.0,6.9,0 at global route,0 router violations; sign-off drc passed,1933.9,runs/lane_r5.rst
top_r9,livenza_cabac,3d58d87,5_2_route (stopped at 1 router violation),-1.4,-4.8,10.0,0 at global route,1 router violation after 20 passes,,runs/top_r9.rst
top_r10,livenza_cabac,3d58d87,6_final,31.9,0.0,1.2,0 at global route,1 router violation; sign-off drc 2972 markers in three M4 rules,1268.2,runs/top_r10.rst
lane_r6,cabac_lane,3d58d87,6_final,15.2,0.0,15.0,0 at global route,0 router violations; sign-off drc passed,2014.5,runs/lane_r6.rst
top_r11,livenza_cabac,3d58d87,5_2_route (stopped in the second pass),,,,0 at global route,1506 violations in the second pass,,runs/top_r11.rst
top_r12,livenza_cabac,3d58d87,6_final,44.9,0.0,5.8,0 at global route,0 router violations; sign-off drc passed,1307.3,runs/top_r12.rst
top_r13_t13,livenza_cabac,3d58d87,5_1_grt,31.7,,5.2,0 at global route,not routed,,runs/top_r13.rst
top_r13_t14,livenza_cabac,3d58d87,5_1_grt,39.3,,10.1,0 at global route,not routed,,runs/top_r13.rst
top_r13_t15,livenza_cabac,3d58d87,5_1_grt,29.2,,4.2,0 at global route,not routed,,runs/top_r13.rst
top_r14,livenza_cabac,3d58d87,6_final,37.6,0.0,3.2,0 at global route,1 router violation (M3 spacing at a VSS via stack) after the routing ECO stage; sign-off drc passed,1272.7,runs/signoff_r2.rst
top_r15,livenza_cabac,3d58d87,6_final,37.6,0.0,3.2,0 at global route,0 router violations after the routing ECO stage; sign-off drc passed,1272.7,runs/top_r15.rst
a1_r2,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch,6_final (ECO on top_r15),-62.5,,,not run,4 corner spacing errors left after 3 repair passes; dropped,,eco/README.rst
a1_r3,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch,6_final (ECO on top_r15),-62.5,,3.1,not run,0 router violations after 5 repair passes; sign-off drc passed,,eco/README.rst
lane_r7,cabac_lane,3d58d87,5_2_route,,,,0 at global route,0 router violations; the hook after detailed routing stopped the stage before the database was written,,runs/signoff_r3.rst
a1_r5,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch,6_final (ECO on top_r15),37.1,0.0,3.2,not run,0 router violations after 5 repair passes; sign-off drc passed,1272.7,eco/README.rst
signoff_r6 and r8 lane,cabac_lane,3d58d87 (commits 5fa4955 and d9bbd6c),6_final,15.2,0.0,15.0,0 at global route,0 router violations; sign-off drc passed,2014.5,runs/signoff_r6.rst
signoff_r6 and r8 A0,livenza_cabac,3d58d87 (commits 5fa4955 and d9bbd6c),6_final,37.6,0.0,3.2,0 at global route,0 router violations after the routing ECO stage; sign-off drc passed,1272.7,runs/signoff_r6.rst
signoff_r6 A1,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch (commit 5fa4955),6_final (ECO on the A0 above),32.4,0.0,3.2,not run,0 router violations after 5 repair passes; sign-off drc passed,1272.7,runs/signoff_r6.rst
signoff_r8 A1,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch (commit d9bbd6c),6_final (guarded ECO on the A0 of clean run 8),37.4,0.0,3.2,not run,0 router violations after 5 repair passes; sign-off drc passed,1272.7,runs/signoff_r8.rst
signoff_r11 lane,cabac_lane,3d58d87 (commit 6aee191),6_final,19.9,0.0,9.6,0 at global route,0 router violations; sign-off drc passed,1877.9,runs/signoff_r11.rst
signoff_r11 A0,livenza_cabac,3d58d87 (commit 6aee191),6_final,32.9,0.0,9.1,0 at global route,0 router violations after the routing ECO stage; sign-off drc passed,1306.3,runs/signoff_r11.rst
signoff_r11 A1,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch (commit 6aee191),6_final (guarded ECO on the A0 of clean run 11),31.7,0.0,9.1,not run,0 router violations after 3 repair passes; sign-off drc passed,1306.3,runs/signoff_r11.rst
signoff_r15 lane,cabac_lane,3d58d87 (commit 1cd5889; release 1.1),6_final,19.9,0.0,9.6,0 at global route,0 router violations; sign-off drc passed,1877.9,runs/signoff_r15.rst
signoff_r15 A0,livenza_cabac,3d58d87 (commit 1cd5889; release 1.1),6_final,20.4,0.0,9.0,0 at global route,0 router violations after the routing ECO stage; sign-off drc passed,1308.5,runs/signoff_r15.rst
signoff_r15 A1,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch (commit 1cd5889; release 1.1),6_final (guarded ECO on the A0 of clean run 15),19.4,0.0,8.5,not run,0 router violations after 4 repair passes; sign-off drc passed,1308.5,runs/signoff_r15.rst
signoff_r16 lane,cabac_lane,3d58d87 (commit 058ab63; candidate for release 1.2),6_final,23.7,0.0,8.8,0 at global route,0 router violations; sign-off drc passed,1794.2,runs/signoff_r16.rst
signoff_r16 A0,livenza_cabac,3d58d87 (commit 058ab63; candidate for release 1.2),6_final,57.2,0.0,2.2,0 at global route,0 router violations; sign-off drc passed,1281.2,runs/signoff_r16.rst
signoff_r16 A1,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch (commit 058ab63),6_final (guarded ECO on the A0 of clean run 16),63.2,0.0,-0.3,not run,0 router violations after 5 repair passes; sign-off drc passed,1281.2,runs/signoff_r16.rst
a1_k1,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch,6_1_fill (every clock net guarded by one free track on the A0 of clean run 16),not run,not run,not run,not run,2 errors at rerouted nets after 8 repair passes,1281.2,eco/README.rst
a1_k2,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch,6_1_fill (every clock net guarded by two free tracks on the A0 of clean run 16),not run,not run,not run,not run,2 errors at rerouted nets after 8 repair passes,1281.2,eco/README.rst
a1_l2,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch,ECO stopped in repair pass 2 (lanes' clock nets guarded on the A0 of clean run 16),not run,not run,not run,not run,9 errors at check 0 and 6 after repair pass 1,1281.2,eco/README.rst
signoff_r17 lane,cabac_lane,3d58d87 (commit 4bc0f14; release 1.2),6_final,23.7,0.0,8.8,0 at global route,0 router violations; sign-off drc passed,1794.2,runs/signoff_r17.rst
signoff_r17 A0,livenza_cabac,3d58d87 (commit 4bc0f14; release 1.2),6_final,57.2,0.0,2.2,0 at global route,0 router violations; sign-off drc passed,1281.2,runs/signoff_r17.rst
signoff_r17 A1,livenza_cabac_a1,3d58d87 with eco/a1_rtl.patch (commit 4bc0f14; release 1.2),6_final (ECO with the lanes' clock nets guarded on the A0 of clean run 17),57.2,0.0,2.0,not run,0 router violations after 3 repair passes; sign-off drc passed,1281.2,runs/signoff_r17.rst
lane_p1,cabac_lane,RTL of a07a6b3 with the memory gates as mapped (ICGx1 RVT; 4 threads),5_1_grt,not recorded,not recorded,not recorded,1 on M6 at global route (GRT-0116),not routed,not recorded,runs/power_r1.rst
lane_p2,cabac_lane,a07a6b3,6_final (sign-off's slack electrical and power checks only; 4 threads),18.5,0.0,3.5,0 at global route,not judged,not recorded,runs/power_r1.rst
top_pr1,livenza_cabac,3d58d87 (routed top of release 1.2 with the post-route timing stage),5_2_route_timing,57.2,0.0,7.3,not run,0 router errors after the stage,1281.6,runs/power_r1.rst
signoff_r18 lane,cabac_lane,a07a6b3 (candidate for release 1.3),6_final,18.5,0.0,7.9,0 at global route,0 router violations; sign-off drc passed,1804.5,runs/signoff_r18.rst
signoff_r18 A0,livenza_cabac,a07a6b3 (candidate for release 1.3),6_final,58.6,0.0,7.0,0 at global route,0 router violations; sign-off drc passed,1281.3,runs/signoff_r18.rst
signoff_r18 A1,livenza_cabac_a1,a07a6b3 with eco/a1_rtl.patch (candidate for release 1.3),6_final (ECO with the lanes' clock nets guarded on the A0 of clean run 18),23.0,0.0,7.0,not run,1 corner spacing fault on M3 left after 8 repair passes; sign-off routing and drc failed,1281.3,runs/signoff_r18.rst
a1_w1,livenza_cabac_a1,a07a6b3 with eco/a1_rtl.patch,one repair pass from pass 4 of clean run 18 (nets within 1 um of the error routed again),not run,not run,not run,not run,9 errors at rerouted nets,1281.3,eco/README.rst
a1_b1,livenza_cabac_a1,a07a6b3 with eco/a1_rtl.patch,one repair pass from pass 4 of clean run 18 (blockages of passes 3 and 4 only),not run,not run,not run,not run,2 errors at rerouted nets,1281.3,eco/README.rst
a1_f1,livenza_cabac_a1,a07a6b3 with eco/a1_rtl.patch,one repair pass from pass 4 of clean run 18 (nets within 1 um of the error left to the router with their wires),not run,not run,not run,not run,4 errors at rerouted nets,1281.3,eco/README.rst
a1_n1,livenza_cabac_a1,a07a6b3 with eco/a1_rtl.patch,whole ECO on the A0 of clean run 18 (only the last check's nets routed again; 4 threads),not run,not run,not run,not run,0 errors at rerouted nets after 5 of 8 repair passes,not recorded,eco/README.rst
a1_n2,livenza_cabac_a1,a07a6b3 with eco/a1_rtl.patch,whole ECO on the A0 of clean run 18 (as a1_n1 with A0 nets beside a rerouted net always held; 4 threads; stopped in pass 6),not run,not run,not run,not run,1 error at rerouted nets after 5 repair passes,not recorded,eco/README.rst
a1_n3,livenza_cabac_a1,a07a6b3 with eco/a1_rtl.patch,whole ECO on the A0 of clean run 18 with the repair passes of 3a46107 (4 threads); final report and GDS; sign-off without its record,23.0,0.0,7.1,not run,0 errors at rerouted nets after 3 of 8 repair passes; sign-off routing and drc passed (SIGNOFF PASS),1281.3,eco/README.rst
signoff_r19 lane,cabac_lane,a07a6b3 (commit 3a46107; release 1.3),6_final,18.5,0.0,7.9,0 at global route,0 router violations; sign-off drc passed,1804.5,runs/signoff_r19.rst
signoff_r19 A0,livenza_cabac,a07a6b3 (commit 3a46107; release 1.3),6_final,58.6,0.0,7.0,0 at global route,0 router violations; sign-off drc passed,1281.3,runs/signoff_r19.rst
signoff_r19 A1,livenza_cabac_a1,a07a6b3 with eco/a1_rtl.patch (commit 3a46107; release 1.3),6_final (ECO with the lanes' clock nets guarded on the A0 of clean run 19),23.0,0.0,7.1,not run,0 errors at rerouted nets after 3 of 8 repair passes; sign-off routing and drc passed,1281.3,runs/signoff_r19.rst
lane_u1,cabac_lane,a07a6b3 (commit ab3314c) with DOWNSIZE_SLACK_PS=150 on make's command line (8 threads),5_2_route (stopped in the post-route timing stage),10.5,not recorded,2.6,0 at global route,0 router violations,not recorded,runs/signoff_r19.rst
top_r16,livenza_cabac,7bdfaf9,6_final (make signoff in the working checkout on the lane of release 1.3's inputs; A0 sign-off failed on clock slew at TT: 74.2 ps against 60 on a leaf buffer with 87 fabric clock pins),37.6,0.0,7.6,0 at global route,0 router violations; sign-off drc passed,1282.8,runs/top_r17.rst
top_r17,livenza_cabac,7bdfaf9 (commit 4a5da88),6_final from the clock tree on the placement of top_r16 (A0 sign-off failed on port skew of clk_core: 56.0 ps at TT and 59.9 ps at FF against 55.6 at the ring wrap registers),49.1,0.0,7.4,0 at global route,0 router violations; sign-off drc passed,1280.7,runs/top_r17.rst
top_r18,livenza_cabac,7bdfaf9 (commit 1ba5a55),6_final from the clock tree on the placement of top_r16 (make signoff in the working checkout; A0 SIGNOFF PASS; port skew 46.2 ps),54.1,0.0,7.1,0 at global route,0 router violations; sign-off drc passed,1306.4,runs/top_r18.rst
top_r18 A1,livenza_cabac_a1,7bdfaf9 with eco/a1_rtl.patch (commit 1ba5a55),6_final (ECO with the lanes' clock nets guarded on the A0 of top_r18; sign-off failed bench and gatesim of test=registers with seed 1 on a decoding substream whose first offset is 511; coverage and mutants stopped with errors behind it),53.2,0.0,8.0,not run,0 errors at rerouted nets after 5 of 8 repair passes; sign-off routing and drc passed,1306.4,runs/top_r18.rst
signoff_r20 lane,cabac_lane,a07a6b3 (commit 1ba5a55; clean clone; candidate),6_final,18.5,0.0,7.9,0 at global route,0 router violations; sign-off drc passed,1804.5,runs/signoff_r20.rst
signoff_r20 A0,livenza_cabac,7bdfaf9 (commit 1ba5a55; clean clone; candidate; stopped),5_2_route_timing (byte for byte top_r18's; not signed off),not recorded,not recorded,not recorded,0 at global route,0 router errors after the post-route timing stage,not recorded,runs/signoff_r20.rst
top_r18 A1 (966b93b),livenza_cabac_a1,7bdfaf9 with eco/a1_rtl.patch (commit 966b93b),6_final (the ECO run again on the A0 of top_r18 after the testbench patch changed; the same repair passes and extraction as the first; SIGNOFF PASS),53.2,0.0,8.0,not run,0 errors at rerouted nets after 5 of 8 repair passes; sign-off routing and drc passed,1306.4,runs/top_r18.rst
signoff_r21 lane,cabac_lane,a07a6b3 (commit 8cee5df; clean clone; release 1.4),6_final,18.5,0.0,7.9,0 at global route,0 router violations; sign-off drc passed,1804.5,runs/signoff_r21.rst
signoff_r21 A0,livenza_cabac,7bdfaf9 (commit 8cee5df; clean clone; release 1.4),6_final (netlist and DEF equal to top_r18's),54.1,0.0,7.1,0 at global route,0 router violations; sign-off drc passed,1306.4,runs/signoff_r21.rst
signoff_r21 A1,livenza_cabac_a1,7bdfaf9 with eco/a1_rtl.patch (commit 8cee5df; clean clone; release 1.4),6_final (ECO with the lanes' clock nets guarded; 0 errors at rerouted nets after 5 of 8 repair passes),53.2,0.0,8.0,not run,0 errors at rerouted nets; sign-off routing and drc passed,1306.4,runs/signoff_r21.rst
