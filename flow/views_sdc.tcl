source flow/settings.tcl
set build $::env(FLOW_BUILD)
set mode $::env(SIGNOFF_MODE)
read_db $build/final.odb
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
source constraints/aveiro_tsu.sdc
if {$mode ne "func"} {
  source constraints/aveiro_tsu_test.sdc
}
set_propagated_clock [all_clocks]

# MODE CONSTRAINTS
# Written from the block's own constraints without input drivers, as the timing views are.
write_sdc -no_timestamp $build/views/aveiro_tsu_$mode.sdc
