source flow/settings.tcl
set build $::env(FLOW_BUILD)
set corner [lindex $corners 0]
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
source constraints/aveiro_tsu.sdc
set_propagated_clock [all_clocks]

# HAND-OFF VIEWS
# One corner per session, so the fast view never takes the slow corner's delays.
write_timing_model -library_name aveiro_tsu_$corner $build/views/aveiro_tsu_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $build/views/aveiro_tsu.lef
}
