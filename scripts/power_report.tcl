source flow/settings.tcl
set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

# CONSTRAINTS
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/aveiro_tsu.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "PARASITICS spef $::env(CHECK_SPEF)"
} else {
  # Clock wires are estimated on M5, as in the clock tree trial.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimate_parasitics -placement, clock wires on M5"
}
with_output_to_variable annotation { report_parasitic_annotation }
foreach line [split [string trim $annotation] "\n"] {
  puts "PARASITIC ANNOTATION [string trim $line]"
}

# ACTIVITY
read_saif -scope $::env(CHECK_SCOPE) $::env(CHECK_SAIF)
puts "ANNOTATION BEGIN"
report_activity_annotation -report_unannotated
puts "ANNOTATION END"

# CLOCK ACTIVITY
# Density and duty as the power analysis uses them, at every clock gate output and at the clock ports.
set clock_pins [get_ports {core_clk mem_clk reg_clk scan_clk}]
foreach inst [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    lappend clock_pins [get_pins -of_objects $inst -filter "direction == output"]
  }
}
foreach pin $clock_pins {
  puts "ACTIVITY [get_full_name $pin] [get_property $pin activity]"
}

# POWER
puts "POWER BEGIN"
report_power -digits 6
puts "POWER END"

# INSTANCES
# Every leaf instance with its power and the duty of each signal pin, so that its leakage can be weighed again
# by the states of its cell. The flag after the cell marks an instance whose outputs are all in the clock
# network, which report_power counts as Clock. Macros get no duties, since the tool cuts a line of about 4 kB.
puts "INSTANCES BEGIN"
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set duties {}
  set clock 1
  set macro [expr {[get_property $inst is_memory] || [get_property $inst is_macro]}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || $macro} continue
    lappend duties "[get_property $pin lib_pin_name]=[lindex [get_property $pin activity] 1]"
    if {[get_property $pin direction] ne "input" && ![sta::is_clock $pin]} {
      set clock 0
    }
  }
  puts "INSTANCE [get_full_name $inst] [get_property $inst ref_name] $clock [sta::instance_power $inst $scene] [join $duties]"
}
puts "INSTANCES END"

# CLOCK GATES
# Each clock gate is reported with the buffers and inverters below it, down to the register and macro clock
# pins. The clock pin power of those sinks is part of the sinks and stays out of these figures.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set cells [list $gate]
  set outputs [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $outputs]} {
    set pin [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set cell [get_lib_cells -of_objects $inst]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend cells $inst
        lappend outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
      }
    }
  }
  puts "GATE BEGIN [get_full_name $gate] [llength $cells]"
  report_power -instances $cells -digits 6
  puts "GATE END"
}
