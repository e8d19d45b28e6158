# MODE
set test_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set test_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set test_mode $::env(SIGNOFF_MODE)
}

# SCAN PORTS IN CAPTURE
# In capture scan_en is 0, so no scan flop takes its scan input, and the tester strobes scan_out only during the
# next shift.
if {$test_mode eq "capture"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# REGISTER PORT IN SHIFT
# In shift the register domain and the core domain both run on scan_clk and every scan flop takes its scan input,
# so the register port's held fields and request level, which cross into the core domain, carry no hold check
# into core flops, and the register port's outputs are not strobed.
if {$test_mode eq "shift"} {
  set register_crossing [get_cells {u_regs.held_address* u_regs.held_write* u_regs.request_level*}]
  set_false_path -hold -from $register_crossing -to [get_cells {u_host_if.unit_* u_regs.u_request_sync.meta*}]
  set_false_path -hold -to [get_ports {reg_rdata[*] reg_ack}]
}
