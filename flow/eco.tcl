source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/11_droute.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Rows hold all three threshold flavours, so each gets fillers and decaps of its own implant.
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
source flow/supply.tcl
write_db $build/12_eco.odb

# ROUTED TIMING
# The database is written before extraction, which drops the router's patches. No repair round runs here
# yet: its detailed route after a seven-buffer hold fix worked on the whole block again (1.39 million
# violations at 60% of the first pass), so the routed figures stand as reported.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/12_eco_before.spef
}
report_clock_slack $build/12_eco_before_slack.txt
puts "routed: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

