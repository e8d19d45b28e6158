# MODE CONSTRAINTS
# The sessions on the routed database read a mode's constraints here. In shift scan_en stays free while the SDC is
# read. An ICG whose SE is held at 1 passes no clock edge in OpenSTA, so with scan_en held every register behind a
# clock gate goes untimed and out of the mean clock arrival, and the port budgets take their reference from the
# ungated registers alone: on release 1.5's routed ECO that was tracker_release[24] at 335 ps at FF, where sign-off,
# which times the gated registers, took u_host_if.unit_write_data[6] at 341.8 ps and failed the register port's
# output hold by 5.8 ps. With scan_en free the session takes sign-off's reference and times the scan and the
# functional paths of every register.
proc read_mode_constraints {mode} {
  set ::clock_tree_built 1
  set ::scan_en_left_free 0
  if {$mode eq "shift"} {
    rename ::set_case_analysis ::flow_set_case_analysis
    proc ::set_case_analysis {value objects} {
      if {[llength $objects] == 1 && [get_full_name [lindex $objects 0]] eq "scan_en"} {
        incr ::scan_en_left_free
        return
      }
      ::flow_set_case_analysis $value $objects
    }
  }
  set failed [catch read_constraints message]
  if {$mode eq "shift"} {
    rename ::set_case_analysis ""
    rename ::flow_set_case_analysis ::set_case_analysis
  }
  if {$failed} {
    error $message
  }
  if {$mode eq "shift" && $::scan_en_left_free != 1} {
    error "shift constraints set case analysis on scan_en $::scan_en_left_free times, not once"
  }
  if {$mode ne "func"} {
    with_output_to_variable messages { read_sdc constraints/aveiro_tsu_test.sdc }
    puts -nonewline $messages
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages found]} {
      error "test constraints: $found"
    }
  }
}
