source flow/settings.tcl
source flow/checks.tcl
read_db $::env(FLOW_BUILD)/6_resize.odb
source $platform/setRC.tcl
read_constraints
set_dont_use $dont_use_cells

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
source flow/supply.tcl
check_placement -verbose
write_db $::env(FLOW_BUILD)/7_place.odb

# REPORTS
estimate_parasitics -placement
check_constraints
check_macros
check_supply
set out $::env(FLOW_BUILD)
report_clock_slack $out/7_place_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/7_place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/7_place_hold.rpt
report_design_area > $out/7_place_area.rpt
with_output_to_variable cells { report_cell_usage }
set report [open $out/7_place_cells.rpt w]
puts $report $cells
close $report
