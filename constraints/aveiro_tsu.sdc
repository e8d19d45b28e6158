# MODE
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "unknown mode $mode"
}

# CLOCKS
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks mem_clk]
set_clock_uncertainty -setup 38 [get_clocks {reg_clk scan_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Case analysis sets the mode: scan_mode picks the test legs of the clock controllers and the register
# clock mux, and scan_en picks shift or capture.
switch $mode {
  func {
    set_case_analysis 0 [get_ports scan_mode]
  }
  shift {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# CLOCK MUXES
# OpenSTA's check_setup follows a clock through a mux leg that case analysis has closed, so the closed leg
# of each static clock mux (AO22: A1 takes clk1, B1 takes clk0) is also disabled by name in every mode.
set mode_muxes [get_cells {u_core_occ.u_mode_mux.u_mux u_mem_occ.u_mode_mux.u_mux u_reg_clock_mux.u_mux}]
set test_muxes [get_cells {u_core_occ.u_test_mux.u_mux u_mem_occ.u_test_mux.u_mux}]
switch $mode {
  func {
    set_disable_timing -from A1 -to Y $mode_muxes
  }
  shift {
    set_disable_timing -from B1 -to Y $mode_muxes
    set_disable_timing -from B1 -to Y $test_muxes
  }
  capture {
    set_disable_timing -from B1 -to Y $mode_muxes
    set_disable_timing -from A1 -to Y $test_muxes
  }
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM and register file macros have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_32x46}]

# DRIVERS AND LOADS
# The hand-off timing views are written without the drivers, which would otherwise count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc port_budget {clock delay inputs outputs} {
  set reference [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# HOST REQUEST (core_clk)
set host_inputs [get_ports {host_req_valid host_req_addr[*] host_req_tag[*] host_req_opcode[*]}]
set host_outputs [get_ports host_req_ready]
if {$mode eq "shift"} {
  port_budget scan_clk 5000 $host_inputs $host_outputs
} else {
  port_budget core_clk 560 $host_inputs $host_outputs
}

# FLASH COMMAND AND COMPLETION (core_clk)
set flash_inputs [get_ports {flash_cmd_ready flash_cpl_valid flash_cpl_data[*]}]
set flash_outputs [get_ports {flash_cmd_valid flash_cmd_data[*] flash_cpl_ready}]
if {$mode eq "shift"} {
  port_budget scan_clk 5000 $flash_inputs $flash_outputs
} else {
  port_budget core_clk 560 $flash_inputs {}
  port_budget core_clk 680 {} $flash_outputs
}

# DRAM COMMAND (mem_clk)
set dram_inputs [get_ports dram_cmd_ready]
set dram_outputs [get_ports {dram_cmd_valid dram_cmd_data[*]}]
if {$mode eq "shift"} {
  port_budget scan_clk 5000 $dram_inputs $dram_outputs
} else {
  port_budget mem_clk 400 $dram_inputs $dram_outputs
}

# REGISTER PORT (reg_clk, scan_clk in test modes)
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
if {$mode eq "func"} {
  port_budget reg_clk 10000 $register_inputs $register_outputs
} else {
  port_budget scan_clk 5000 $register_inputs $register_outputs
}

# SCAN PORTS (scan_clk)
port_budget scan_clk 5000 [get_ports {scan_in[*] scan_capture_mem}] [get_ports {scan_out[*]}]
if {$mode eq "func"} {
  port_budget scan_clk 5000 [get_ports scan_en] {}
}

# The test inputs are static in func, where scan_clk clocks nothing, so their paths into the fast domains
# are bounded at 10 ns in place of a clock relation. On scan_en this also holds the tree within the launch
# delay of both clock controllers (16 cycles, at least 16 ns), which capture mode cannot show because it
# holds scan_en by case analysis.
if {$mode eq "func"} {
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*] scan_en scan_capture_mem}]
} else {
  # In the test modes scan_capture_mem still reaches the clock controllers' synchronizers in core_clk and
  # mem_clk, so it keeps the same bound there in place of the scan_clk crossing bound.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_capture_mem]
}

# RESETS
# The resets assert asynchronously into the reset synchronizers, so those paths are bounded to one mem_clk
# period and carry no hold check.
set resets [get_ports {core_rst_n mem_rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets -to [all_registers]
set_false_path -hold -from $resets

# Reset assertion also forces the handshake outputs low through a gate. That path is bounded to 1 ns beyond
# the output budget of its port, which the bound includes.
set handshake_outputs {host_req_ready flash_cmd_valid flash_cpl_ready dram_cmd_valid reg_ack}
if {$mode eq "shift"} {
  set handshake_budgets {5000 5000 5000 5000 5000}
} elseif {$mode eq "capture"} {
  set handshake_budgets {560 680 680 400 5000}
} else {
  set handshake_budgets {560 680 680 400 10000}
}
foreach port $handshake_outputs budget $handshake_budgets {
  set_max_delay [expr {$budget + 1000}] -ignore_clock_latency -from $resets -to [get_ports $port]
}

# CLOCK CROSSINGS
# Every crossing goes through a two-flop synchronizer (Gray pointers, the register handshake) or carries data
# held stable by a handshake, so each is bounded to the faster period and carries no hold check.
set crossings {
  core_clk mem_clk 1000
  mem_clk core_clk 1000
}
if {$mode eq "func"} {
  lappend crossings core_clk reg_clk 1250 reg_clk core_clk 1250
} else {
  lappend crossings core_clk scan_clk 1250 scan_clk core_clk 1250
}
foreach {from to bound} $crossings {
  set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
