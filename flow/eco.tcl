source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set input $::env(ECO_INPUT)
set mode $::env(SIGNOFF_MODE)
read_db $build/$input.odb
source $platform/setRC.tcl
remove_fillers

# PARASITICS
# Nets that the repair changes are estimated from placement, and every other net keeps its extracted
# parasitics. Global routes rebuilt from the guides in the database miss some pins, so the resizer cannot
# estimate from them (RSZ-0074).
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/$input.spef
}

# CONSTRAINTS
# The port budgets take their reference register from the clock arrivals when the SDC is read, so the
# parasitics come first, as in sign-off.
set ::clock_tree_built 1
read_constraints
if {$mode ne "func"} {
  with_output_to_variable messages { read_sdc constraints/aveiro_tsu_test.sdc }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages found]} {
    error "test constraints: $found"
  }
}
set_propagated_clock [all_clocks]
# Sign-off times on-chip variation, which puts the early derate on the launching clock path too.
sta::set_analysis_type_cmd on_chip_variation
# An ICG whose SE is held at 1 passes no clock edge in OpenSTA, so with scan_en held the registers behind every
# clock gate go untimed in shift. The repair session leaves scan_en free, which times the scan and the
# functional paths of those registers alike.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_dont_use $dont_use_cells
puts "eco $mode before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Every pin of a net with the master and place of its cell, to find the nets that the repair changed.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# REPAIR
set block [ord::get_db_block]
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Sign-off's extraction read up to 6% more slew than this session's, hence the margin. At 20% the pass buffered
# six nets that no check counts as a miss, and rerouting them stopped on a pin access error.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000
source flow/hold_cells.tcl
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# LEGALIZATION
# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net is changed when it gained or lost a pin, or a cell on it was resized or moved. Only these nets lose
# their wires, and the router keeps every other wire as it is.
set changed_nets {}
dict for {name terms} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  lappend changed_nets $name
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Pins next to a new or moved cell can lose their access points (DRT-1231 on an untouched scan input), so the
# nets of every cell that abuts one in its row are rerouted too.
set neighbour_count 0
if {[llength $changed_nets] > 0} {
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend moved [$inst getBBox]
    }
  }
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach other $moved {
      if {[$box yMin] == [$other yMin] && [$box xMax] >= [$other xMin] - $reach
          && [$box xMin] <= [$other xMax] + $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
          if {[$net getName] ni $changed_nets} {
            lappend changed_nets [$net getName]
            incr neighbour_count
            if {[$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
            }
          }
        }
        break
      }
    }
  }
}
puts "eco $mode: $neighbour_count nets of neighbouring cells rerouted"

set handle [open $build/12_eco_${mode}_nets.txt w]
puts $handle [join $changed_nets "\n"]
close $handle
set touched [llength $changed_nets]
puts "eco $mode: $touched nets changed"

# REPAIR SUMMARY
# New cells are counted by the prefix that the resizer gives them, resized cells by their new master.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    regsub {[0-9_]+$} $name {} prefix
    dict incr added "$prefix [[$inst getMaster] getName]"
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    dict incr resized "[dict get $masters_before $name] to [[$inst getMaster] getName]"
  }
}
set handle [open $build/12_eco_${mode}_repairs.txt w]
puts $handle "mode $mode"
puts $handle "nets_changed $touched"
dict for {kind count} $added {
  puts $handle "added $count $kind"
}
dict for {kind count} $resized {
  puts $handle "resized $count $kind"
}
close $handle
global_route -end_incremental -congestion_report_file $build/12_eco_${mode}_congestion.rpt
source flow/route_grid.tcl

# DETAILED ROUTE
if {$touched > 0} {
  set start [clock seconds]
  # A pin that loses its access point stops the router (DRT-1231). Its cell's nets lose their wires and the
  # route runs again, at most three times.
  # with_output_to_variable runs its body in a scope of its own, so the command and results are global.
  set ::route_command [list detailed_route -output_drc $build/12_eco_${mode}_drc.rpt -or_seed 1 -verbose 1 \
    -drc_report_iter_step 10]
  for {set attempt 1} {1} {incr attempt} {
    with_output_to_variable route_log { set ::route_failed [catch $::route_command ::route_error] }
    puts -nonewline $route_log
    set route_error $::route_error
    if {!$::route_failed} break
    set pins [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $route_log]
    if {$attempt >= 3 || [llength $pins] == 0} {
      error "eco $mode: detailed route failed: $route_error"
    }
    foreach {match inst_name} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco $mode: no instance $inst_name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "eco $mode: route attempt $attempt stopped at $inst_name, its nets are rerouted"
    }
  }
  set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
  puts "eco $mode: detailed route took $minutes min"
  set handle [open $build/12_eco_${mode}_repairs.txt a]
  puts $handle "route_minutes $minutes"
  close $handle
  check_antennas -report_file $build/12_eco_${mode}_antenna.rpt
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
write_db $build/12_eco_$mode.odb
