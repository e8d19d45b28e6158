# CONSTRAINTS
# Any warning while reading the SDC fails the stage, so a name that matches nothing never passes silently.
proc read_constraints {} {
  with_output_to_variable messages { read_sdc constraints/aveiro_tsu.sdc }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages found]} {
    error "constraints: $found"
  }
}

# The resets are asynchronous, bounded by set_max_delay alone.
proc check_constraints {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  puts -nonewline $messages
  set failures [expr {[string trim $messages] ne ""}]
  with_output_to_variable messages { check_setup -verbose -no_input_delay }
  foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in {core_rst_n mem_rst_n reg_rst_n}} {
      continue
    }
    puts "input without delay: $name"
    incr failures
  }
  if {$failures} {
    error "check_setup is not clean"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set failures 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "macro $name is [$inst getPlacementStatus]"
      incr failures
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "macro $name has orientation [$inst getOrient]"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name leaves the core"
      incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr failures
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macro $name overlaps [$other getName]"
        incr failures
      }
    }
  }
  if {[llength $macros] != 9} {
    puts "found [llength $macros] macros, expected 9"
    incr failures
  }
  if {$failures} {
    error "illegal macro placement"
  }
}

# SUPPLY
# Before legalization the cells are off the rails, so only the grid and the fixed instances are checked then.
proc check_supply {{stage placed}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  foreach net {VDD VSS} {
    # with_output_to_variable runs its body at global level, so the net name is substituted here.
    set command [list check_power_grid -net $net]
    if {$stage eq "global"} {
      lappend command -floorplanning
    }
    with_output_to_variable messages "catch {$command}"
    puts -nonewline $messages
    if {![string match "*All shapes on net $net are connected*" $messages]} {
      incr unconnected
    }
  }
  if {$unconnected} {
    error "unconnected supply"
  }
}

# REPORTS
proc report_clock_slack {file} {
  set handle [open $file w]
  foreach group {core_clk mem_clk reg_clk scan_clk} {
    set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      puts $handle "$group setup_slack_ps [format %.1f [get_property [lindex $paths 0] slack]]"
    }
  }
  puts $handle "tns_ps [format %.1f [total_negative_slack -max]]"
  puts $handle "worst_hold_ps [format %.1f [worst_slack -min]]"
  foreach corner $::corners {
    puts $handle "${corner}_setup_ps [format %.1f [worst_slack -max -corner $corner]]"
    puts $handle "${corner}_hold_ps [format %.1f [worst_slack -min -corner $corner]]"
  }
  close $handle
}
