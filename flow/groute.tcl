source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/9_hold.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Any overflow left after the congestion iterations fails the stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -guide_file $build/10_groute.guide -congestion_iterations 30 \
  -congestion_report_file $build/10_groute_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
# Extraction read up to 6% more slew than this estimate, and with a 20% margin here the routed ECO still mended
# five nets, hence 30%.
repair_design -slew_margin 30 -cap_margin 10
# Routed and extracted setup came out 10 ps below this stage's figure, so the margin covers that.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 10000
# The tree stage holds every endpoint to the margin on the closer estimate, so this pass only mends what the repairs
# above moved. Global routing reads the tree's clock arrivals 18 ps late on average, with twice the spread.
source flow/hold_cells.tcl
repair_timing -hold -hold_margin 8 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/10_groute_congestion_repair.rpt
source flow/supply.tcl
write_db $build/10_groute.odb

# REPORTS
estimate_parasitics -global_routing
check_constraints
report_clock_slack $build/10_groute_slack.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build/10_groute_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $build/10_groute_hold.rpt
report_design_area
