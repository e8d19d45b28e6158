source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set input $::env(ECO_INPUT)
set mode $::env(SIGNOFF_MODE)
read_db $build/$input.odb
source $platform/setRC.tcl

# EXTRACTION
# Extraction rewrites every wire of the database and drops the router's patches. A detailed route after it
# in the same session sees violations on every net and reroutes the block, so this session writes the
# parasitics only, never the database. The reports of later modes and corners reuse them.
set spef $build/$input.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build/$input.odb]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port budgets take their reference register from the clock arrivals when the SDC is read, so the
# parasitics come first, as in sign-off. In shift scan_en stays free (flow/mode_constraints.tcl).
source flow/mode_constraints.tcl
read_mode_constraints $mode
set_propagated_clock [all_clocks]
# Sign-off times on-chip variation, which puts the early derate on the launching clock path too.
sta::set_analysis_type_cmd on_chip_variation

# REPORTS
set view ${input}_${mode}_[join $corners _]
report_clock_slack $build/${view}_slack.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $build/${view}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $build/${view}_hold.rpt
foreach corner $corners {
  puts "$input $mode $corner: setup [format %.1f [worst_slack -max -corner $corner]] ps, hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
