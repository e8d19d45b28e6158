source flow/settings.tcl
source flow/checks.tcl
read_db $::env(CHECK_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# LONGEST BRANCH
# The latest register clock pin of each fast clock, and the clock path to it from the port, cell by cell.
foreach clock {core_clk mem_clk} {
  set latest ""
  set latest_arrival -1
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest_arrival} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  if {$latest eq ""} {
    error "no register clock pin of $clock has an arrival"
  }
  set instance [get_full_name [get_cells -of_objects $latest]]
  puts "LATEST $clock [get_full_name $latest] [format %.1f $latest_arrival] ps"
  report_checks -from $latest -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
