source flow/settings.tcl
source flow/checks.tcl
read_db $::env(FLOW_BUILD)/5_spares.odb
source $platform/setRC.tcl
read_constraints
set_dont_use $dont_use_cells
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# buffer_ports leaves out the clock inputs and the ports that case analysis holds, so each of those gets a
# buffer at its pin by name: SLVT on the clock pins, whose buffer counts into the insertion budget.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers {core_clk BUFx16f_ASAP7_75t_SL mem_clk BUFx16f_ASAP7_75t_SL scan_mode BUFx8_ASAP7_75t_R}
for {set index 0} {$index < 12} {incr index} {
  lappend port_buffers "scan_out\[$index\]" BUFx4_ASAP7_75t_R
}
foreach {port cell} $port_buffers {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $cell -location $location \
    -buffer_name portbuf_$name -net_name ${name}_port
}

# scan_mode enters at the north edge and runs about 200 um to the mem clock controller at the south edge, where
# its port buffer alone gave 377 ps of slew at SS. The repair skips the net, since case analysis holds it, so its
# loads in the controller get a repeater half way.
set mode_net [[[$block findInst u_mem_occ.u_mode_mux.u_mux] findITerm A2] getNet]
set far_pins {}
foreach iterm [$mode_net getITerms] {
  if {[$iterm isInputSignal] && [string match u_mem_occ.* [[$iterm getInst] getName]]} {
    lappend far_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] load_x load_y
  }
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] driver_x driver_y
  }
}
if {[llength $far_pins] == 0} {
  error "scan_mode reaches no pin of the mem clock controller"
}
insert_buffer -net [$mode_net getName] -load_pins $far_pins -buffer_cell BUFx4_ASAP7_75t_R \
  -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
  -buffer_name scan_mode_repeater -net_name scan_mode_mem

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
