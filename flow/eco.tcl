source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/11_droute.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/12_eco_before.spef
}
report_clock_slack $build/12_eco_before_slack.txt
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco: before, setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# REPAIR ROUND
# Only a routed miss starts a round. Fillers come out, repair works on the extracted parasitics, and the nets
# whose pins moved are routed again.
if {$setup_before < 0 || $hold_before < 0} {
  set block [ord::get_db_block]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
      lappend fillers $inst
    }
  }
  foreach inst $fillers {
    odb::dbInst_destroy $inst
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  set before_insts [llength [$block getInsts]]
  if {$hold_before < 0} {
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  }
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 2000
  }
  detailed_placement
  global_route -end_incremental
    detailed_route -output_drc $build/12_eco_drc.rpt \
    -or_seed 1 -verbose 1
  puts "eco: [expr {[llength [$block getInsts]] - $before_insts}] instances added"
}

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
