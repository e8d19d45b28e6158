source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/10_groute.odb
source $platform/setRC.tcl

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/11_droute_drc.rpt -output_maze $build/11_droute_maze.log \
  -or_seed 1 -verbose 1 -drc_report_iter_step 10
check_antennas -report_file $build/11_droute_antenna.rpt

# FILL
# Decaps first, then plain fillers, as the platform lists them.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
source flow/supply.tcl
write_db $build/11_droute.odb
