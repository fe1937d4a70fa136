run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
r01,2b2d54c,model,throughput model,,,,,,,uniform 6.08 to 6.81 el/cycle with free-order 128 and arrival 32
r02,242ec6e,sge_slice,3_place,-0.014,-0.104,-0.011,,,7448,hazard loop worst; utilization 44.7% placed
r03,f05e37b,both,bench,,,,,,,workload 6.255 to 6.572 el/cycle (7.544 without stores) after the two-tag free
r04,279f37b,sge_slice,3_place,-0.061,-0.616,-0.011,,,7569,grant to bank request fan-out worst; utilization 45.3% placed
r05,242ec6e,sge_top,3_place,-0.928,-1284.9,-0.115,,,9166,one detailed placement reached; later runs failed DPL-0400 and global placement
r06,c186a0e,sge_slice,5_1_grt,0.000,0.0,0.010,0,,,scan chains reordered by clock leaf; hold buffers 11112 (stopped) to 2244 at the tree
r07,102d1c3,sge_top,bench,,,,,,,refetch round trip 25 cycles; early refetch request tried in a copy: 6.572 to 6.671, reset_clk fails, not landed
r08,c195033,sge_top,3_place,-0.054,-0.253,,,,,emitter head readiness one edge ahead and allocator column decoded at the request; previous RTL -0.186 on the same flow; two earlier versions -0.173 and -0.817 dropped
r09,c195033,sge_slice,6_final,-0.034,-0.440,-0.001,0,0,,routed with M2/M3 derated for pin access and chains ending beside their scan_out pins; detailed routing 3 h 26 min to 0 violations; utilization 47.9% routed
r10,c195033,sge_top,5_1_grt,-0.026,-0.036,,7979,,,WNS and TNS at placement on the placed slice views (-0.540 on the routed views); global routing failed over the emitter; density 0.40 routed with 39 overflows but -0.311 placed
r11,c195033,sge_top,3_place,-0.311,-28.1,,32,,,density 0.40 everywhere (overflow after five rounds on the placed database); spreading the emitter alone overflowed more (10412); routability mode diverged; region with partial blockage stopped GPL-0304
r11,c195033,sge_top,5_1_grt,-0.378,-121.0,-0.105,0,,,flow SDC with test ports at 1.176 ns; tree with 100 um buffer spacing and slice pairs; global route clean after 30 rounds; post-route repair stopped (too slow)
r12,c195033,sge_top,4_cts,-0.272,-60.0,-0.023,,,,flow SDC with test ports at 1.176 ns; tree without obstruction-aware branch points (204 registers at 1.025 ns before); hold TNS -0.11 ns left (-6.4 in r11)
r12,c195033,sge_top,5_1_grt,,,,0,,,own global-route stage; clean after 30 rounds; 1984 mm
r13,fa428fa,sge_top,bench,,,,,,,workload 7.118 elements per cycle on the bench seed (6.572 before); early refetch request and early release in the top RTL; 20-seed mean 7.085
r13,fa428fa,sge_top,3_place,-0.220,-6.93,-0.105,,,,func SDC at placement; emitter head_ready and allocator row_rf_column worst; 46829 cells at synthesis
r12,fa428fa,sge_top,4_cts,-0.168,,0.010,,,,own slice trunk and register-tree balance (clock on M6/M7); skew 73.2 ps and latest flop 637.4 ps at SS; 8527 hold buffers
r14,25c2a97,sge_slice,6_final,0.001,0,0.006,,0,8127,ECO round routed clean after 7 passes (2 h 36 min); sign-off OPEN with 26 groups passing; 3 slew pins and static drop 1.22% open; utilization 48.0%
r12,57710bc,sge_top,5_1_grt,,,,0,,,RTL of r13 with the own trunk and balance step (clock M4-M7); clean in the tenth round; 1775 mm; 11680 hold buffers at the tree stage
r15,2bb5dfe,sge_top,3_place,-0.268,-11.80,-0.105,,,,trial emitter head lookup without fan-outs (not taken into the RTL): head_ready -137.4 ps (-220.3 in r13); allocator row_rf_column worst; 46368 cells at synthesis
r16,2bb5dfe,sge_top,6_final,-0.886,-310,-0.133,0,0,9609,first routed top (RTL fa428fa): 8 detailed-route passes in 2 h 54 min on 7 threads (21.0 GB); whole sign-off FAIL with 15 groups passing (16 with drc); 10953 slew pins; drop 2.73% VSS
r17,e98eb08,sge_top,3_place,-0.120,-3.70,-0.105,,,8143,report paths: release decision met; landing stage worst (crossbar parity select); allocator capture of slices 0 and 7 -84.7 ps; 47183 cells at synthesis
r18,e98eb08,sge_slice,6_final,-0.035,-0.435,0.002,0,0,8655,rebuilt on the frozen RTL with strap pairs at the rows' ends and repair to 85% of the slew and capacitance limits; base route in 6 passes (3 h 15 min; 24.5 GB); utilization 50.6%; no slew pin; ECO round not run
r19,a361d35,sge_top,5_1_grt,-0.153,-69.2,0.010,0,,,RTL fa428fa with repair on global-route parasitics and the tree of 14a336c (2235 hold buffers at the tree; 2215 after global routing); emitter head decision worst; stage stopped at its overflow check after the repair
r20,4580d2a,sge_top,3_place,-0.139,-4.73,,,,,trial not taken: crossbar select registered decoded; landing stage -120.3 to -25.2 ps; worst moved to the command queue and index credits
r19,9dd7d4e,sge_top,3_place,-0.125,-1.51,-0.113,,,,frozen RTL placed with the flow of r19 (margins; slice views of r18): allocator report capture worst; 47 endpoints
r22,8b8e29c,sge_top,3_place,-1.089,-606.8,,,,,"strip region plan, not taken: report capture at x 504 um -87.8 ps and vids_in_flight met; allocator counts, emitter, crossbar and command queue spread; scan_en held through placement after RSZ-2008; three placements -1.082, -2.124 and -1.089 ns"
r21,3e4860e,sge_slice,6_final,0.008,0,0.005,0,0,8638,"SLVT tree (266.6 ps from its first cell at SS, was 330.6), 40 ps setup margin, scan_out port buffers, clock nets at default spacing before global routing: detailed route 54 min (was 3 h 15 min), ECO round 24 min; sign-off: every group but clocks (21 refetch-queue clock pins at 86.2 ps at TT)"
r24,72b7027,sge_slice,6_final,0.008,0,0.005,0,0,8647,"ECO round with clock leaves over 60 um split (32 buffers on the refetch queue): no clock pin over 60 ps at TT; signoff --only slack,clocks,electrical,routing,lvs,drc,structure,equiv,rtl all pass; then the whole sign-off run with --record: every group passes its checks, SIGNOFF FAIL only on the pending row it cleared (removed); a second run SIGNOFF PASS (28 groups)"
r25,5fdc804,sge_top,5_1_grt,,,,794,,,"designed clock structure (r23) at global route after 10 rounds: slice pins 315.9-411.2 ps at 195-397 ps slew, top registers to 763.4 ps, skew 243.4 ps; causes: 15-cell delay chain then a 581 um unbuffered gate root net, M2 on the slice pin net; overflow at the emitter; not taken, base rebuilt with the tree stage of r19"
r26,79cb240,sge_top,5_1_grt,,,,1723,,,"frozen RTL top, tree of r19 (SLVT trunk, builder register tree), new grid, spares: tree stage setup +0.03 ps, 4,081 hold buffers; global route overflow 5,382 / 1,557 / 1,048 / 1,723 after 5/10/15/20 rounds, stopped; all horizontal at x 500-550 um (emitter): 2,875 nets cross x = 525 um (1,611 inside the emitter) against about 3,330 derated horizontal tracks in the 74.5 um strip"
r27,9a5e1a5,sge_top,5_2_route,0.000,0,-0.080,0,29570,,"frozen RTL top, M2 derated 0.35 and M4/M6 not derated: global route 0 overflow after 9 rounds; repair on global-route parasitics: 897 buffers, setup +0.3 ps at SS (flow SDC), hold -80.2 ps left to the ECO round; stage 2,525 s; detailed route on 12 threads: 60,622 violations after pass 1 (58 min), 29,570 after pass 2 (73 min), not finished"
r28,b0809c9,sge_top,3_4_place_resized,,,,,,,"C8 trial (not taken): landed bitmap fenced into 8 columns by high index with the cells that feed one column alone (7,646): crossings at x = 525 / 550 um 2,623 / 3,934 against 2,907 / 2,470 on R26; 1,237 to 1,395 nets reach several groups for any index order and 3,312 join the bitmap to the rest of the emitter (patch runs/r28_bitmap_columns.patch)"
r29,b0809c9,sge_top,5_2_route,,,,0,262,,"frozen RTL top, detailed route of R27's global-route stage run further on 12 threads: 60,622 / 29,570 / 28,203 / 7,380 / 3,267 / 1,932 / 1,342 / 925 / 741 / 632 / 414 / 315 / 262 violations after passes 1 to 13 (3 h 56 min to pass 12, pass 13 23 min on 2.3 busy threads), all at the emitter x 475-550 um; stopped in pass 14 (258 at 70%), no database"
r30,9280c85,sge_top,3_place,,,,,,,"C8 RTL trial (patch runs/r30_bitmap_groups.patch, not in the RTL of record): landed bitmap as 8 kept group modules, proved cycle-equivalent at ROWS 128 (4,542 equiv cells), bench figures unchanged; nets between row groups 314 against 1,237; crossing at x = 525 um 2,480 against 2,907 without regions (-15%), columns per group 2,954 at x = 575 um; global route without repair at the derates of R26: 0 overflow after 6 rounds (3 min 38 s) against 122 after 30 for the R26 placement"
r31,010c30f,sge_top,5_1_grt,-0.015,-0.053,-0.098,0,,,"RTL with the emitter's bitmap in eight kept group modules (be04f16) and the derates of r26: placement -67.4 ps on the flow SDC, tree stage +0.39 ps with 2,065 hold buffers, global route no overflow after 6 extra rounds (340 s), stage 2,241 s with 1,678 buffers of electrical repair; hold left to the ECO round"
r31,6fb5ec8,sge_top,6_final,-0.179,-17.28,-0.153,0,0,,"same top routed in detail on twelve threads: 34,418 / 9,127 / 7,974 / 349 / 60 / 10 / 10 / 0 violations in 8 passes, 1 h 26 min, 24.4 GB (first attempt killed for memory beside a sign-off run); before its ECO round: setup -179.2 ps SS, hold -153.4 ps FF, 712 slew pins, clock 751.4 ps and 276.2 ps of skew at SS, spare cells without supply connection; lvs clean"
r31,6fb5ec8,sge_slice,6_final,0.008,0,0.005,0,0,8647,"slice of r24 judged again with the bench whose stimulus depends on the seed alone: whole sign-off run SIGNOFF PASS, 29 groups (30 min 6 s); before the bench change its gatesim failed workload on the final netlist from all ones (6.967)"
r32,68ca4aa,sge_top,5_1_grt,-0.084,,-0.094,0,,,"slice LEF with SLVT obstructions (placement reran, same netlist), spares joined to the supplies before dont_touch (58), slice trunk of one driver per wire with 2x width and spacing on M4-M7 (32 cells): tree stage 435 s, 2,148 hold buffers; global-route stage 2,556 s, 0 overflow; slice pins 291.0-306.2 ps at SS on global-route parasitics (R31's trunk on its own placement 378.2-430.9); setup -83.5 ps after repair (st_addr into slice 0), hold -94.1 ps left to the ECO round"
r32,b610bf3,sge_top,6_final,-0.206,-17.76,-0.106,0,0,,"same top routed in detail on twelve threads after pre_route.tcl narrowed the trunk rule on M4/M5 (first attempt with twice the width on M4-M7 stopped at 39 rectangle-only and spacing violations on trunk nets after 10 passes): 33,194 / 8,812 / 7,471 / 317 / 35 / 15 / 3 / 3 / 0 in 9 passes, 1 h 37 min, 24.1 GB; clock check before the ECO round 733.8 ps / 247.7 ps at SS, 624.8 / 239.0 at TT, 572.9 / 237.8 at FF; flat timing func SS setup -205.8 ps (414), hold -106.2 ps (slice pins about 405-460 ps at SS: trunk routed on M4); ECO round and sign-off not run"
r33,777d3bb,sge_slice,5_1_grt,0.040,0,0.002,0,,,"RTL with the r33 mends (bank retries, no mark after transfer, ring reset): synthesis to global route with the flow of R24; global placement 427 s, tree stage 97 s, global-route stage 997 s (setup met at its 40 ps margin, 889 hold endpoints repaired)"
r33,f5dfb73,sge_slice,6_final,-0.015,-0.085,0.005,0,0,,"base route clean after 5 passes (23,864 / 3,455 / 2,539 / 112 / 0), 40 min 21 s on eight threads, 23.6 GB, 596.1 mm; flat timing func: setup -14.6 ps (18 endpoints) at SS, hold +5.0 ps at FF"
r33,0b04eae,sge_slice,6_eco,-0.003,-0.004,0.005,0,0,,"ECO round, fifth try (130 cells; setup repair at 20 ps without cloning, extra hold uncertainty behind split clock leaves, two pins routed afresh): clean in three passes; setup -2.7 ps at SS (hazard loop), hold +5.4 ps at FF; earlier tries left 641 stuck violations, -7.9 / -8.1 ps, 7,389 buffers, -44.0 ps"
r33,777d3bb,sge_top,4_cts,0.000,,0.010,,,,"top on the globally routed slice's views (TOP_VIEWS=grt): tree stage 383 s, slice clock pins 274.3 to 276.6 ps at SS on placement parasitics, 4,076 hold buffers, setup +0.1 ps after repair"
r33,777d3bb,sge_top,5_1_grt,-0.089,,,0,,,"global-route stage 2,096 s, no overflow; setup -89.0 ps after repair (u_slice0/st_addr); the flow SDC's worst -236.7 ps and hold -135.5 ps include the test ports timed at the functional period; detailed route, ECO round and sign-off not run"
r34,cc772c0,sge_slice,6_eco,0.019,0,0.005,0,0,,"ECO round with threshold-voltage swaps on the routed wires (flow/common/vt_swap.tcl): 130 cells added, 24 resized, clean in three passes, then ten cells swapped (none in the ports' cones): setup -2.7 ps before the swaps, +19.3 ps after at SS, hold +5.4 ps at FF; views byte-identical to r33's; sign-off: 21 groups pass, slack passes once its pending row is gone"
r34,777d3bb,sge_top,4_cts,,,,,,,"tree stage again on the routed slice's views (TOP_VIEWS=routed), 426 s"
r34,777d3bb,sge_top,5_1_grt,-0.095,,-0.078,0,,,"global-route stage 1,941 s, no overflow; setup -95.3 ps and hold -78.0 ps after repair on the flow SDC (test ports at the functional period)"
r34,777d3bb,sge_top,6_final,-0.186,-13.862,-0.098,0,0,,"detailed route clean after 7 passes (31,904 / 8,295 / 7,171 / 337 / 19 / 3 / 0), 1 h 7 min 31 s on twelve threads, 24.5 GB, 1,561.2 mm, 1,012,801 vias; on the flow SDC setup -186.0 ps at SS, hold -98.4 ps at FF (bank responses into the slices), 526 slew violations"
r35,19fb920,model,bench,,,,,,,"RTL with the r35 mends: every bench run passes on both levels but workload, 6.969 elements per cycle on the bench seed; seeds 1 to 40 mean 6.912, lowest 6.791, highest 6.992"
r35,ea20a6d,sge_slice,5_1_grt,0.040,0,-0.002,0,,,"RTL 19fb920, landing and bank inputs at -100 ps minimum (landing 600 ps, bank 370 ps maximum): tree stage 166 s with 3,394 hold buffers, global-route stage 964 s, setup met at its 40 ps margin, hold -1.6 ps on the flow SDC"
r35,ea20a6d,sge_slice,6_final,-0.012,-0.065,-0.014,0,0,,"detailed route clean after 5 passes (26,018 / 4,379 / 3,240 / 114 / 0), 47 min 55 s on eight threads, 24.7 GB, 626.7 mm, 840,150 vias; setup -12.2 ps at SS, hold -13.5 ps at FF on the flow SDC"
r35,ea20a6d,sge_slice,6_eco,0.021,0,-0.017,0,0,,"ECO round 2,047 s: 573 buffers, 57 resized, clean in five passes; setup +20.8 ps at SS, hold -17.4 ps at FF (refetch queue entries behind split clock leaves), no swap; sign-off: slack and clocks (106.7 ps at TT) fail, routing killed for memory; utilization 56.7%, LEF identical to r34's"
r35,f76e20d,sge_top,6_eco,-0.091,-0.875,0.005,,,,"ECO round on the routed top of r34 against the r35 slice views (estimates): 2,721 hold buffers, 409 slew buffers, 3,131 cells added, 323 resized; route 31,503 / 1,897, DRT-1231 in pass 3, second route stopped unfinished at the session's end; no result"
r36,5a00ca6,model,bench,,,,,,,"RTL with the r36 mend (head reports dropped at random while a refused element waits or was granted in the last two cycles): every bench run passes on both levels but workload, 6.969 elements per cycle on the bench seed; seeds 1 to 40 mean 6.912, lowest 6.791, highest 6.992, sample standard deviation 0.048"
r36,05423a7,sge_slice,5_1_grt,-0.214,,0.002,0,,,"RTL 5a00ca6; tree stage moved 201 leaf buffers to their registers' centre and added 3,326 hold buffers; global-route stage 1,048 s, its repair ended at +40.1 ps setup and +1.6 ps hold, and its closing timing on global-route wires read -214.1 ps on the output ret_data[17] (a 135 um net from the bank port)"
r36,05423a7,sge_slice,6_final,-0.062,-0.693,0.004,0,0,,"detailed route clean after 8 passes (26,927 / 4,582 / 3,577 / 193 / 17 / 5 / 5 / 0), 38 min 34 s on eight threads, 24.1 GB, 637.7 mm, 850,048 vias; setup -61.7 ps at SS (bank port ret_data nets), hold +4.2 ps at FF on the flow SDC"
r36,305762c,sge_slice,6_eco,0.015,0,0.006,0,0,9887.1,"ECO round 1,716 s with 116 slew buffers halfway along routed wires near the limit: 117 cells added, 117 resized, clean in four passes; setup +15.3 ps at SS after one swap, hold +6.0 ps at FF; sign-off: slack +6.2 / +6.0 ps, clocks 71.6 ps at TT on 6 pins, routing killed for memory; utilization 56.7%, LEF identical to r35's"
r36,305762c,sge_top,6_eco,0.005,0,0.005,,,,"ECO round on the routed top of r34 against the r36 slice views, with the 320 ps transition limit on the whole top (estimates): 462 slew buffers, 1,726 hold buffers, 3,277 cells added, 362 resized; route 35,310 / 1,935, DRT-1231 on u_issue_alloc/count[1][27]/SI in pass 3, restarted route stopped at once; no result"
r37,7cacbd6,sge_top,6_eco,0.005,0,0.005,,1477,,"ECO round on the routed top of r34 against the r36 slice views again (estimates): the same repair as r36; route 35,310 / 1,935, DRT-1231 on u_issue_alloc/count[1][27]/SI in pass 3; retry in the same session 36,796 / 3,406 / 2,555 / 1,518 / 1,477, then 1,477 for passes 5 to 30 in the strip centre; route from the legalized database with every signal wire removed started in a new session, unfinished; no result"
r38,00941c8,sge_slice,6_eco,0.015,0,0.006,0,0,9887.1,"rebuilt from an empty build on RTL 5a00ca6: every stage's figures identical to r36's (route 26,927 / 4,582 / 3,577 / 193 / 17 / 5 / 5 / 0, 2,578 s; ECO round 1,760 s, +15.3 ps at SS, +6.0 ps at FF); whole sign-off alone: SIGNOFF OPEN, 21 groups pass; bank_phase, store_after_transfer and ring_reset_copies pass on the RTL and both netlists"
r38,00941c8,sge_top,5_1_grt,-0.731,-1068.957,-0.204,0,,,"rebuilt on RTL 5a00ca6 with TOP_VIEWS=grt, first top placed under the whole-design 320 ps transition limit: placement repair 11,865 buffers in 5,423 nets; tree stage 1,028 s, setup repair to -518.1 ps; global-route stage 8,083 s (first global route 4,295 s, overflow to 0); worst paths: index unit clock-gate enables, distribution bus from the east end to slice 0"
r38,00941c8,sge_top,5_2_route,,,,,0,,"detailed route on twelve threads: clean after 8 passes (50,498 / 10,131 / 7,459 / 394 / 26 / 13 / 13 / 0), 6,631 s with the fill steps, 25.8 GB, 2,985.7 mm, 1,500,759 vias"
r38,00941c8,sge_top,6_final,-0.665,-1349.619,,,0,,"flat timing in the functional mode at SS only (hold -84.4 ps at SS, 51 endpoints); the other mode and corner runs and the whole sign-off did not finish within the session"
r39,51c0c85,sge_slice,6_eco,0.015,0,0.006,0,0,9887.1,"rebuilt from an empty build on RTL 5a00ca6, every figure as r36 and r38; whole sign-off SIGNOFF OPEN, 21 groups pass, bank_phase, store_after_transfer and ring_reset_copies pass on the RTL and both netlists"
r39,51c0c85,sge_top,5_2_route,-0.731,-1068.957,-0.204,0,0,,"rebuilt as r38 with TOP_VIEWS=grt, every stage figure equal to r38's; global-route stage 8,341 s; detailed route clean after 8 passes, 6,604 s, 25.3 GB, 2,985.7 mm, 1,500,759 vias"
r39,51c0c85,sge_top,6_final,-0.665,-1349.619,-0.125,,0,,"flat timing in the functional mode: setup -664.6 ps at SS (4,603 endpoints), -444.0 ps at FF; hold -124.5 ps at FF (594), -84.4 ps at SS (51)"
r40,2e920f4,sge_slice,6_eco,0.015,0,0.006,0,0,9887.1,"rebuilt from an empty build by make's targets with their defaults, every figure as r39; make signoff-slice: SIGNOFF OPEN, 21 groups pass, setup +6.2 ps, hold +6.0 ps"
r40,2e920f4,sge_top,4_cts,-0.518,,,,,,"make top-grt with the default TOP_VIEWS=grt: placement repair and tree as r39 (setup repair to -518.1 ps, 4,445 endpoints, 2,388 hold buffers)"
r40,2e920f4,sge_top,5_1_grt,-0.731,-1068.957,-0.204,0,,,"make top-grt with the default TOP_VIEWS=grt, every figure as r39: first global route no overflow after 30 extra iterations (7,102 s), stage 12,310 s on a slower machine; the detailed route was not run in the session"
