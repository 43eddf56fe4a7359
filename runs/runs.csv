run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,date,note
saone_amo_01_clock_gates,top,synth,,,,,,,uncommitted,2026-12-24,spine 20259 cells and 18964 without buffers and ties
saone_amo_01_clock_gates,top,place,-62.2,-656.0,,,,,uncommitted,2026-12-24,pop paths through HAxp5 from the adder map
saone_amo_02_placed_timing,top,place,54.5,0.0,-5.1,,,40330,286ddfb,2026-12-24,func and bist; hold with ideal clocks; 28 spine chains stitched; area includes the banks
saone_amo_02_placed_timing,top,synth,,,,,,39488,286ddfb,2026-12-24,spine 22585 cells and 21148 without buffers and ties; area includes the banks
amo_bank_01_first_placement,bank,place,1.1,0.0,21.2,678,,,23a267a,2026-12-24,18153 cells at synthesis; overflow from an exploratory global route outside the flow
saone_amo_00_first_placement,top,place,-23.4,-62.7,-4.2,0,,41391,e77e458,2026-12-24,provisional bank model; spine 35059 cells
amo_bank_02_channels,bank,place,-40.1,-1859.8,,0,,2648.2,6c55bed,2026-12-24,global route of the placed bank; channel buffers at the mouths and chains stitched by segment column; 678 overflows before
amo_bank_03_clock_tree,bank,cts,8.3,0.0,10.1,,,,6c55bed,2026-12-24,placement parasitics; memories 40.7 to 45.2 ps early at slow; register skew 21.6 ps; 151 hold buffers
amo_bank_04_route,bank,grt,0.5,0.0,8.4,0,,,6c55bed,2026-12-24,global-route parasitics after repair; -47.1 ps before; 54 hold buffers
amo_bank_04_route,bank,final,3.9,0.0,1.7,0,0,2704.1,6c55bed,2026-12-24,flow extraction; 58 router iterations; utilization 53.4%; views written from this database
amo_bank_05_slew_eco,bank,eco,3.8,0.0,1.7,0,0,2704.5,6c55bed,2026-12-24,flow extraction; 4 nets buffered behind AOI21x1 and OAI22x1; 14 pins over the slew limit before
amo_bank_06_signoff,bank,signoff,3.8,0.0,6.4,,0,2704.5,6c55bed,2026-12-24,SIGNOFF PASS with 27 checks; skew 20.9 ps; IR drop 0.43%; first run failed structure electrical and record
saone_amo_03_clock_tree,top,cts,10.4,0.0,9.9,,,41110,4ff5e0b,2026-12-24,bank flow views; slow WNS and fast hold after repair; 8039 hold buffers; bank port registers within 20 ps of the spine's
saone_amo_03_clock_tree,top,global_route,-7.2,-7.2,9.5,0,,,4ff5e0b,2026-12-24,one pass-through input over its hold buffers; no overflow on M2 to M7
saone_amo_04_route_signoff,top,final,-28.3,-60.5,-3.6,0,0,41135,4a045e0,2026-12-24,flow extraction; 0 router violations after 5 iterations; no ECO yet; top signoff started
saone_amo_04_route_signoff,top,route,-44.3,-154.4,1.7,0,0,41135,uncommitted,2026-12-24,extracted func at SS with fast hold; 9 pass-through inputs over their hold buffers; detailed routing 5047 s on 6 threads
saone_amo_04_route_signoff,top,signoff,-48.9,,-267.7,,772,41135,uncommitted,2026-12-24,SIGNOFF FAIL: 20 passed; ir 17.1% VSS; drc markers all inside the banks; shift hold from the old shift SDC; clock slew 88.8 ps
saone_amo_04_route_signoff,top,signoff_rerun,-48.9,,1.7,,,41135,uncommitted,2026-12-24,structure crossings constrained exceptions and hold pass after the configuration and SDC fixes; only emptied pending rows fail there
saone_amo_05_grid_station_eco,top,cts,12.4,0.0,9.7,,,,26cf1e7,2026-12-24,south station 121 ps early; 4209 hold buffers; banks within -8.2 to +13.0 ps at SS
saone_amo_05_grid_station_eco,top,global_route,9.9,0.0,1.2,0,,,26cf1e7,2026-12-24,no overflow; 908 cells added by the repairs
saone_amo_05_grid_station_eco,top,final,-4.7,-4.8,2.1,0,0,,26cf1e7,2026-12-24,flow extraction before the ECO; detailed routing 3749 s on 10 threads
saone_amo_05_grid_station_eco,top,signoff,-4.7,,0.9,,772,,26cf1e7,2026-12-24,before the ECO; 24 passed; IR 2.40% VDD 1.59% VSS; slew 10 pins at SS; drc markers are memory grid pads
saone_amo_05_grid_station_eco,top,eco,2.9,0.0,3.8,0,0,,26cf1e7,2026-12-24,flow extraction after the ECO stage; every wire rerouted; 5 pins over the slew limit
saone_amo_05_grid_station_eco,top,signoff_eco,2.9,,5.9,,772,,2a0ac75,2026-12-24,after the ECO; 26 passed; only electrical (5 slew pins) and the drc tool rows open; recorded
saone_amo_06_slew_buffers,top,eco,1.0,0.0,5.1,0,0,,fa259ab,2026-12-24,flow extraction after the ECO stage; 33 nets buffered beside their drivers; no pin over the slew limit; detailed routing 2958 s on 12 threads
saone_amo_06_slew_buffers,top,signoff,1.0,,5.1,,772,,fa259ab,2026-12-24,27 passed; electrical passes; only the drc tool rows open; IR 2.40% VDD 1.59% VSS; recorded
saone_amo_06_slew_buffers,top,flat,3.8,0.0,5.1,,,,b78487f,2026-12-24,flat timing on both levels' sign-off SPEFs; bank port registers +4.1 to +27.2 ps from the spine's at SS
clean_rebuild_07,bank,signoff,3.8,,6.4,,0,,ca69c4c,2026-12-24,make signoff THREADS=8 from a fresh checkout; SIGNOFF PASS; netlists and views identical to amo_bank_06
clean_rebuild_07,top,signoff,1.0,,5.1,0,772,,ca69c4c,2026-12-24,same run; SIGNOFF OPEN with only the drc tool rows; netlist and DEF identical to saone_amo_06; scripts pass
signoff_08_survivors,bank,signoff,3.8,,6.4,,0,,8fa5f29,2026-12-24,layout of amo_bank_06; bank bench added as extra bench; mutants 30 of 30 and 20 of 20; SIGNOFF PASS
signoff_08_survivors,top,signoff,1.0,,5.1,0,772,,8fa5f29,2026-12-24,layout of saone_amo_06; held-completion timing in the bench; mutants 30 of 30 and 20 of 20; SIGNOFF OPEN with only the drc tool rows
signoff_09_memory_lef,top,drc,,,,,772,,822f4f1,2026-12-24,drc alone with the memories' LEF named in the top's configuration; same 768 M4.W.3 and 4 M4.S.2 markers
signoff_09_memory_lef,top,drc,,,,,494,,822f4f1,2026-12-24,drc alone with --seed 1 on the GDS of saone_amo_06; only the memory pad rules fail, every marker inside a memory
signoff_09_memory_lef,top,drc,,,,,804,,822f4f1,2026-12-24,drc alone with --seed 2 on the GDS of saone_amo_06; only the memory pad rules fail, every marker inside a memory
signoff_09_memory_lef,top,drc,,,,,768,,822f4f1,2026-12-24,drc alone with --seed 3 on the GDS of saone_amo_06; only the memory pad rules fail, every marker inside a memory
clean_rebuild_09,bank,signoff,3.8,,6.4,,0,,841b002,2026-12-25,make signoff THREADS=8 from a fresh checkout; SIGNOFF PASS; netlists and views identical to amo_bank_06
clean_rebuild_09,top,signoff,1.0,,5.1,0,772,,841b002,2026-12-25,same run; SIGNOFF OPEN with only the drc tool rows; scripts pass; stopped when the last script started the top again from synthesis (stale stage stamps)
clean_rebuild_10,bank,signoff,3.8,,6.4,,0,,695560e,2026-12-25,make signoff THREADS=8 from a fresh checkout in 3 h 44 min; SIGNOFF PASS; final netlist identical to amo_bank_06
clean_rebuild_10,top,signoff,1.0,,5.1,0,772,,695560e,2026-12-25,same run; each stage once; SIGNOFF OPEN with only the drc tool rows; every script passes; final netlist and DEF identical to saone_amo_06
saone_amo_07_scan_by_gate,top,grt,12.8,0,17.8,0,,,65f87ea,2026-12-25,spine chains kept together by clock gate; 655 hold buffers after the tree against 4234
saone_amo_07_scan_by_gate,top,eco,-6.5,-14.7,8.1,0,0,,uncommitted,2026-12-25,first ECO run at a setup margin of 5 ps; the full reroute lost 12.3 ps on the wake merge
saone_amo_07_scan_by_gate,top,signoff,15.6,0,6.6,0,772,4491,65f87ea,2026-12-25,ECO repaired to 20 ps; 1307 hold buffers (102 on scan inputs) against 5144; 27357 cells; SIGNOFF OPEN with only the drc tool rows; every script passes
clean_rebuild_11,bank,signoff,3.8,,6.4,,0,,0ed306c,2026-12-25,make signoff THREADS=8 from a fresh checkout in 4 h 5 min; SIGNOFF PASS; final netlist identical to amo_bank_06
clean_rebuild_11,top,signoff,15.6,0,6.6,0,772,4491,0ed306c,2026-12-25,same run; SIGNOFF OPEN with only the drc tool rows; every script passes; final netlist identical to saone_amo_07
saone_amo_08_port_leaves,top,cts,,,,,,,24e68f2,2026-12-25,north station on its own net at the mean and late port-register leaves rehung; port registers -30.6 to +15.5 ps from the mean without the scan ends; 817 hold buffers
saone_amo_08_port_leaves,top,grt,11.0,0,15.9,0,,,24e68f2,2026-12-25,no overflow; fast hold +9.4 ps
saone_amo_08_port_leaves,top,signoff,8.3,0,2.3,0,672,4482,24e68f2,2026-12-25,SIGNOFF FAIL on port skew 56.2 ps at a scan chain end the leaf step left out; hold +2.3 ps at FF south to north station; taken back in 5d9730b
saone_amo_09_port_leaves_all,top,cts,,,,,,,0ef0de9,2026-12-25,leaf step counts the scan ports too; 5 leaves rehung; 1125 port registers -30.6 to +35.7 ps from the mean; 825 hold buffers
saone_amo_09_port_leaves_all,top,grt,13.4,0,16.6,0,,,0ef0de9,2026-12-25,no overflow; fast hold +8.9 ps
saone_amo_09_port_leaves_all,top,signoff,21.2,0,6.5,0,672,4484,0ef0de9,2026-12-25,ECO hold margin 10 ps; port skew 38.9 ps against 49.9; 1202 hold buffers; 27255 cells; SIGNOFF OPEN with only the drc tool rows; every script passes
saone_amo_09_port_leaves_all,top,drc,,,,,1120,,8424809,2026-12-25,drc draw --seed 4 on the same GDS; only the memory pad rules; every marker inside a memory
saone_amo_09_port_leaves_all,top,drc,,,,,1192,,8424809,2026-12-25,drc draw --seed 5 on the same GDS; only the memory pad rules; every marker inside a memory
saone_amo_09_port_leaves_all,top,drc,,,,,920,,ff730df,2026-12-25,drc draw --seed 6 on the same GDS; only the memory pad rules; every marker inside a memory
saone_amo_09_port_leaves_all,top,drc,,,,,962,,ff730df,2026-12-25,drc draw --seed 7 on the same GDS; only the memory pad rules; every marker inside a memory
saone_amo_09_port_leaves_all,top,drc,,,,,440,,ff730df,2026-12-25,drc draw --seed 8 on the same GDS; only the memory pad rules; every marker inside a memory
saone_amo_09_port_leaves_all,top,drc,,,,,554,,ff730df,2026-12-25,drc draw --seed 9 on the same GDS; only the memory pad rules; every marker inside a memory
clean_rebuild_12,bank,signoff,3.8,,6.4,,0,,c682f02,2026-12-25,make signoff THREADS=8 from a fresh checkout in 3 h 24 min; SIGNOFF PASS; final netlist identical to amo_bank_06
clean_rebuild_12,top,signoff,21.2,0,6.5,0,672,4484,c682f02,2026-12-25,same run; SIGNOFF OPEN with only the drc tool rows; every script passes; final netlist identical to saone_amo_09
signoff_10_mutant_draws,bank,mutants,,,,,,,7360891,2026-12-25,mutants --seed 1 to 3 on the new benches: 28 29 and 30 of 30; 20 of 20 each; 3 survivors left with reasons (one mutant drawn twice)
signoff_10_mutant_draws,top,mutants,,,,,,,7360891,2026-12-25,mutants --seed 1 to 3 on the new benches: 29 of 30 each; 19 20 and 20 of 20; 4 survivors left with reasons
signoff_10_mutant_draws,bank,signoff,3.8,,6.4,,0,,149037e,2026-12-25,full signoff with the new benches on the layout of amo_bank_06; mutants 30 of 30 and 20 of 20; coverage 100 and 100; SIGNOFF PASS
signoff_10_mutant_draws,top,signoff,21.2,0,6.5,0,672,4484,149037e,2026-12-25,full signoff with the new benches on the layout of saone_amo_09; mutants 30 of 30 and 20 of 20; coverage 98.8 and 98.7; SIGNOFF OPEN with only the drc tool rows
signoff_10_mutant_draws,bank,mutants,,,,,,,333066b,2026-12-25,mutants --seed 4 and 5: 29 and 28 of 30; 20 and 19 of 20; survivors in the free-map search and reset terms
signoff_10_mutant_draws,top,mutants,,,,,,,333066b,2026-12-25,mutants --seed 4 and 5: 25 of 30 (fails the 85% bar) and 27 of 30; 18 and 20 of 20; survivors in the BIST quiet check and setup refusal during a walk among others
signoff_10_mutant_draws,bank,mutants,,,,,,,001ab25,2026-12-25,after the free-map tests: default 30 of 30 and 20 of 20; seeds 1 to 5 at least 28 of 30 and 19 of 20
signoff_10_mutant_draws,top,mutants,,,,,,,001ab25,2026-12-25,after the setup refusal test: default 30 of 30 and 20 of 20; seed 4 still 25 of 30 (fails the 85% bar); seeds 3 and 5 29 and 27 of 30
signoff_11_merge_and_drain_tests,top,mutants,,,,,,,20d55d8,2026-12-26,after the merge order and drain tests: default 30 of 30 and 20 of 20; seeds 1 to 5 at least 26 of 30 and 19 of 20 (seed 4 26 of 30 passes the 85% bar)
signoff_11_merge_and_drain_tests,bank,mutants,,,,,,,74e0647,2026-12-26,after the reset in a March element: default 30 of 30 and 20 of 20; seeds 1 to 5 at least 28 of 30 and 19 of 20
signoff_11_merge_and_drain_tests,top,drc,,,,,,,74e0647,2026-12-26,drc again with version 1.6d: default draw 668 M4.W.3 and 4 M4.S.2; seeds 10 to 15 490 to 1046 markers; all inside memories
signoff_12_drc_windows,top,drc,,,,,,,5b0b735,2026-12-26,drc tried again with version 1.6d: default draw 668 M4.W.3 and 4 M4.S.2; seeds 16 to 26 41 to 44 and 61 to 64 352 to 1096 markers of the same rules all inside memories; 430 of 529 windows drawn over 32 draws
signoff_12_drc_windows,bank,drc,,,,,0,,5b0b735,2026-12-26,drc --seed 4 to 15 pass; 78 of 99 windows drawn over 16 draws; 20 of the 21 undrawn hold no logic cell
clean_rebuild_13,bank,signoff,3.8,,6.4,,0,,5b0b735,2026-12-26,make signoff THREADS=8 from a fresh checkout in 3 h 44 min with the final benches; SIGNOFF PASS; final database identical to amo_bank_06
clean_rebuild_13,top,signoff,21.2,0,6.5,0,672,4484,5b0b735,2026-12-26,same run; SIGNOFF OPEN with only the drc tool rows; every script passes; final database identical to saone_amo_09
signoff_13_drc_draws,top,drc,,,,,,,5754951,2026-12-26,drc tried again with version 1.6d: default draw 668 M4.W.3 and 4 M4.S.2; seeds 4 5 27 to 40 and 45 to 57 166 to 1206 markers of the same rules all inside memories; 503 of 529 windows drawn over 59 draws
signoff_13_drc_draws,bank,drc,,,,,0,,5754951,2026-12-26,drc --seed 1 to 3 and 16 to 18 pass; still 78 of 99 windows over 19 draws; the top's draws over the four placements reach every part of the other 21
signoff_14_drc_retry,top,drc,,,,,,,41723f7,2026-12-26,drc tried again with version 1.6d: default draw 668 M4.W.3 and 4 M4.S.2; seeds 58 to 60 65 66 504 to 1084 markers of the same rules all inside memories; 504 of 529 windows drawn over 64 draws
saone_amo_10_clock_leaves,top,signoff,20.4,0,4.2,0,672,4486,c2f966f,2026-12-26,ECO splits 3 clock leaves and 1 delay net over 52 ps at SS (uncommitted on c2f966f); clock pin slew at SS 65.0 to 56.8 ps; SIGNOFF FAIL on one scan input at 322.5 ps of slew after the reroute
saone_amo_10_clock_leaves,top,signoff,18.0,0,6.4,0,672,4491,bcc2ce6,2026-12-26,ECO buffers routed nets within 50 ps of the slew limit (69 nets); clock pin slew 49.1 ps top and 56.8 ps banks at SS and 43.1 ps at TT; port skew 38.0 ps; 27299 cells; SIGNOFF OPEN with only the drc tool rows; every script passes
saone_amo_10_clock_leaves,top,drc,,,,,,,bcc2ce6,2026-12-26,default draw and seeds 4 5 6 7 11 36 9 on the new GDS; only the memory pad rules; every marker inside a memory; 247 of 529 windows
saone_amo_10_clock_leaves,top,drc,,,,,,,f5069f9,2026-12-26,seeds 19 23 39 on the new GDS; only the memory pad rules; every marker inside a memory; 298 of 529 windows
clean_rebuild_14,bank,signoff,3.8,,6.4,,0,,76593b8,2026-12-27,make signoff THREADS=8 from a fresh checkout in 3 h 54 min; SIGNOFF PASS; final database identical to amo_bank_06
clean_rebuild_14,top,signoff,18.0,0,6.4,0,672,4491,76593b8,2026-12-27,same run; SIGNOFF OPEN with only the drc tool rows; every script passes; route ECO and final databases identical to saone_amo_10
signoff_15_drc_draws,top,drc,,,,,,,8bf5ed3,2026-12-27,23 more draws on the GDS of saone_amo_10 (seeds 35 42 50 61 26 63 47 37 45 53 44 66 13 52 27 30 15 49 18 38 22 25 41); 438 to 1206 markers of the memory pad rules only all inside memories; 476 of 529 windows
signoff_16_drc_draws,top,drc,,,,,,,f28557e,2026-12-27,default draw again with version 1.6d (668 and 4 markers as before) and 30 more draws on the GDS of saone_amo_10 (seeds 8 10 12 14 16 17 20 21 24 28 31 33 40 43 48 51 54 56 57 64 and new seeds 67 to 76); 166 to 1080 markers of the memory pad rules only all inside memories; 512 of 529 windows
signoff_17_drc_draws,top,drc,,,,,,,354ac42,2026-12-27,default draw again with version 1.6d (668 and 4 markers as before) and 28 more draws on the GDS of saone_amo_10 (new seeds 77 to 88 and 93 to 108); 304 to 1222 markers of the memory pad rules only all inside memories; 523 of 529 windows
saone_amo_11_chain_ends,bank,signoff,3.8,,6.4,,0,,c484315,2026-12-27,make signoff THREADS=8 from an empty build; bank rebuilt to the layout of amo_bank_06; SIGNOFF PASS 28 passed
saone_amo_11_chain_ends,top,place,54.7,0.0,,,,,c484315,2026-12-27,func and bist; scan_in[91] and scan_out[91] timed against pclk; port-clocks passes on the placed netlist in every mode
saone_amo_11_chain_ends,top,repair,14.7,0.0,15.6,,,,c484315,2026-12-27,slow corner; fast hold 10.0; 827 cells added
saone_amo_11_chain_ends,top,grt,10.7,0.0,-0.5,0,,,c484315,2026-12-27,slow corner; fast hold 3.4; the hold miss is scan_in[75] to a clk chain's first flop in func; 383 cells added
saone_amo_11_chain_ends,top,chain-end-early,,,149.2,,,,7840675,2026-12-27,shift hold at scan_out[91] on the global-routed top with estimated wires: SS +149.2 and FF +64.8 against pclk; -132.2 and -79.7 against clk without the hold exception
saone_amo_11_chain_ends,top,route,15.6,,17.7,,0,,c484315,2026-12-27,slow corner on the ECO stage's extraction before its repairs; fast hold 5.8; 5 pins over the slew limit (334.1 ps); detailed route 9026 s at 8 threads
saone_amo_11_chain_ends,top,chain-end-routed,,,145.2,,,,7840675,2026-12-27,shift hold at scan_out[91] on the routed top before the ECO stage: SS +145.2 and FF +63.2 against pclk; -107.4 and -67.6 against clk without the hold exception; scan_in[91] +39.3 and +11.6
saone_amo_11_chain_ends,top,eco,15.3,0.0,6.0,,0,,c484315,2026-12-28,fast hold at FF; slow hold 16.7; 70 nets buffered, 4 clock nets split, 119 cells added or resized, 28438 nets routed again in 11717 s at 8 threads
saone_amo_11_chain_ends,top,signoff,15.3,0,6.0,0,672,4492,c484315,2026-12-28,SIGNOFF OPEN with only the drc tool rows after a run with --record (excepted endpoints 366 to 354); port skew 41.7 ps; IR 2.40% VDD; every script passes
saone_amo_11_chain_ends,top,chain-end-hold,,,147.7,,,,c484315,2026-12-28,shift hold at scan_out[91] on the signed-off top: SS +147.7 and FF +64.1 against pclk; -100.2 and -64.3 against clk without the hold exception; scan_in[91] +40.0 and +12.0
saone_amo_11_chain_ends,top,drc,,,,,,,c484315,2026-12-28,default draw and seeds 36 39 on the new GDS; only the memory pad rules (668/4, 1048/4, 588/0 markers) all inside memories; 168 of 529 windows
