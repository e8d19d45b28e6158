source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/8_scan_order.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Sign-off's extraction read up to 6% more slew than the flow's estimate on a few signal pins, hence the margin.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Both corners are loaded, so hold is repaired at FF while setup is held at SS. Extracted FF hold came out at most
# 8 ps below this estimate on 999 of 1,000 endpoints near the margin, and the routed ECO mends the rest.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 10000
source flow/hold_cells.tcl
repair_timing -hold -hold_margin 8 -max_buffer_percent 20
detailed_placement
check_placement -verbose
source flow/supply.tcl
write_db $build/9_cts_repair.odb

# REPORTS
estimate_parasitics -placement
check_constraints
report_clock_slack $build/9_cts_repair_slack.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/9_cts_repair_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $build/9_cts_repair_hold.rpt
report_design_area
