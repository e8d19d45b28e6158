run,date,commit,stage reached,WNS core ps,WNS mem ps,TNS ps,hold ps,overflow,DRC count,area um2,cells,notes
gpl_first,2026-12-23,uncommitted,global placement (supply check failed),-406.4,95.9,-134738.6,11.4,,,10858.5,,gpl stage stopped in its own supply check: new placement buffers had no supply nets; reset-to-output bound of 1 ns could not hold a 10 ns output budget
place_first,2026-12-23,uncommitted,detailed placement,-287.2,59.0,-835.3,38.3,,,15452,61459,resize and place rerun on the same global placement with global_connect and the reset bound per port; three core_clk endpoints fail from u_completion.capture_data (35 levels)
kogge_stone,2026-12-23,uncommitted,global placement,-408.7,67.2,-59141.0,5.2,,,,,Kogge-Stone carry map in synthesis (52206 cells); the failing completion path is not a carry chain and stays at -409 ps before repair
cts_trial_first,2026-12-23,uncommitted,clock tree trial,-315.7,-13.2,-58691.0,-463.8,,,,,insertion at SS core_clk 334 to 553 ps (budget 350) and mem_clk 341 to 541 ps; skew 219 and 200 ps (budget 80); no timing repair after the tree
place_second,2026-12-23,9068f67,detailed placement,9.7,33.7,0.0,25.4,,,15463,65643,completion decode pipelined; all flow checks and the early sign-off pass; 4272 taps and 8870 scan-input tie cells included in the instance count
mutants_first,2026-12-23,9068f67,function checks,,,,,,,,,bench 11 of 11 pass; mutants 16 of 30 caught over all modules and 14 of 20 in control
