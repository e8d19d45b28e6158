source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/12_clock_balance.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FINAL VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# REPORTS
check_constraints
report_clock_slack $build/final_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/final_hold.rpt
report_design_area > $build/final_area.rpt
