run,commit_or_note,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-l4-ungated,RTL before first commit (earlier snapshot); 4 lanes; LVT; enables as multiplexers,synth,,,,,,41660
synth-l4-gated,RTL before first commit (earlier snapshot); 4 lanes; LVT; clock gates for shared enables,synth,,,,,,39856
synth-l4-lvt,RTL before first commit; 4 lanes; LVT; clock gates,synth,,,,,,37941
synth-l4,RTL before first commit; 4 lanes; LVT and SLVT; clock gates,synth,,,,,,37769
synth-l3,RTL before first commit; 3 lanes; LVT and SLVT; clock gates,synth,,,,,,36001
synth-l2,RTL before first commit; 2 lanes; LVT and SLVT; clock gates,synth,,,,,,34319
place-1,commit 8208e40; 2 lanes; first placement,place,-394.7,-881143.9,12.5,,,38291
place-2,commit c1d4131; 2 lanes; bank request copies; sequencer lock registers; reset copies,place,-117.6,-75915.9,13.9,,,37881
place-3,RTL timing fixes (this commit); 2 lanes; 151893 cells at synthesis,place,-23.0,-812.8,13.2,,,38964
place-4,RTL timing round held back (mutants 25 of 30); 153875 cells at synthesis,place,-7.7,-53.7,13.1,,,39169
cts-1,place-2 netlist (c1d4131); stock clock-gate handling; before repair,cts,-330.2,-130879.4,,,,
cts-2,place-2 netlist (c1d4131); gates split at 40 flops; before repair,cts,-273.3,-134093.9,,,,
cts-3,place-3 netlist (153717c); macro pins tapped on tree nets; before repair,cts,-257.6,-17173.0,-127.5,,,
cts-4,place-3 netlist (153717c); macro clock drivers; after hold repair,cts,-267.2,-172327.3,-36.5,,,41644
cts-5,place-3 netlist (153717c); scan enable buffered; after hold repair,cts,-260.0,-171958.8,-35.9,,,41943
groute-1,cts-5 database (153717c); 5 extra iterations with congestion allowed; 100-iteration run stopped at iteration 7,groute,,,,32312,,
groute-2,cts-5 database (153717c); M4 adjustment 0.25; 5 extra iterations with congestion allowed,groute,,,,11568,,
synth-7,commit f9a1cfe; 2 lanes; one clock-gate level; no ABC buffering; 140830 cells,synth,,,,,,37577
place-5,netlist of commit f9a1cfe; ideal clocks; no timing repair at placement,place,-115.6,-4314.4,13.1,,,39423
cts-6,place-5 database; setup repair then hold repair (7332 delay cells and buffers),cts,-84.9,-24194.5,1.6,,,41859
groute-3,cts-6 database; M5 and M6 at 0.10; 12 extra iterations; no repair (stopped; left to the ECO stage),groute,-479.3,,,1018,,
route-2,groute-3 database; at most 20 router iterations; 14 threads; extracted at SS,route,-516.2,-1116716.4,,,7,
place-rd-trial,place-5 inputs with routability-driven global placement (trial; ten-iteration global route after it),place,-112.8,-16075.1,,449,,
eco-trial,route-2 database; repair part of the ECO stage only (no legalization or routing); estimated wires for changed nets,eco,-140.1,-200436.6,-23.2,,,
eco-1,route-2 database; flow of commit dccad0a; repair on extracted wires (changed nets estimated); hclk chain of 14 BUFx4; before routing its changes,eco,-140.1,-200128.8,-23.2,496,,
synth-8,RTL of commit a0148ba; synthesis keeping don't-care state (c7cfea7); 141381 cells,synth,,,,,,35310
place-6,netlist of synth-8; routability-driven global placement; ideal clocks,place,-48.3,-1009.5,13.2,,,
cts-7,place-6 database; setup repair then hold repair,cts,-85.5,-14158.3,1.3,,,
groute-4,cts-7 database; 12 extra iterations with congestion allowed; no repair,groute,,,,539,,
groute-5,cts-7 database; flow of commit 44ecbbe (stage report before antenna repair); 12 extra iterations with congestion allowed; no repair; global-route parasitics,groute,-412.1,-361226.7,-59.8,539,,
groute-ra-trial,cts-7 database; groute-5 with -resistance_aware (trial; 2 threads),groute,-419.1,-324527.4,-29.9,533,,
route-3,groute-5 database; flow of commit 44ecbbe; at most 20 router iterations; 14 threads; extracted at SS,route,-573.6,-610836.8,-57.3,,0,
eco-2-probe,route-3 database; flow of commit 44ecbbe (ECO stage repair part only; changes not routed); hclk chain of 14 BUFx4; repair on extracted wires (changed nets estimated),eco,-53.8,-10887.5,-14.9,,,
groute-crit-trial,cts-7 database; groute-5 with -critical_nets_percentage 10 but no placement parasitics before global routing (trial; 4 threads); result identical to groute-5,groute,-412.1,-361226.7,-59.8,539,,
synth-9,RTL of commit aebd153; synthesis script of commit c7cfea7; 140653 cells,synth,,,,,,35259
place-7,netlist of synth-9; flow of commit a6350cb (test-clear copies unscanned); routability-driven global placement; ideal clocks,place,-64.9,-275.4,12.6,,,
cts-8,place-7 database; hclk chain of 12 BUFx4 built with the tree; setup repair then hold repair (6946 hold buffers),cts,-79.8,-11428.7,1.3,,,41892
groute-6a,cts-8 database; flow of commit a6350cb; critical-net precedence (10%); after setup repair on global-route parasitics -276.7 ps (TNS -312157); incremental route stopped after 45 minutes; database not written,groute,-488.0,-461822.6,-56.9,864,,
groute-nocrit-trial,cts-8 database; groute-6a without critical-net precedence and without repair (trial; 2 threads); result identical to groute-6a,groute,-488.0,-461822.6,-56.9,864,,
cts-9,place-7 database; flow of commit ef12af2 (scan enable buffered after the clock-gate split); hclk chain of 12 BUFx4; 6933 hold buffers; no slew or capacitance violator in the stage report,cts,-83.9,-11912.5,1.1,,,
groute-6,cts-8 database; flow of commit 815606e; route identical to groute-6a (864 overflow); stopped in setup repair at -276.8 ps for time; unrepaired database kept,groute,-488.0,-461822.6,-56.9,864,,
groute-7,cts-9 database; flow of commit 815606e; stopped in the seventh extra global-route iteration for time; no database,groute,,,,,,
ir-tag-straps-probe,route-3 final database with M5 supply straps at a 1.35 um pitch over the four tag macros (ECO procedure of commit 574931c); sign-off's VDD drop script rerun on it in a scratch folder (not sign-off): 2.07% (14.5 mV) at bank 1's tag macro against 3.43%,ir,,,,,,
gatesim-cts9-probe,sign-off gatesim on a netlist of the cts-9 database (scratch configuration; not sign-off): final/test=csr failed from all four starts (STATUS read while scan_en shifted); with the bench of commit 786d92d all 24 items pass,gatesim,,,,,,
eco-trial-8,route-3 database; flow of commit 574931c; repair sessions only (functional round then shift-hold pass; changes not routed); 4 threads; extracted wires with changed nets estimated; 913 slew or capacitance pins left (split-gate enables of the second pass); shift hold -48.9 to +2.0 ps with 53 buffers,eco,-31.8,-6438.6,-14.9,,,
groute-8,cts-9 database; flow of commit 815606e; 12 extra iterations (47 min); setup repair on global-route parasitics of 821 of 8212 endpoints (-480.0 to -204.9 ps in the resizer's last line) then bounded incremental route; 4 threads; stage report after the incremental route,groute,-258.5,-360185.8,-101.7,805,,41949
route-4,groute-8 database; flow of commit 815606e (route stage unchanged since); 20 router iterations (2 h 20 min; 14 threads; peak 31.7 GB); 12 violations left (6 metal spacing; 5 shorts; 1 end-of-line) between x = 212.0 and 212.7 um along the root store's east macro; extracted; SS libraries only (hold at SS),route,-317.3,-827942.4,-122.2,,12,
rtl-route4-probe,sign-off rtl and equiv on a netlist of the route-4 database (scratch configuration; not sign-off): equiv 6 of 6; rtl 7 of 8 with only the stale pending row failing (128 of 84548 compare points rest on 20000 random cycles),rtl,,,,,,
eco-3,route-4 database; flow of commit 45a6d4c; first ECO round (14 threads); repair sessions: slow nets (1118 nets); setup on 25% of 9283 endpoints; func hold (RSZ-0064 at u_xbar.u_bank1.bus_minor[0]_reg/D); shift hold -103.8 to +2.0 ps with 539 buffers; changed nets estimated; routing of 18299 touched nets retried after DRT-1231 (first iteration of the second attempt: 101089 violations) and stopped in the second iteration at the end of the working session,eco,-48.8,-9110.8,-75.9,,,
synth-10,RTL of commit aebd153; synthesis script of commit c7cfea7; empty build folder; 140653 cells,synth,,,,,,35259
place-8,netlist of synth-10; flow of commit 8b807ac (grid stub ends and tag-macro straps drawn at the floorplan); routability-driven global placement; ideal clocks; 8 threads,place,-31.5,-112.9,13.3,,,39493
cts-10,place-8 database; flow of commit 703e75d (clock gates moved to tree nets nearer the register arrival: 14 of 607); hclk chain of 12 BUFx4; 7386 hold buffers; 8 threads,cts,-141.2,-8266.1,1.3,,,41935
groute-9a,cts-10 database; flow of commit e68df41; 12 extra iterations; setup repair on global-route parasitics of 491 of 4910 endpoints (-639.0 to -185.3 ps); then repair_design on the 2264 slow pins stopped after 16 minutes in its first iteration (each new buffer routed at once by the global router); no database but the unrepaired one,groute,-185.3,-177871.6,-49.9,781,,
groute-9,cts-10 database; flow of commit 5d9c026; route identical to groute-9a (781 overflow: M4 332; M6 294; M2 131); setup repair -639.0 to -185.3 ps; 592 slow nets repaired on placement estimates (549 buffers in 467 long nets) inside the incremental route; 1271 slew pins left on global-route parasitics; 8 threads; stage report after the incremental route,groute,-260.6,-189732.3,-49.4,781,,42070
route-5u,copy of groute-9a's unrepaired database (global route before any repair); route stage of commit 5d9c026 in a build folder of its own; 20 router iterations (2 h 04 min; 12 threads; peak 31.4 GB); 15 violations left (6 end-of-line keep-out; 1 end-of-line spacing; 3 metal spacing; 5 shorts) between x = 210.9 and 212.7 um along the root store's high data macro; extracted; SS libraries only (hold at SS),route,-601.4,-646092.8,-55.2,,15,
checks-route-5u,project's own checks on route-5u's final database and netlist: reserved M7 pass (27400 shapes; copy with a wire on a reserved track rejected); SLVT 1.62% of 172320 cells; scan shift simulation pass (16 chains of 1689 to 1690 flops; 225 key flops clear; 8 gated outputs held on 3444 shift edges; broken and held-key copies rejected); clock report pass in func and shift at SS and FF (clk skew 126.6 ps at SS on extracted wires),checks,,,,,,
signoff-route-5u-probe,sign-off --only on route-5u's final database through a scratch checkout (not sign-off): structure; equiv; placement; grid; macros; size; crossings and power pass; lvs fails with 4 shorts at the root store's macro edge; ir drop/VDD 2.07% (14.5 mV) and drop/VSS 1.38% at bank 1's tag macro (pass; only the stale pending row fails),signoff,,,,,,
gate-lead-route-5u,scratch timing of route-5u on its extracted wires: 609 clock gates; registers' mean arrival per gate against the register mean (493.8 ps SS; 266.4 ps FF): at most 37.2 ps early at FF (2 gates over 30 ps); at most 68.9 ps late at SS,cts,,,,,,
signoff-route-5u-drc-probe,sign-off --only drc on route-5u's final database through a scratch checkout (not sign-off; 161 of 805 windows; 1008 s): no judged marker; only the stale pending row fails (the second pass had 4 markers of V7.M7.EN.1 on the same windows),signoff,,,,,,
gr-probe-base,global route of place-8's placed database by scripts/groute_probe.tcl (the flow's layers; track budgets and 12 congestion iterations; no clock tree; timing or repair); 4 threads; M2 39; M3 2; M4 122; M5 8; M6 74; 2980007 um of wire,groute,,,,245,,
place-9,netlist of synth-10; floorplan of commit 2153cab (the root store's high macro mirrored; its pins face east); otherwise as place-8; 4 threads,place,-16.2,-378.0,13.4,,,39447
gr-probe-rootmy,global route of place-9's placed database as gr-probe-base; 4 threads; M2 11; M3 5; M4 22; M5 1; M6 12; 2906639 um of wire,groute,,,,51,,
cts-11,place-9 database; flow of commit 2153cab; clock gates moved to tree nets nearer the register arrival: 64 of 607 (mean offset 11.0 to 8.0 ps); hclk chain of 13 BUFx4 (mean register arrival 460.4 ps; clk 454.4 ps); 7309 hold buffers; 8 threads,cts,-82.1,-16517.8,1.9,,,41889
groute-10,cts-11 database; flow of commit 2153cab; 12 extra iterations (234 overflow: M4 117; M2 59; M6 47); 3074586 um; setup repair on global-route parasitics of 583 of 5832 endpoints -423.8 to -229.9 ps (worst slack between -230 and -236 ps from the 100th to the last of about 1700 iterations); 446 slow nets repaired on placement estimates (413 buffers in 327 nets) inside the incremental route; 1070 slew pins left; 8 threads; stage report after the incremental route,groute,-269.4,-202983.5,-45.3,234,,41969
route-6a,groute-10 database; THREADS=8 make route; stopped in the router's first iteration because the whole sign-off run of route-5u held about 26 GB beside it and the router needs about 31 GB,route,,,,,,
signoff-route-5u-whole,whole sign-off run (signoff run -j 8 --record) on route-5u's final database from a scratch checkout of commit fd7babf; 11055 s: 23 passed; failed routing (15 router markers at the root store's high macro's east edge) and lvs (4 shorts there); open slack (func SS -601.4 ps; 6726 endpoints; TNS -673.3 ns); clocks (port skew 69.5 ps; clock slew 103.4 ps at TT); electrical (4576 slew pins; 23 capacitance); rtl; gatesim; drc; ir (VDD 2.07%); crossings; equiv pass,signoff,-601.4,-673300,-49.6,,15,
groute-10b,cts-11 database; flow of commit 6d47fae (setup repair on global-route parasitics stopped after 300 iterations; slow-net procedure shared with the ECO round); same global route as groute-10 (234 overflow); setup repair -423.8 to -231.1 ps (TNS -179.3 ns; 1288 resized of which 1064 to another flavour; 127 buffers); 429 slow nets opened (391 buffers in 316 nets); 1020 slew pins left; repair to end 22 minutes; 8 threads; stage report after the incremental route,groute,-277.6,-181549.2,-45.3,234,,
route-6,groute-10 database; route stage from a checkout of commit 4af649a; 12 threads; 1 h 26 min; peak 31.4 GB; 2 router violations after the last iteration (shorts on M6 at the root store's high macro's east pin edge; route-5u 15); extracted at SS,route,-318.0,-292025.3,-36.8,,2,
route-7,groute-10b database; flow of commit c6c719a (route stage unchanged since 6d47fae); THREADS=12 make route; 1 h 19 min in the detailed router (peak 31.2 GB); router violations 77415 after the first iteration; 465 after the fourth; 33 after the ninth to eleventh; 0 after the twelfth; 0 antenna violations (check_antennas); extracted at SS; worst path u_wb.current_index[0]_reg to u_wb.local_update[2]_reg,route,-334.2,-281075.3,-38.0,,0,
final-r7,route-7 database; FINAL_FROM=route make final in a copy of the build folder (commit 0ade1e1); 955774 filler instances; GDS 368 MB with the two SRAM views left empty,final,,,,,0,
signoff-route-7-lvs,signoff run --only lvs -j 2 on final-r7 from a scratch checkout of commit 0ade1e1; 351 s: 7 of 8 items passed; the one failing item is the pending row itself (nothing fails under it),signoff,,,,,0,
eco-7-repair,route-7 database; THREADS=12 make eco (flow of commit a21bdaf); func round on extracted wires: 533 slow nets opened (310 buffers in 268 long nets); repair_design 299 buffers in 430 nets; repair_timing 236 buffers; 1612 resized (1351 to another flavour); 7 clones; -334.2 to -65.4 ps (TNS -316.0 to -5.6 ns); 2635 hold buffers (func FF -47.8 to +2.0 ps); shift_hold pass 101 hold buffers (shift FF -29.0 to +2.0 ps); changed nets on placement estimates; 10383 nets touched and 6795 wires destroyed for the round's routing; repair sessions 25 minutes,eco,-65.4,-5589.3,2.0,,,
checks-final-r7,project's own checks on final-r7 (route-7 with fill) from a scratch checkout of commit ff84393: reserved M7 pass (22637 M7 shapes of 174331 routed nets; supply; pins and fill clear of 1772 tracks; copy with a wire on a reserved track rejected); SLVT 2.58% (4444 of 172432 cells); scan shift and clock report not run on it,checks,,,,,,
signoff-route-7-timing,signoff run --only slack,clocks,electrical,parasitics -j 6 on final-r7 from a scratch checkout of commit b353997: slack open (func SS -334.2 ps; 5200 of 57543 endpoints; TNS -280.4 ns; TT -134.6 ps; FF -36.9 ps; output setup -34.5 ps at md_wd_valid; hold func FF -47.8 ps on 1680 endpoints; shift FF -47.8 ps on 1733); electrical open (3061 slew pins at SS; worst 0.792 ns; 1 capacitance driver 26.5 fF); parasitics pass; clocks open (port skew 49.4 ps against 45.45 on 62 of 3524 port registers; clock slew 70.7 ps at TT on 11 of 27064 pins); 6685 s,signoff,-334.2,-280400,-47.8,,,
signoff-route-7-routing,signoff run --only routing -j 4 on final-r7; stopped after about 10 minutes without a verdict to leave memory for the ECO round's router,signoff,,,,,,
eco-7,make eco on route-7: repair sessions as eco-7-repair; routing stopped after the router's fourth iteration with DRT-0206 (29 nets with one pin unreached; 258 violations); flow fixed in commit 3a601cc,eco,,,,,,
eco-7b,make eco_resume on eco-7's repaired database with cell places written by the rule of commit 3a601cc; first attempt DRT-1231 in the third iteration (u_xbar.root_block[342]_reg/SE); second attempt 10458 nets touched; violations 58650 4286 2381 182 120 105 93 92 92 68 68 45 45 after thirteen iterations; stopped for the end of the session without a database,eco,,,,,45,
eco-8,route-7 database; THREADS=12 make eco (flow of commit 9516728: clock-tree buffers sized up where a driven pin is over 68 ps or a register over 38 ps past clk's mean at SS; resized cells free in legalization); 80 clock-tree buffers one size up (latest register 78.1 to 68.6 ps past the mean); 533 slow nets opened; repair_timing 232 buffers and 1484 resized; -334.2 to -55.9 ps (TNS -3.4 ns) with changed nets on placement estimates; 2571 hold buffers (func FF -49.1 to +2.0 ps) and 111 in shift (-36.9 to +2.0 ps); 4790 cells legalized (17.5 um at most); repair sessions 23 minutes; routing 10021 nets: attempts 1 and 2 DRT-1231 (u_xbar.root_block[342]_reg/SE; g_lane[0].u_lane.in_word[55]_reg/SI); attempt 3 violations 60749 4018 2401 184 117 105 97 93 93 after nine iterations (seventh and eighth 23 and 22 minutes on one thread); stopped in the tenth iteration without a database,eco,-55.9,-3389.2,2.0,,93,
signoff-route-7-routing-2,signoff run --only routing -j 8 on final-r7 from a scratch checkout of commit b353997; stopped after about 4 minutes in its first tile to leave memory for the ECO routing probe eco-8b (the fourth pass's whole run took 11055 s for this check),signoff,,,,,,
eco-8b,make eco_resume on eco-8's repaired database (flow of commit 01b57f0: router markers after every iteration; eco-8's two pins without access listed); no DRT-1231; 10023 nets; violations 60749 4018 2401 184 117 105 97 93 after iterations 0 to 7 (seventh 18 min 36 s on one thread); 92 of the 93 markers between x = 210.3 and 212.7 um and y = 175.5 and 184.8 um at the root store's high macro's east pin edge; stopped in the eighth iteration without a database,eco,,,,,93,
eco-8c,make eco_resume on eco-8's repaired database with ECO_REROUTE_BOX="205 170 216 190" (flow of commit 6f6c4e1): 459 more nets with a pin at the root store's high macro's east edge; 10482 nets; violations 61904 4500 2635 256 146 127 126 126 122 85 47 47 19 19 17 17 17 17 17 10 10 after twenty iterations; 10 left at that edge (8 on M6; 2 on M4); 0 antenna violations; extracted: setup -179.9 ps (TNS -48.4 ns) and hold -21.0 ps; no fill or sign-off,eco,-179.9,-48402.1,-21.0,,10,
checks-final-r7-2,project's own checks on final-r7 from a scratch checkout of commit b353997: scan shift simulation SCAN PASS (16 chains of 1689 to 1690 flops flushed; 225 key flops clear after test_mode; 8 gated outputs held on 3444 shift edges); clock report CLOCKS PASS in func and shift at SS and FF,checks,,,,,,
eco-9,make eco on eco-8's kept repaired database (its repair inputs hash as before) with the whole block routed again (flow of commit f767b3d; ECO_REROUTE_ALL=1): 174299 wires of 177842 nets destroyed; global route 26 min with 12 extra iterations and 359 overflow; detailed route 1 h 29 min (peak 36.3 GB); violations 77907 13918 11404 563 186 127 113 101 101 55 55 42 42 27 27 27 21 21 21 14 14 after twenty iterations; 14 left at the root store's high macro's east pin edge; 0 antenna violations; extracted: setup -324.5 ps (TNS -432.6 ns) and hold -56.2 ps; 1624 slew pins; no fill or sign-off,eco,-324.5,-432629.5,-56.2,359,14,
eco-last-probe-9,eco-9 database; repair session of make eco_last alone (flow of commit f767b3d) in a scratch folder; 3 threads; 488 slow nets (354 buffers); repair_design 106 buffers and 19 resized (-198.6 ps); sizing-only setup repair 1131 resized (938 to another flavour) and 270 pin swaps; hold 1750 buffers; 181877 cells locked; largest move 21 um; not routed,eco,-77.1,-15500.0,2.0,,,
eco-10,make eco on eco-8's kept repaired database (flow of commit 019fdde; changed nets with the box 205 170 216 190 and two listed pins); 10482 nets; violations 61904 4500 2635 256 146 127 126 126 122 85 after iterations 0 to 9 as in eco-8c; no result: the machine was replaced before the run's end was read,eco,,,,,,
synth-11,RTL with the test-mode clear acknowledged from hclk and the held write data cleared by a fabric reset that cuts its access; synthesis script of commit c7cfea7; empty build folder; 140536 cells; 35263.4 um2 with macros,synth,,,,,,35263
place-10,netlist of synth-11; flow of commit 4dbe17e (floorplan and placement as place-9); 12 threads; chain 7 ended on u_csr.key_low[28]_reg,place,-56.7,-1300.1,12.9,,,39427
scan-place-10,project's scan shift simulation (commit 4dbe17e) on a netlist written from place-10's database: 16 chains flushed; 257 key flops (32 held write data) clear; leak runs failed: scan_out[7] showed u_csr.key_low[28] in functional mode (2 samples a pair) and the first pair's history differed (255 samples of chain 3),checks,,,,,,
place-11,netlist of synth-11; flow of commit 166f576 (no chain ends on a key flop); 12 threads; 164292 cells; 0.9% SLVT; chain 7 ends on g_lane[1].u_lane.accumulator[57]_reg,place,-56.7,-1300.1,12.9,,,39427
scan-place-11,project's scan shift simulation (commit 166f576) on a netlist written from place-11's database: SCAN PASS; 16 chains of 1690 or 1691 flops flushed; 257 key flops (32 held write data) clear; leak runs 0 of 1731 samples differ in both pairs; broken copy and held-key copy rejected (held-key copy fails the leak runs too),checks,,,,,,
cts-12,place-11 database; flow of commit 166f576; 120 clock gates split into 609; 18 moved; hclk chain of 12 BUFx4 (mean register arrival 449.2 ps; clk 441.3 ps); 6891 hold buffers; worst setup sch_req_addr[13] to u_front.own_lock[9]_reg; 12 threads,cts,-85.9,-18211.1,0.9,,,
groute-11,cts-12 database; flow of commit 166f576; 12 extra iterations (326 overflow: M4 191; M2 80; M6 47); 3093303 um; setup on global-route parasitics -336.0 ps (4719 endpoints; TNS -352.7 ns); bounded repair 134 buffers and 812 resized (615 to another flavour); 398 slow nets (380 buffers in 305 nets); after the incremental route worst path bank 0's high data macro to u_xbar.bank_block[113]_reg; 12 threads,groute,-210.3,-174678.1,-56.5,326,,
route-8,groute-11 database; THREADS=12 (flow of commit 166f576); stopped for the session's time in the detailed router's first iteration at 60% of it (36884 violations counted so far; 24.8 GB); no database,route,,,,,,
route-9,groute-11 database; THREADS=12 make route (flow of commit 166f576); ten iterations in 65 min (peak 31.2 GB); violations 82381 15653 13221 458 57 43 43 5 5 0; no antenna violation; 2632579 um and 2578484 vias; stage extraction at SS; worst path bank 0's high data macro to u_xbar.bank_block[113]_reg,route,-249.0,-329360.5,-64.0,,0,
final-r9,THREADS=12 FINAL_FROM=route make final on route-9 (flow of commit 166f576): 958660 fill cells; netlist; DEF; GDS; hand-off views (abstract with 1772 reserved-track obstructions left out; timing views SS TT FF each in a session of its own),final,,,,,,
checks-final-r9,project's own checks on final-r9 (tree of commit 6fdbd83 with FINAL_FROM=route): scan shift simulation SCAN PASS (16 chains of 1690 or 1691 flops flushed; 257 key flops incl. 32 held write data clear; leak runs 0 of 1731 samples in both pairs; 8 gated outputs on 3446 shift edges; broken and held-key copies rejected); reserved M7 pass (20787 M7 shapes of 173156 routed nets; copy with a wire on a reserved track rejected); SLVT 1.76% (3022 of 171242 cells); clock report CLOCKS PASS at cts and final in func and shift at SS and FF (final func SS: clk 433.6 to 555.5 ps over 26979 sinks; skew 121.9 ps; hclk 455.2 to 458.7 ps),checks,,,,,,
signoff-route-9-whole,signoff run -j 8 --record on final-r9 from the tree of commit 6fdbd83; 9130 s; SIGNOFF FAIL: 24 passed; routing failed only on the stale pending row (six items passed; row removed); open: slack (func SS -249.0 ps; 6348 of 57556 endpoints; TNS -359.9 ns; TT -82.1 ps; output setup -17.0 ps at md_wd_valid; hold FF -64.2 ps in func on 1955 and shift on 1996 endpoints); clocks (port skew 50.2 ps at SS on 96 of 3525 port registers; clock slew 87.3 ps at TT on 7 pins); electrical (2566 slew pins at SS; worst 0.64 ns; 9 capacitance drivers; worst 29.5 fF); ir VDD 2.07% VSS 1.38%; lvs; drc on 161 of 805 windows; crossings; equiv; rtl; gatesim 24 items pass,signoff,-249.0,-359900,-64.2,,,
eco-11,route-9 database; repair session of make eco alone (flow of commit 166f576; THREADS=8); setup and hold in func and hold in shift on placement estimates for the changed nets: func setup -69.9 ps (TNS -46.5 ns); hold -31.3 ps; shift hold +2.0 ps; its routing was not run and the layout does not use it,eco,-69.9,-46502,-31.3,,,
signoff-route-9-routing,signoff run --only routing -j 4 on final-r9 after the stale pending row was removed (tree of commit 9941762); 1361 s; routing PASS (6 of 6 items),signoff,,,,,0,
drain-synth,synthesis of the RTL with the drain-order patch (eco/drain_order.patch) applied to a copy; synthesis script of commit c7cfea7; 141067 cells in the script's count (140522 in the same count for synth-11); the netlist against which equiv judges the ECO,synth,,,,,,
drain-lanes,project's drain-order bench (scripts/drain_lanes.sh) at 2 and 4 lanes: frozen RTL fails wd_stall on 5 of 49 stall starts at 2 lanes (37 to 41) and 2 of 49 at 4 lanes (33 and 34) and cmd_stall on 8 of 40 points at both; the patched RTL passes all points at both lane counts; about 2 s a run,bench,,,,,,
drain-eco,route-9 database; THREADS=10 make drain (eco/drain_order.tcl): OA21x2 and a BUFx2 on the drain flag's next state; five nets routed again; first attempt stopped on DRT-1231 at u_front.entry_acc[13][6]_reg/SI; second attempt with that net added: violations 34 2 1 0 in 16 min (peak 33.2 GB); no antenna violation; 2632667 um and 2578580 vias; the new term +118.1 ps setup at SS and +41.9 ps hold at FF; stage extraction -249.0 ps (TNS -328.8 ns); hold -64.4 ps,route,-249.0,-328751,-64.4,,0,
drain-final,THREADS=10 make drain and make drain-views (commit baa842d): final stage on drain-eco with 958653 fill cells; netlist; DEF; GDS; hand-off views with timing views SS TT FF each in a session of its own,final,,,,,,
checks-drain,make drain-checks on drain-final (tree of commit baa842d): FOURSTATE PASS on the patched RTL; SCAN PASS (16 chains of 1690 or 1691 flops; 257 key flops clear; leak runs 0 of 1731 samples in both pairs; 8 gated outputs on 3446 edges; broken copy rejected); VT 3022 of 171244 cells SLVT (1.76%); reserved M7 PASS (20790 shapes of 173158 routed nets; copy with a wire on a reserved track rejected); CLOCKS PASS in func and shift at SS and FF (clk 433.6 to 555.5 ps; skew 121.9 ps; hclk 455.2 to 458.7 ps),checks,,,,,,
signoff-drain-whole,signoff run signoff/skikda_mee_drain.toml -j 8 --record on drain-final from the tree of commit baa842d; 8871 s; SIGNOFF FAIL: 25 passed (frozen with 2 cells added and 8 nets rerouted; goals; bench; coverage 99.05% lines 98.68% branches; mutants 26 of 30 and 19 of 20; gatesim 24; rtl; crossings; routing; drc; lvs; ir VDD 2.07% VSS 1.38%; power 134.3 mW); equiv error: 130 accumulator registers undecided against drain-synth; open: slack (func SS -249.0 ps; 6348 endpoints; TNS -359.8 ns; hold FF -64.2 ps); clocks (port skew 50.2 ps at SS on 96 registers; clock slew 87.3 ps at TT on 7 pins); electrical (2566 slew pins; 9 capacitance drivers),signoff,-249.0,-359800,-64.2,,0,
signoff-drain-equiv-netlist,make drain-equiv (signoff run signoff/skikda_mee_drain.toml --only equiv -D reference=build/drain/netlist/skikda_mee.v -j 6) on drain-final: synth-11's netlist with the ECO's change by eco/drain_netlist.py as reference; 78 s; equiv PASS (6 of 6 items),signoff,,,,,,
function-release,signoff run signoff/skikda_mee.toml --only lock,design,bench,coverage,mutants -j 8 on the tree of commit 13f4554 (bench with the reset release checks): bench 16 of 16; coverage 99.05% lines 98.68% branches; mutants 26 of 30 and 19 of 20 (survivors 2 10 14 27 and control 95),signoff,,,,,,
bench-fanout-mut,signoff run signoff/skikda_mee.toml --only design,bench -j 6 on a copy of the tree of commit 13f4554 with the fanout condition of rtl/mee_reset_sync.v inverted: bench 0 of 12; every run fails core release edge at cycle 13,signoff,,,,,,
release-probes,make release-probes on the tree of commit 13f4554: RTL passes test=csr; probes fanout_inverted fabric_late fabric_early core_late each fail with their named check; 90 s,bench,,,,,,
synth-12,make synth on the tree of commit 667930e (RTL and synthesis script as synth-11) from an empty build folder; 140522 cells in sign-off's count as synth-11; about 5 minutes,synth,,,,,,
gatesim-release-synth,signoff run signoff/skikda_mee.toml --only gatesim -j 12 on synth-12 with the bench of commit 13f4554 (reset release checks): synth 12 of 12 runs pass from seed1 seed2 seed3 and ones; final item error: no final database built in this run's build folder; 265 s,signoff,,,,,,
release-probes-old-bench,scripts/release_probes.sh of commit 13f4554 on the tree of commit c6ab58e (bench without the reset release checks): RELEASE PROBES FAIL; the RTL and all four probes pass test=csr; 88 s,bench,,,,,,
route-10,make place cts groute route at THREADS=12 on synth-12 from an empty build folder (flow of commit 166f576 as route-9; tree of commit 6ba2992): groute 326 overflow and 3093303 um as groute-11; router violations 82381 15653 13221 458 57 43 43 5 5 0 as route-9; stage extraction at SS worst setup -249.0 ps TNS -329.36 ns hold -64.0 ps as route-9; about 2.5 hours beside the clean-clone CI run,route,-249.0,-329360.5,-64.0,,0,
drain-eco-2,route-10 database; THREADS=10 make drain (eco/drain_order.tcl as drain-eco; tree of commit 6ba2992): first attempt stopped on DRT-1231 as drain-eco; second attempt violations 34 2 1 0 as drain-eco; then the final stage into build/drain/final; drain-synth again 141067 cells,eco,,,,,0,
gatesim-release-drain,signoff run signoff/skikda_mee_drain.toml --only gatesim -j 12 with the bench of commit 13f4554 (reset release checks) on drain-eco-2's final netlist and the patched RTL's synthesis: 24 of 24 items (12 runs on each netlist from seed1 seed2 seed3 and ones); 869 s,signoff,,,,,,
