# CLOCK SLEW ECO
# A register gate's group can span a macro: the gate buffer then drives two clusters of registers on either side,
# and the wire round the macro slows the far cluster's clock edge. Run signoff_ninth read 89.6 ps at TT on 13
# registers of three such nets (u_read_count.entry_data rows 2, 3 and 6), against sign-off's 60 ps. This stage
# gives the far cluster of every net with a register clock pin over the selection limit a buffer of its own at the
# cluster's centre, legalizes only the new buffers, and routes the changed nets again. The session loads TT, where
# sign-off judges clock slew, and FF, where the later arrival of the far registers costs hold.
source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/12_eco.odb
source $platform/setRC.tcl
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/12_eco.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# SELECTION
# Register clock pins over 55 ps, 5 ps below sign-off's limit since this session's parasitics are the routed
# database's own extraction. Loads more than 20 um from their driver form the far cluster. A net whose far cluster
# holds every pin over the limit gets the buffer; any other net fails the stage, since a buffer would not mend it.
set select_ps 55.0
set far_um 20.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Sign-off judges the clock pins of registers, so clock gates and macros are left out.
set nets {}
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^(SDFH|DFF|ASYNC_DFF)} $master]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $select_ps} continue
  dict lappend nets [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
}
puts "clock eco: [dict size $nets] nets with register clock pins over $select_ps ps"

# The incremental global route starts ahead of the edits, so that it routes the nets that they create or change.
set count 0
set inserted {}
if {[dict size $nets] > 0} {
  global_route -start_incremental
}
dict for {net_name over} $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock eco: no net $net_name in the database"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    error "clock eco: net $net_name has no driver"
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  set far_iterms {}
  set far_names {}
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_um * $dbu} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend far [get_pins $name]
      lappend far_iterms $iterm
      # The database escapes the brackets of bus names, and the timer's full names do not.
      lappend far_names [string map {\\ ""} $name]
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
  }
  foreach entry $over {
    lassign $entry pin_name slew
    if {[lsearch -exact $far_names $pin_name] < 0} {
      error "clock eco: $pin_name ([format %.1f $slew] ps) on $net_name is not in the far cluster"
    }
  }
  set x [expr {$x_sum / [llength $far] / $dbu}]
  set y [expr {$y_sum / [llength $far] / $dbu}]
  insert_buffer -net $net_name -load_pins $far -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name clkfar_$count -net_name clkfar_net_$count
  # insert_buffer appends a number to the names that it is given, so the new net and buffer are found from a load.
  set new_net [[lindex $far_iterms 0] getNet]
  $new_net setSigType CLOCK
  set buffer ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  if {$buffer eq "" || ![string match clkfar_* $buffer]} {
    error "clock eco: no new buffer drives [$new_net getName]"
  }
  lappend inserted $buffer
  puts [format "clock eco: %s drives %d of %d loads of %s at (%.2f, %.2f), worst %.1f ps" $buffer \
    [llength $far] [llength $loads] $net_name $x $y [lindex [lsort -real -decreasing -index 1 $over] 0 1]]
  incr count
}

# LEGALIZATION
# Every cell but the new buffers is locked, so only they move to a legal site.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The split nets, the new nets, and the nets of every cell that abuts a new buffer in its row (whose pins can lose
# their access points, DRT-1231) lose their wires and are routed again; every other wire stays.
set changed {}
foreach name $inserted {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
  set box [$inst getBBox]
  set reach [expr {2 * $dbu}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE" || $other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMax] >= [$box xMin] - $reach
        && [$other_box xMin] <= [$box xMax] + $reach} {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
}
set handle [open $build/12_clock_eco_nets.txt w]
puts $handle [join [dict keys $changed] "\n"]
close $handle
puts "clock eco: $count buffers, [dict size $changed] nets routed again"
if {$count > 0} {
  dict for {name value} $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The new cells' nets were created after the incremental route started, so the router sees them as changed.
  global_route -end_incremental -congestion_report_file $build/12_clock_eco_congestion.rpt
  source flow/route_grid.tcl
  set start [clock seconds]
  detailed_route -output_drc $build/12_clock_eco_drc.rpt -or_seed 1 -verbose 1 -drc_report_iter_step 10
  puts "clock eco: detailed route took [format %.1f [expr {([clock seconds] - $start) / 60.0}]] min"
  check_antennas -report_file $build/12_clock_eco_antenna.rpt
}

# FILL
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
source flow/supply.tcl
write_db $build/12_clock_eco.odb
