source flow/settings.tcl
source flow/checks.tcl
read_db $::env(FLOW_BUILD)/4_pdn.odb

# Cell swaps come before the constraints, which name the clock mux cells.
source flow/clock_roots.tcl

source $platform/setRC.tcl
read_constraints
set_dont_use $dont_use_cells

# TIE CELLS
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# GLOBAL PLACEMENT
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
source flow/supply.tcl

# Buffers from timing-driven placement need their supplies too
global_connect
write_db $::env(FLOW_BUILD)/5_gpl.odb

# CHECKS
estimate_parasitics -placement
check_constraints
check_macros
check_supply global
report_clock_slack $::env(FLOW_BUILD)/5_gpl_slack.txt
