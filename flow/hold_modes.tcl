source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set mode $::env(SIGNOFF_MODE)
read_db $build/$::env(HOLD_INPUT)
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
read_constraints
with_output_to_variable messages { read_sdc constraints/aveiro_tsu_test.sdc }
puts -nonewline $messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages found]} {
  error "test constraints: $found"
}
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# HOLD REPAIR
# The test modes clock every domain from scan_clk or from the clock controllers' test legs, so their hold paths
# differ from func. Setup in these modes is loose, and func setup is repaired again at global route.
foreach corner $corners {
  puts [format "%s before: hold %s %.1f ps" $mode $corner [worst_slack -min -corner $corner]]
}
source flow/hold_cells.tcl
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
detailed_placement
check_placement -verbose
source flow/supply.tcl
write_db $build/$::env(HOLD_OUTPUT)

estimate_parasitics -placement
foreach corner $corners {
  puts [format "%s after: hold %s %.1f ps, setup %s %.1f ps" $mode $corner [worst_slack -min -corner $corner] \
    $corner [worst_slack -max -corner $corner]]
}
