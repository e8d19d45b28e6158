run,date,commit,stage reached,WNS core ps,WNS mem ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,notes
gpl_first,2026-12-23,uncommitted,global placement (supply check failed),-406.4,95.9,-134738.6,11.4,,,10858.5,,gpl stage stopped in its own supply check: new placement buffers had no supply nets; reset-to-output bound of 1 ns could not hold a 10 ns output budget
place_first,2026-12-23,uncommitted,detailed placement,-287.2,59.0,-835.3,38.3,,,15452,61459,resize and place rerun on the same global placement with global_connect and the reset bound per port; three core_clk endpoints fail from u_completion.capture_data (35 levels)
kogge_stone,2026-12-23,uncommitted,global placement,-408.7,67.2,-59141.0,5.2,,,,,Kogge-Stone carry map in synthesis (52206 cells); the failing completion path is not a carry chain and stays at -409 ps before repair
cts_trial_first,2026-12-23,uncommitted,clock tree trial,-315.7,-13.2,-58691.0,-463.8,,,,,insertion at SS core_clk 334 to 553 ps (budget 350) and mem_clk 341 to 541 ps; skew 219 and 200 ps (budget 80); no timing repair after the tree
place_second,2026-12-23,9068f67,detailed placement,9.7,33.7,0.0,25.4,,,15463,65643,completion decode pipelined; all flow checks and the early sign-off pass; 4272 taps and 8870 scan-input tie cells included in the instance count
mutants_first,2026-12-23,9068f67,function checks,,,,,,,,,bench 11 of 11 pass; mutants 16 of 30 caught over all modules and 14 of 20 in control
cts_second,2026-12-23,2b44b95,clock tree and post-tree repair,3.5,12.8,0.0,9.9,0,,,,designed tree at global route estimate; core_clk 280 to 352 ps below the controller (72 ps skew) and mem_clk 180 to 210 ps; 3581 hold buffers; global route with no overflow
route_first,2026-12-23,2b44b95,detailed route (fill failed),,,,,0,0,,,detailed route clean in 34 min at 8 threads; the stage then failed in fill (DPL-0050 no fillers for LVTN) and lost the routed database
signoff_first,2026-12-24,371e5ab,GDS and full sign-off (stopped after 1205 s),-6.5,34.1,-6.5,-0.5,0,23293,,57178,clean clone; routed SS setup -6.5 ps and hold -0.5 ps (FF hold +2.6 ps) by OpenRCX; router patches lost before the database was written; DRC count is signoff's routing faults; IR 2.76% and 2.80%; runs/signoff_first.rst
signoff_second,2026-12-24,4ed7f19,GDS and full sign-off,-6.5,34.1,-6.5,-0.5,0,0,8373.3,57178,clean clone rebuilt from the ECO stage; SIGNOFF FAIL with 21 groups passing; routing DRC LVS clean; IR 2.76% and 2.80%; own checks pass but clock skew 81.4 ps; runs/signoff_second.rst
signoff_record,2026-12-24,7788524,full sign-off with --record on the signoff_second database,-6.5,34.1,-6.5,-77.8,0,0,8373.3,57178,SIGNOFF FAIL with 22 groups passing (constrained now passes); failed: ir slack clocks electrical; open: mutants; worst hold is the shift-mode register output hold at FF; wrote runs/signoff.csv
ir_fifo_grid,2026-12-24,056bc74,detailed placement (grid change),8.7,13.6,0.0,33.5,,,15080,56824,own grid for the FIFO macro; static drop by sign-off's ir script with the powers of signoff_second: VDD 0.94% and VSS 0.79% against 2.75% and 2.79% for the old grid at the same stage; runs/ir_fifo_grid.rst
cts_third,2026-12-24,056bc74,global route (tree and chain order),5.1,6.7,0.0,10.0,0,,15519,55759,leaf balance and register tree delay; chains ordered by clock leaf; hold repaired in shift and capture; placement arrivals core 307 to 346 ps; 1284 hold buffers against 3577; runs/cts_third.rst
signoff_third,2026-12-24,8b47c25,GDS and full sign-off with --record,17.3,90.1,0.0,-10.3,0,0,7718.3,52224,built from an empty build folder; SIGNOFF FAIL with 23 groups passing; failed: hold -1.4 ps at FF on one scan link and shift output hold -10.3 ps on 24 dram_cmd_data outputs; scan_mode slew 377 ps; IR and clocks pass; own checks all pass (core skew 51.5 ps; insertion 284.5 to 336.0 ps); runs/signoff_third.rst
eco_first,2026-12-24,8b47c25 database with the ECO scripts of the next commit,routed ECO func pass; shift pass killed,17.3,,0.0,5.4,0,0,,,func pass 32 nets in 19.2 min with 0 violations; shift pass 34 hold buffers and 68 nets; its route killed out of memory; runs/eco_first.rst
signoff_fourth,2026-12-24,6eded8d,GDS with the routed ECO and full sign-off with --record,19.8,86.4,0.0,5.1,0,0,7731.2,52388,stages up to scan stitching reused from signoff_third by content stamp; ECO func 34 nets 17.1 min / shift 2 nets 14.4 min / capture 22 nets 14.6 min all with 0 violations; every check passes but the open mutants (24 of 30) and three stale pending rows (removed); mem tree balanced to core (mem insertion 309.9 to 330.9 ps); IR 0.76/0.95%; DRC also on seeds 2 and 3; runs/signoff_fourth.rst
signoff_fifth,2026-12-25,81dda35 (ECO stage b8f0af3),GDS with the routed ECO and full sign-off with --record,9.3,95.2,0.0,7.8,0,0,8106.8,57269,built from an empty folder through detailed route; ECO stage rerun after a DRT-1231 stop and then mended 0 nets in 15 min; SIGNOFF PASS (29 groups) and release run PASS (30); own checks pass after two bench fixes (a105f7c); 5414 hold buffers; 480 spare cells; mem insertion 182.4 to 203.2 ps; mutants 27/30 and 18/20; runs/signoff_fifth.rst
eco1_first,2026-12-25,3aa29ca,metal-only ECO of release 1.1 to GDS and full sign-off of aveiro_tsu_eco1 with --record,9.4,89.1,0.0,7.8,0,0,8106.8,57269,9 spare cells in 3 groups; 21 nets reconnected plus 5 for pin access; detailed route 18.4 min (first unstitched try 36.1 min with one DRT-1231 retry); 0 cells added/removed/moved; 83 nets rerouted (frozen); SIGNOFF PASS (30 groups); WNS mem from the flow final report (88.6 in 1.1 there); runs/eco1_first.rst
signoff_sixth,2026-12-25,d0b5a39,GDS and full sign-off with --record,9.9,,0.0,6.0,0,0,6644.0,40182,first build of release 1.3 with register gates; clock slew 136.1 ps at TT (951 pins over) and a reset crossing into three gate enables failed; capture simulation failed on a fault of the check; 876 hold buffers; runs/signoff_sixth.rst
signoff_seventh,2026-12-25,682e515,GDS and full sign-off with --record,6.5,,0.0,6.0,0,0,6839.4,40554,second build of release 1.3; every sign-off group passed but rebuilt (1.1 views) and two stale pending rows; own checks clock_tree (402.5 ps) and power_ratio (15.66%) miss; 773 hold buffers; runs/signoff_seventh.rst
signoff_eighth,2026-12-26,8598740,routed ECO (failed in its capture pass on RSZ-0074),-1.1,17.2,-2.0,2.3,0,,,,first build of release 1.4; figures after threshold recovery (SS setup and FF hold); global route no overflow; detailed route 0 violations in 5375 s; ECO func 5 hold buffers and 116 nets; ECO shift 124 hold buffers and 674 nets; capture SS setup -10.6 ps and repair stopped on RSZ-0074; no final database; runs/signoff_eighth.rst
signoff_ninth,2026-12-26,80648e5,GDS and full sign-off with --record (SIGNOFF PASS),11.6,11.9,0.0,4.8,0,0,7066.6,42466,release 1.4; continues the build folder of signoff_eighth from the routed ECO (threshold swaps ahead of the resizer; capture pass without routing) and a new clock slew ECO (3 buffers; 89.6 to 45.0 ps at TT); first sign-off at 687167d failed clocks and rtl (fill_end named by memory row; listed as retimed at 973a3ed); own checks clock_tree (520.6 ps; skew 207.7 ps) and power_ratio (16.26%) miss; 843 hold buffers; runs/signoff_ninth.rst
signoff_tenth,2026-12-26,a68588a,GDS and sign-off with --record (unfinished at the record),11.5,39.9,0.0,6.9,0,12063 judged markers in four rules on the default draw (34318 with the rules that stock blocks break too),,41251,release 1.5 from an empty build folder; tree stage legalizes each leaf balance round (554 leaf delay cells); clock balance stage 41 threshold swaps; core_clk 330.5 to 389.7 ps and 59.3 ps skew; slack fails output hold in shift at FF (-5.8 ps; reg_rdata); drc fails (V1.M2.EN.2 10591 and three other rules); 830 hold buffers; runs/signoff_tenth.rst
signoff_eleventh,2026-12-27,3b857ce,GDS and full sign-off with --record (SIGNOFF PASS),11.5,39.9,0.0,6.4,0,0,7022.7,41259,"release 1.5 relaid from threshold recovery in the build folder of signoff_tenth; clock balance reads the ECO's parasitics (no extraction before write_db); shift sessions read the SDC with scan_en free; register domain 11 delay buffers on the scan leg at FF; SS shift pass 20 hold buffers; 41 swaps, core_clk 330.4 to 389.7 ps and 59.3 ps skew; own check clock_tree misses insertion; 827 hold buffers; runs/signoff_eleventh.rst"
