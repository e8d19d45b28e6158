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
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::build/$::input.spef
  }
}
load_parasitics

# CONSTRAINTS
# The port budgets take their reference register from the clock arrivals when the SDC is read, so the
# parasitics come first, as in sign-off. In shift scan_en stays free (flow/mode_constraints.tcl), which times the
# scan and the functional paths of the registers behind every clock gate.
source flow/mode_constraints.tcl
read_mode_constraints $mode
set_propagated_clock [all_clocks]
# Sign-off times on-chip variation, which puts the early derate on the launching clock path too.
sta::set_analysis_type_cmd on_chip_variation
set_dont_use $dont_use_cells
puts "eco $mode before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# The threshold flavours of a cell share one footprint and pin layout, so a master is compared without its flavour.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  return $base
}

# Every pin of a net with the footprint and place of its cell, to find the nets that the repair changed. A threshold
# swap changes no net.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [footprint [[$inst getMaster] getName]] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# THRESHOLD SWAPS FOR SETUP
# Cells on the paths below the setup margin move to the next faster flavour (R to L, L to SL), which keeps every
# footprint, place and wire. A round whose swaps take hold below its floor gives back the swaps that lie on the
# failing hold paths. The resizer's own setup moves need routes for the nets that they change, and in the capture
# pass of run signoff_eighth its estimate from the incremental global route stopped on a net whose route reached one
# of its 17 pins (RSZ-0074), so the resizer only repairs what these swaps leave. Clock cells, clock gates, hold
# buffers, spare, tie and physical cells keep their flavour.
proc swap_candidate {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavour]} {
    return 0
  }
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(ICG|TIE|FILLER|DECAP|TAP|HB)} $base] || [string match spare_cell_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc swap_for_setup {block setup_margin hold_floor} {
  set faster {R L L SL}
  set swapped 0
  set given_back 0
  set kept {}
  for {set round 1} {$round <= 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if {[llength $ends] == 0} break
    set batch {}
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        regsub {/[^/]+$} [get_full_name $pin] {} name
        if {[dict exists $batch $name] || [dict exists $kept $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![swap_candidate $inst]} continue
        set master [[$inst getMaster] getName]
        regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour
        set target [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
        if {$target eq "NULL"} continue
        dict set batch $name [list $inst $master]
        $inst swapMaster $target
      }
    }
    if {[dict size $batch] == 0} break
    # Swaps on hold paths below the floor go back, and their cells keep their flavour from then on.
    set back 0
    for {set pass 0} {$pass < 20 && [worst_slack -min] < $hold_floor} {incr pass} {
      set count 0
      foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
          -slack_max $hold_floor] {
        foreach pin [[$path_end path] pins] {
          regsub {/[^/]+$} [get_full_name $pin] {} name
          if {[dict exists $batch $name]} {
            lassign [dict get $batch $name] inst master
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict unset batch $name
            dict set kept $name 1
            incr count
          }
        }
      }
      incr back $count
      if {$count == 0} break
    }
    dict for {name entry} $batch {
      dict set kept $name 1
    }
    incr swapped [dict size $batch]
    incr given_back $back
    puts [format "eco swap round %d: %d swapped, %d given back, setup %.1f ps, hold %.1f ps" $round \
      [dict size $batch] $back [worst_slack -max] [worst_slack -min]]
    if {[dict size $batch] == 0} break
  }
  return [list $swapped $given_back]
}

# REPAIR
set block [ord::get_db_block]
set pins_before [net_pins $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set hold_floor [expr {min([worst_slack -min], 5.0)}]
lassign [swap_for_setup $block 5.0 $hold_floor] swaps swaps_back
puts [format "eco $mode swaps: %d kept, %d given back, setup %.1f ps, hold %.1f ps" $swaps $swaps_back \
  [worst_slack -max] [worst_slack -min]]
# A swap made outside the resizer leaves the estimator's state behind the netlist, and the resizer then stops
# (EST-0104). The swaps change no wire, so the extracted parasitics are read again.
if {$swaps > 0} {
  load_parasitics
  puts [format "eco $mode after swaps, parasitics read again: setup %.1f ps, hold %.1f ps" [worst_slack -max] \
    [worst_slack -min]]
}
global_route -start_incremental

# REGISTER DOMAIN IN SHIFT
# In shift and capture the register domain takes scan_clk through the scan leg (A1) of its clock mux. The tree stage
# aligns the domain with core_clk in func, but scan_clk reaches the core registers through a chain of slew buffers
# and the clock controllers' muxes. In release 1.5's layout the domain was clocked about 100 ps ahead of the
# register at the mean at FF (240.3 against 341.8 ps on the early paths of sign-off's worst output hold), and the
# register port's outputs, budgeted against that register, held by a few picoseconds of hold buffers. Delay buffers on the scan leg alone bring the middle of the domain's
# arrivals up to the mean at this session's corner (FF), and leave func as the tree stage set it.
proc register_domain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set gate [expr {[string match ICG* [$master getName]] && $pin eq "CLK"}]
        if {!$gate && [$master isSequential] && $pin eq "CLK"} {
          dict set found [$inst getName] 1
        } elseif {$gate || ([regexp {^(BUF|INV)} [$master getName]] && $pin eq "A")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The middle of the domain's arrivals and the mean of every scan_clk register, in ps, as the port budgets
# measure them (::clock_arrival::measure, from sign-off's sdc.tcl, which the SDC sources).
proc register_offset {domain} {
  lassign [::clock_arrival::measure scan_clk] clock pins means
  if {[dict size $means] != 1} {
    error "the register domain is aligned at one corner, not at [dict keys $means]"
  }
  set times {}
  dict for {pin corners} $pins {
    if {[dict exists $domain [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend times [lindex [dict values $corners] 0]
    }
  }
  if {[llength $times] != [dict size $domain]} {
    error "[llength $times] of the register domain's [dict size $domain] registers have a scan_clk arrival"
  }
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  return [list [expr {$middle * 1e12}] [expr {[lindex [dict values $means] 0] * 1e12}]]
}

set align_count 0
if {$mode eq "shift"} {
  set mux [$block findInst u_reg_clock_mux.u_mux]
  set domain [register_domain [[$mux findITerm Y] getNet]]
  lassign [$mux getLocation] mux_x mux_y
  set dbu [$block getDbUnitsPerMicron]
  set align_cell BUFx2_ASAP7_75t_L
  # An LVT BUFx2 driving one mux input adds about 9.5 ps at FF; each round measures it again.
  set align_step 9.5
  for {set round 0} {$round < 4} {incr round} {
    lassign [register_offset $domain] middle mean
    set count [expr {int(floor(($mean - $middle) / $align_step))}]
    puts [format "register domain round %d: %d registers, middle %.1f ps, scan_clk mean %.1f ps, %d delay buffers" \
      $round [dict size $domain] $middle $mean [expr {max($count, 0)}]]
    if {$count <= 0} break
    for {set index 0} {$index < $count} {incr index} {
      set leg [[$mux findITerm A1] getNet]
      insert_buffer -load_pins [get_pins u_reg_clock_mux.u_mux/A1] -buffer_cell $align_cell \
        -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
        -buffer_name clkalign_reg_$align_count -net_name clkalign_reg_net_$align_count
      [[$mux findITerm A1] getNet] setSigType [$leg getSigType]
      incr align_count
    }
    lassign [register_offset $domain] moved
    set align_step [expr {($moved - $middle) / $count}]
  }
  puts "register domain: $align_count delay buffers on the scan leg"
}

# Sign-off's extraction read up to 6% more slew than this session's, hence the margin. At 20% the pass buffered
# six nets that no check counts as a miss, and rerouting them stopped on a pin access error.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000
source flow/hold_cells.tcl
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# LEGALIZATION
# Only new and resized cells move; a cell that changed only its flavour keeps its place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [footprint [dict get $masters_before $name]] eq [footprint [[$inst getMaster] getName]]} {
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
# A net is changed when it gained or lost a pin, or a cell on it changed its footprint or moved. Only these nets lose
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
    if {![dict exists $masters_before $name]
        || [footprint [dict get $masters_before $name]] ne [footprint [[$inst getMaster] getName]]} {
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
