source flow/settings.tcl
source flow/checks.tcl
read_db $::env(FLOW_BUILD)/5_stitch.odb
source $platform/setRC.tcl
read_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# ELECTRICAL REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000
report_worst_slack -max
source flow/supply.tcl
write_db $::env(FLOW_BUILD)/6_resize.odb
