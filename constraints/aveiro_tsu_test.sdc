# MODE
set test_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set test_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set test_mode $::env(SIGNOFF_MODE)
}

# SCAN PORTS IN CAPTURE
# In capture scan_en is 0, so no scan flop takes its scan input, and scan_in keeps the 10 ns bound that it has in
# func in place of the crossing bound. The tester strobes scan_out only during the next shift.
if {$test_mode eq "capture"} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# CROSSINGS IN SHIFT
# In shift every domain runs on scan_clk and every scan flop takes its scan input. The register port's held fields
# and request level then reach core scan flops that ignore them, and the synchronizers' first stages, which are
# plain flops, feed only second stages that shift. Those paths carry no hold check; scripts/shift_exceptions.py
# checks on the layout that every such endpoint is a scan flop on scan_en or a flop seen only by one.
if {$test_mode eq "shift"} {
  set register_crossing [get_cells {u_regs.held_address* u_regs.held_write* u_regs.request_level*}]
  set_false_path -hold -from $register_crossing -to [get_cells {u_host_if.unit_*}]
  set_false_path -hold -to [get_cells {u_regs.u_*_sync.meta* u_dram_fifo.u_*_sync.meta*}]
}
