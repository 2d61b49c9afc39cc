run,commit,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC,cell area (um2),record
R01,e57ed6d,"synthesis at C = 3, 4, 5",,,,,,"12,158 at C = 4",r01_first_synthesis.rst
R02,15cddae,RTL bench and mutants,,,,,,,r02_synthesis_reading.rst
R03,8ea38c8,"synthesis at C = 3, 4, 5",+110.4 without dc2 at 600 ps; -310.2 with the project's recipe,0; -95.4,,,,"11,614 at C = 4",r03_rtl_timing.rst
R04,a4f5eba,"global placement (timing-driven), stopped",,,,,,,r04_timing_driven_placement.rst
R05,27c5f45,placement (func and shift at SS),-356.2,-74.0,-0.9,,,"13,863 placed",r05_first_placement.rst
R06,27c5f45,placement (func and shift at SS),-318.5,-26.0,-6.9,,,"13,920 placed",r06_sample_stage_fences.rst
R07,27c5f45,"synthesis at C = 3, 4, 5",,,,,,"11,591 at C = 4",r07_column_counts.rst
R08,27c5f45,placement (func and shift at SS),-83.6,-1.8,-7.0,,,"13,792 placed",r08_timing_driven_round.rst
R09,665757b,"RTL freeze: bench, coverage, mutants",,,,,,,r09_rtl_freeze.rst
R10,665757b,placement (func and shift at SS),-74.3,-1.6,-6.9,,,"11,605 synthesized",r10_frozen_placement.rst
R11,3156284,clock tree (func and shift at SS and FF),-223.2,-4.67,+2.9,,,,r11_first_clock_tree.rst
R12,665757b,placement with setup repair (func and shift at SS),-4.7,-0.016,-6.9,,,"11,605 synthesized",r12_placement_repair.rst
R13,a603585,clock tree with delay cells for hold (scratch run on the R12 placement),+3.0 (estimated),,+9.9 (estimated),,,,r13_hold_delay_cells.rst
R14,3034a96,"placement, clock tree and global route (func at SS and FF)",-114.1,-12.30,-3.8,0,,,r14_first_global_route.rst
R15,fcc5dc5,"bench, mutants and proofs of two survivors",,,,,,,r15_mutants.rst
R16,b0a12b3,"detailed route, fill, GDS and views (func and shift at SS and FF, extracted)",-89.6,-7.38,-4.6,0,0,,r16_first_routed_block.rst
R17,b0a12b3,"whole sign-off run, both modes, SS/TT/FF (R16 database)",-89.6,-6.51,+0.9,0,248 M6.W.2,"14,781 cells",r17_first_signoff.rst
R18,92cfcc3,"closure pass: placement to detailed route and finish without the ECO stage, whole sign-off run",-204.8,-24.20,-23.3,0,0 (router),"85,262 synthesized",r18_closure_pass.rst
R19,d56ee24,"proofs for the column-3 first-valid-stage survivor (SymbiYosys)",,,,,,,r19_mutant_column3.rst
R20,17fe3df,"static drop of the R17 and current grids on one placement (own PSM analysis)",,,,,,,r20_ir_drop.rst
R21,17b7b54,"trial: ECO detailed route in a fresh session on the R18 ECO database (segmentation fault while loading guides)",,,,,,,r21_r23_closure_trials.rst
R22,17b7b54,"trial: lifting late port-register leaves in the tree stage on the R18 placement (not used)",,,,,,,r21_r23_closure_trials.rst
R23,c0c918e,"trial: repair at global route on the R18 tree (GR estimate -157.8 to -9.8 ps setup)",-9.8,,-27.0,0,,,r21_r23_closure_trials.rst
R24a,df90084,"release run with M8 pitch 7.2 um: global placement diverged in the west sample fence (GPL-0307)",,,,,,,r24_second_closure_run.rst
R24b,4846a68,"as R24a with placer step factor 1.03: diverged again",,,,,,,r24_second_closure_run.rst
R24c,bdae72b,"second closure run from a clean clone: global route overflowed (5,680) in the east sample fence, where fence joining had drawn the sample bus repeaters",,,,5680,,,r24_second_closure_run.rst
R24d,828e2f1,"second closure run: placement to detailed route and finish with repair at global route, whole sign-off run",-13.5,-0.01,+8.6,0,0,"15,643",r24_second_closure_run.rst
R25,543cacb,"release run from a clean clone (flow 8e96f01): R24d routed block with the threshold swap on the routed database, whole sign-off run and own checks",+14.7,0,+8.6,0,0,"15,643",r25_release.rst
R26a,87bf004,"ECO stage (repair, incremental global and detailed route at 4 threads) and threshold swap on R25's routed database, scratch: slew misses at SS 1,314 to 233 pins (R25: 712), setup +10.0 ps by the flow",+10.0,,+8.4,,0,,r26a_eco_trial.rst
R26,36ee62e,"closure run from a clean clone (flow 25334c3, swap stage from 3f53e53): M8 pitch 10.8 um, ECO stage stopped in detailed route with DRT-1231, swap on the routed database, whole sign-off run (OPEN: electrical) and own checks",+6.0,0,+2.5,0,0,"15,653",r26_closure_run.rst
R26c,25334c3,"trial, scratch: R26 ECO database with every wire taken off, routed globally and in detail from empty at 8 threads (0 violations, 34 min), then the threshold swap: slew misses at SS 693 to 171 pins against R26, setup -15.1 ps by the flow",-15.1,,-2.2,0,0,,r26c_eco_full_route.rst
R27a,25334c3,"trial, scratch: R26 ECO repair database with every signal wire taken off and the guides kept, detailed route at 8 threads (0 violations, 26 min), then the swap: slew misses at SS 85 pins by the flow (R26c: 171), setup -9.7 ps by the flow",-9.7,,-2.1,,0,,r27_trials.rst
R27b,25334c3,"trial, scratch: global route of R26's tree database with M6 and M7 at 0 capacity adjustment: sample bus 54.1% in its band (28.5%), 781,715 um of wire (813,648), setup -13.6 ps after the repair rounds",-13.6,,+10.0,0,,,r27_trials.rst
R27c,25334c3,"trial, scratch: R27b with a region adjustment on M2 and M4 over the sample band: 42.6% in the band and a misread M2 capacity, not used",,,,0,,,r27_trials.rst
R27d,c4a505b,"trial, scratch: ECO repair session on R26's routed database with a setup round that may remove buffers: setup +6.9 ps after the repair (-5.9 ps without)",+6.9,,+2.3,,,,r27_trials.rst
R27e,c4a505b,"trial, scratch: ECO repair with a buffer in front of the far loads of slow clock trunks: setup -25.6 ps and hold -22.4 ps at once, stopped",-25.6,,-22.4,,,,r27_trials.rst
R27f,c4a505b,"trial, scratch: ECO repair with a twin of the slow trunks' drivers: setup -12.0 ps and hold -7.6 ps at once (from -12.0 and -8.7), stopped in the slew repair",-12.0,,-7.6,,,,r27_trials.rst
R27,1428c72,"closure run from a clean clone (flow ad672de, ECO stage from 1428c72): M6 and M7 whole at global route, ECO stage with the route along kept guides, whole sign-off run (FAIL: slack -0.1 ps on one endpoint, record; OPEN: electrical 33 pins at SS) and own checks",-0.1,-0.0001,+9.1,0,0,"15,712",r27_closure_run.rst
R28,8e2e305,"closure run from a clean clone (placement at b1bfc11, make final at f435b90, ECO split from 8e2e305): trunk twins in the tree stage, whole sign-off run with --record (OPEN: electrical, 19/4/6 slew pins at SS/TT/FF, worst 82.2 ps) and own checks (clock report fails on layers only)",+8.6,0,+9.7,0,0,"15,686",r28_closure_run.rst
R29a,8e2e305,"trial, scratch: a second ECO round on R28's swapped database, then the swap's func session: slew misses at SS 27 to 9 pins by the flow, setup +10.3 ps by the flow, route 0 violations in 34 min at 6 threads",+10.3,,+2.6,,0,,r29a_second_eco_round.rst
S30,4cb7dcb,"trial, scratch: two ECO rounds (the second keeps the unchanged wires) and the wider split on R28's routed database, run to the hand-off views; signoff --only electrical,slack: every slew item passes, setup +6.7 ps, hold +11.3 ps",+6.7,,+11.3,,0,,s30_two_eco_rounds.rst
R30,4cb7dcb,"closure run from a clean clone (make route at ca5148f, make final at 4cb7dcb): two ECO rounds, the second keeping the unchanged wires, and the wider split; whole sign-off run with --record: SIGNOFF PASS, 28 passed (slew 0/0/0 pins at SS/TT/FF, worst 74.0 ps); own checks pass but the clock report's layers (34 of 165 trunk nets off M6 and M7)",+6.7,0,+11.3,0,0,"15,699",r30_closure_run.rst
S31,5e1f474,"trial, scratch: the grid's M5-to-M8 via stacks held to three rows of cuts instead of seven, rebuilt from synthesis to the views: 0 of 165 trunk nets with guides off M6 and M7 at global route (R30: 6), 20 nets and 16.1 um of off-layer trunk wire on the final database (R30: 34 nets); signoff --only physical and timing groups: IR VDD 3.10% fails (R30: 2.22%), slew and slack pass; not taken",+4.7,,+11.3,0,0,,s31_via_stack_rows.rst
S32,28fb5b9,"trials, scratch, on S31's databases: leaf guides moved from M6/M7 to M4/M5 before detailed route (15 of 781 leaf nets still on M6); a detailed route held to M2-M5 (stopped, DRT-0415); the 20 off-layer trunk nets routed again with every other wire kept (15 of 165 left, jogs of 0.1 to 0.4 um); none taken",,,,,0,,s32_clock_net_reroutes.rst
R31,28fb5b9,"closure run from a clean clone (make final at b79b013): core grid stacks of three rows of cuts, macro grid stacks of seven; whole sign-off run with --record: SIGNOFF PASS, 28 passed, IR VDD 2.23%; own checks pass but the clock report layers (15 of 165 trunk nets, 15.5 um, off M6 and M7; 18 leaf nets on M6, each over a macro); grid kept",+6.3,0,+11.3,0,0,"15,701",r31_closure_run.rst
R32,a204b7a,"closure run from a clean clone (make final at a204b7a): leaves whose clock pins lie on both sides of a macro split by a twin of their buffer (21); whole sign-off run with --record: SIGNOFF PASS, 28 passed; own checks pass but the clock report trunk layers (16 of 172 trunk nets, 15.7 um, off M6 and M7); 0 of 802 leaf nets on M6 (R31: 18); axi_clk balanced 47 ps late at the tree stage",+5.7,0,+11.2,0,0,"15,719",r32_closure_run.rst
S33,b79b013,"trial, scratch, on R31's route.odb: the 15 leaf nets on M6 routed again on M2-M5 with every other net held as special wiring; the first pass's 66 shorts lie on M4 over the register-file macros, where every one of those nets crosses; not taken, the cause leads to R32's split",,,,,,,r31_closure_run.rst
S34,a204b7a,"trial, scratch: R32's tree stage rerun to its axi_clk balancing with each round printed: the first root buffer moves the mean arrival by 8.7 ps, the first round adds 14 and overshoots by 3 buffers; cause recorded, not mended",,,,,,,r32_closure_run.rst
S35,5c8b966,"trial, scratch: R32's stages rerun from a clean clone to the route stage (the same tree lines; route.odb 16 of 172 trunk nets off M6/M7), and its placement given to the tree stage of 2691908: 12 root buffers on axi_clk, mean arrival 2.6 ps before clk's at SS",,,,,0,,s35_s36_trunks_first.rst
S36,2691908,"trial, scratch, with runs/s36/trunks_first.patch applied to 2691908, on S35's grt_tracks.odb: the clock trunks routed in detail alone first, the other nets' guides set aside (runs/s36/trunks_first.patch): 15 of 172 trunk nets still jog through M5/M4 with no signal wire on M6/M7 (longest 0.448 um); the jogs are the router's own; not taken",,,,,,,s35_s36_trunks_first.rst
R33,2691908,"closure run from a clean clone (make final at 2691908): axi_clk root buffers balanced from a chained buffer's delay (12 buffers; mean arrivals 5.8 ps apart at SS, R32 60.3 ps); whole sign-off run with --record: SIGNOFF PASS, 28 passed; own checks pass but the clock report layers (16 of 169 trunk nets, 17.3 um, off M6/M7; 1 leaf net with 0.5 um on M6)",+6.9,0.0,+10.8,0,0,15718.5,r33_closure_run.rst
S37,8b2479f,"trial, scratch, on R33's eco2.odb: the tree-layer stage with bars on M4/M5 for trunks and M6/M7 for leaves, clear of the spacing only (the form that 8b2479f keeps): one round left 0 of 17 tree nets off their layers and 0 routing violations; 43 nets' wires changed; own clock report layers pass on its database",,,,,0,,s37_tree_layers.rst
S37b,8196731,"trial, scratch, on R33's eco2.odb: bars that also keep the end-of-line keep-out of the next track (M5 for trunks, M6 for leaves): 2 trunk nets jogged through the gaps after one round; stopped in its second round; not taken",,,,,,,s37_tree_layers.rst
S39,2691908,"reading, no run: where R33's sample-bus wire outside its M6 band lies (runs/s39): about 14,400 um within 1 um of a pin, 4,800 um on M6 above the band, the rest on M2-M5 below it; 372 M6 tracks in the band clear of supply pads for 257 signals",,,,,,,
R34,8b2479f,"closure run: R33's clean clone updated to 8b2479f, make final reran the tree-layer stage and every stage after it; whole sign-off run with --record: SIGNOFF PASS, 28 passed; every own check passes, the clock report included (0 of 169 trunk nets off M6/M7, 0 of 802 leaf nets off M2-M5)",+9.7,0.0,+10.6,0,0,15718.5,r34_closure_run.rst
R35,1a7a61e,"make final from an empty build folder, started at 8196731 and updated to 8b2479f and 1a7a61e before the first stage that reads what each changed; stopped at the hand-off views at landing: its stage lines match R33's through the ECO stage and R34's from the tree-layer stage on; no sign-off run",,,,,0,,r34_closure_run.rst
S40,49bfcb0,"trial, scratch, on R36's route.odb: the clock-port stage gave clk's port (101.6 ps at SS on the placement estimate, 76.9 ps routed after the ECO rounds of R36's first pass) a BUFx24 at its pin, 43.8 ps after it; axi_clk (57.6 ps) left; 2 nets rerouted, 0 routing violations; axi_clk to clk hold at FF from +0.6 to -6.9 ps on the estimate, so the stage was moved ahead of the ECO stage (fcb2dd7)",,,,,0,,r36_closure_run.rst
S41,109f9da,"trial, scratch, func session of the threshold swap on R36's first ECO database: the driver of the leaf whose 10 clock pins read 40.1 to 40.8 ps at SS (BUFx16f) swapped to SLVT, the 10 pins leave the violator list, setup +10.4 ps and hold +0.8 ps (flow's figures) as before the slew rounds",,,,,,,r36_closure_run.rst
R36,109f9da,"make final from an empty build folder at 8d73b27 (aligner left range 19, SRAM BUFx24, leaf target 36 ps), updated to fcb2dd7 (clock-port stage ahead of the ECO stage) and 109f9da (swap of slow leaf drivers) before the stages that read them; the tree-layer stage then ran five more times with its later forms (9ee18fe to 3c7d67c): the leaf guide box cleared the M6 short over a 256x34 bank, and no mend moved a wire off the M6 spacing beside one VDD via pad left by the second ECO route (1 to 3 violations); given up for R37, no swap, finish or sign-off",,,,0,1,,r36_closure_run.rst
R37,3c7d67c,"make final of the current RTL and flow from an empty build folder, started at f57ddf8 and updated to df1b780 (tree stage moves a leaf buffer across a macro) and 08c2ba0 (tree-layer stage; flow otherwise as 3c7d67c, whose stage acts the same with no violation left); whole signoff run SIGNOFF FAIL, 27 passed, electrical failed: 118 data pins over 75 ps at SS on the west sample stage; clock pins within 40 ps at SS, TT and FF (38.4 ps worst, the 256x34 pins 20.2 to 21.0 ps at SS); own clock report fails on 8 trunk nets off M6/M7 and clk port registers at FF (25.4 ps)",+10.1,0.0,+9.6,0,0,"15,784.1",r37_closure_run.rst
S42,08c2ba0,"trial, scratch, R37's second ECO round's repair session run again with each new cell's position logged around legalization: of 261 new cells, 140 placed inside the sample fences and 132 of them moved 5 um or more (load_slew36311 28.2 um, from beside its west sample flop to beyond the fence's north edge); decided the fence join of cb4b8bf",,,,,,,s42_s44_eco_and_trunk_trials.rst
S42b,5fa4441,"trial, scratch, the same session with the split buffer sized up while its net reads over the target: the out_pass clock gates' SE net took a BUFx12f (55.2 ps on the estimate, 93.2 ps with R37's BUFx4f), setup after the split -20.7 ps as before",,,,,,,s42_s44_eco_and_trunk_trials.rst
S43,cb4b8bf,"trial, scratch, tree-layer stage on R37's eco2.odb with M2 to M5 barred along the trunks: 80 violations into the seventh stubborn-tile pass, past 33 GB, stopped by the kernel (out of memory); not taken (2264549)",,,,,,,s42_s44_eco_and_trunk_trials.rst
S44,2264549,"trial, scratch, tree-layer stage on R37's eco2.odb with M2 and M3 barred only around the trunks' pieces on them, grown by 1 um: 0 violations and 8 tree nets off their layers after each of two rounds, as R37; not taken",,,,,,,s42_s44_eco_and_trunk_trials.rst
R38,5fa4441,"closure run: R37's build folder through the clock-port stage, ECO stage's three rounds again (rounds 1-2 at cb4b8bf, round 3 at 5fa4441), tree-layer stage left out after DRT-1231 (VT_SOURCE=eco3), swap, finish, views; whole sign-off run with --record: SIGNOFF PASS, 28 passed; own clock report fails on tree layers (25 trunks, 2 leaves) and clk port registers at FF (25.9 ps)",+10.3,,+11.2,0,0,"15,772",r38_closure_run.rst
S45,2264549,"trial, scratch, tree-layer stage on R38's eco3.odb with a DRT-1231 retry (the named pin's net loses its wires): passed the stop, 102 routing violations left after each round; not taken (runs/s45)",,,,,,,r38_closure_run.rst
S46,0eb8233,"trial, scratch, tree-layer stage at 0eb8233 on R38's eco3.odb: DRT-1231 on the same SE pin in the second pass, round not taken, the input database written unchanged (cmp equal), exit 0 in 17 min; taken",,,,,,,s46_s49_tree_layer_trials.rst
S47,0eb8233,"trial, scratch, trunk bars only within 2 um of the pieces off their layers (M4 7,509, M5 5,098): 256 then 67 violations, the same DRT-1231; not taken",,,,,,,s46_s49_tree_layer_trials.rst
S48,0eb8233,"trial, scratch, S47 with the DRT-1231 retry: passed the stop, 62 violations after ten passes (60 against the bars), 7 tree nets off their layers; not taken",,,,,,,s46_s49_tree_layer_trials.rst
S49,a471423,"trial, scratch, the flow's bars, the retry and a route without the bars: 102 violations with the bars (92 against an obstruction); the route without the bars was cut off when the machine was shut down; no result (runs/s49)",,,,,,,s46_s49_tree_layer_trials.rst
R39,a471423,"closure run: make final from an empty build folder in a clean clone (4 h 34 min), every ECO round and the tree-layer stage (two rounds taken, 28 tree nets off their layers before, 5 trunks after); whole sign-off run with --record: SIGNOFF PASS, 28 passed; own clock report fails on 5 trunks off M6/M7 and clk port registers at FF (25.2 ps)",+10.6,,+10.3,0,0,"15,772",r39_closure_run.rst
S50,a471423,"trial, scratch, runs/s49 patch on a copy of R39's build at 6 threads: no DRT-1231 and no violation left, so neither addition ran; output equals R39's first tree-layer round byte for byte; decides nothing about the patch",,,,,,,r39_closure_run.rst
S51,df34009,"trial, scratch, tree-layer escalation alone on R40's first-round database (6 trunks): M2 to M5 barred within 4 um of every pin, signal wires on the trunks' M6/M7 guides taken off, no guide lifted: 1,432 violations after the first pass, 414 after the sixth (most end-of-line keep-outs against bars); stopped by hand",,,,,,,r40_closure_run.rst
S52,df34009,"trial, scratch, S51's bars with the trunks' long low guides lifted and no signal wire taken off: DRT-0229 at the start of the route (a cell-sized M4 guide left without its long neighbour)",,,,,,,r40_closure_run.rst
S53,df34009,"trial, scratch, S51 with the guides lifted and each pin given a guide stack M1 to M7: 1,918 violations after the first pass; stopped by hand",,,,,,,r40_closure_run.rst
S54,df34009,"trial, scratch, S53 with M2 to M5 barred within 1 um of the pieces only: every trunk on M6/M7, two leaves newly on M6, two end-of-line violations against M2 bars; not taken; decided 2f604e2",,,,,,,r40_closure_run.rst
S55,df34009,"trial, scratch, S54 with M2 and M3 also barred between pins under 6 um apart: 38 violations after the fourth pass; stopped by hand",,,,,,,r40_closure_run.rst
S57,d4cb1a6,"trial, scratch, clkbuf_5_1_0_clk_regs and four west-sample leaf drivers set to SLVT by hand on R39's final database: clk port registers within 20.8 ps at FF, 17.1 SS, 15.8 TT (own clock report on R39's SPEF)",,,,,,,r40_closure_run.rst
S56,0bf29ae,"trial, scratch, the threshold swap with port-register rounds on R39's tree-layer database: four leaf drivers swapped; clk port registers within 23.1 ps at FF, 19.7 TT, 17.2 SS (own clock report on its extraction)",,,,,,,r40_closure_run.rst
R40,2f604e2,"closure run: make final on a copy of R39's build folder, redoing the tree-layer stage (escalation, three rounds taken: 6, 4, 4 tree nets off) and every stage after it; whole sign-off run with --record: SIGNOFF PASS, 28 passed; own checks pass but the clock report (4 of 168 trunk nets off M6/M7); clk port registers 23.1 ps at FF; not signed off",+10.7,,+9.9,0,0,"15,772",r40_closure_run.rst
S58,2f604e2,"trial, scratch, clknet_3_6 of the grid column 0 gate rerouted alone with its escalated bars on R40's tree-layer database: 0 violations, on its layers",,,,,,,r40_closure_run.rst
S59,96edb6e,"trial, make final of 2f604e2 with a fourth tree-layer round routing only the trunks still off, alone, with every bar they gathered (runs/s59/tree_layers_alone_round.patch), on a copy of R40's build: rounds 1 to 3 as R40's, round 4 0 violations and the same 4 trunks off (57 pieces); stopped after the stage; not taken",,,,,,,r40_closure_run.rst
S60,7d65cb4,"trial, scratch, make final from an empty build folder (synthesis to placement in 18 min, reused by R41): tree stage wrote 113 clock-net pins over 40 ps on its estimate (worst 182.8 ps at a clock gate's output); route extracted: tree pins at 0.95 of the estimate on average, 1.40 at most, none at or under 32 ps read over 40 ps; stopped at the clock-port stage by a fault of its own (a buffer's name looked up)",,,,0,,,r41_closure_run.rst
S61,49e9672,"trials, scratch, tree stage alone on S60's placement, a to f: sizes, twins, moves and median splits; clock-net pins over 40 ps as written 33 (a, first call), 14 (b), 25 (c), 9 (d, 49e9672), gate loads 24.1 to 33.1 ps with ICGx8DC (e), 3 (f, 066d65f); decided 49e9672, 066d65f and a1aab2e",,,,,,,r41_closure_run.rst
R41,a1aab2e,"closure run: make final from the tree stage on, on S60's placement (4 h 3 min); whole sign-off run with --record: SIGNOFF PASS, 28 passed; own checks pass but the clock report: clock-net slew 41.8 ps at SS (1 pin; 267 at SS on 714502f), clk skew 91.4 ps at SS, 2 of 301 trunk nets off M6/M7; not signed off",+11.2,,+11.3,0,0,"15,982",r41_closure_run.rst
