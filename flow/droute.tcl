source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/10_groute.odb
source $platform/setRC.tcl

source flow/route_grid.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/11_droute_drc.rpt -output_maze $build/11_droute_maze.log \
  -or_seed 1 -verbose 1 -drc_report_iter_step 10
check_antennas -report_file $build/11_droute_antenna.rpt
write_db $build/11_droute.odb
