# Metal-only ECO on a routed database: spare cells are reconnected as a table says, and only the nets whose
# pins changed are routed again. No cell is added, removed, resized or moved, so the base layers stay as they
# were; the stage stops if the start database does not match the table, or if any cell changed.
#
# Environment: FLOW_BUILD (output folder), ECO_START (routed database), ECO_TABLE (pins), ECO_TAPS (nets read),
# ECO_ACCESS (cells whose nets are routed again for pin access).
# Output: $FLOW_BUILD/12_eco.odb, 12_eco_drc.rpt, 12_eco_antenna.rpt, 12_eco_summary.txt, 12_eco_nets.txt.
source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $::env(ECO_START)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A table has '#' comments, a header line and tab-separated rows.
proc read_table {path} {
  set handle [open $path]
  set rows {}
  set header {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "$path: a row has [llength $fields] fields, the header [llength $header]: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  if {[llength $rows] == 0} {
    error "$path: no rows"
  }
  return $rows
}

proc find_iterm {block spec} {
  set slash [string last "/" $spec]
  set inst [$block findInst [string range $spec 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance [string range $spec 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $spec"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return "none"
}

# START STATE
# Every cell's master, place and orientation, to prove afterwards that none changed.
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set cells_before [cell_state $block]

# TAPPED NETS
set taps {}
foreach row [read_table $::env(ECO_TAPS)] {
  set name [dict get $row name]
  if {[dict get $row how] eq "pin"} {
    set net [[find_iterm $block [dict get $row where]] getNet]
  } else {
    set net [$block findNet [dict get $row where]]
  }
  if {$net eq "NULL"} {
    error "tap $name: no net at [dict get $row where]"
  }
  set driver [driver_of $net]
  if {$driver ne [dict get $row driver]} {
    error "tap $name: [$net getName] is driven by $driver, the table expects [dict get $row driver]"
  }
  dict set taps $name $net
  puts "tap $name: [$net getName] ($driver)"
}

# EDITS
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set touched {}
set new_nets {}
set spares_used {}
foreach row [read_table $::env(ECO_TABLE)] {
  set inst_name [dict get $row instance]
  set iterm [find_iterm $block "$inst_name/[dict get $row pin]"]
  set inst [$iterm getInst]
  set net_spec [dict get $row net]
  if {[string match "new:*" $net_spec]} {
    set net_name [string range $net_spec 4 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend new_nets $net_name
    } elseif {$net_name ni $new_nets} {
      error "new net $net_name exists in the start database"
    }
  } elseif {[dict exists $taps $net_spec]} {
    set net [dict get $taps $net_spec]
  } else {
    error "net $net_spec is neither new nor a listed tap"
  }
  if {[string match "spare_cell_*" $inst_name] && $inst_name ni $spares_used} {
    lappend spares_used $inst_name
  }
  # odb refuses to reconnect a dont_touch cell or net, so the mark is lifted for the edit and set again.
  set old [$iterm getNet]
  set marks {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch false
      lappend marks $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  foreach object $marks {
    $object setDoNotTouch true
  }
}
# A used spare gate stays dont_touch, so no later repair resizes it.
foreach name $spares_used {
  set inst [$block findInst $name]
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    $inst setDoNotTouch true
  }
}

# PINS WITHOUT ACCESS
# Some pins of the start database have no access point once the router starts from its wires (DRT-1231), far
# from the change. Their cells' nets are routed again from the start rather than after a failed attempt.
set access_nets {}
foreach row [read_table $::env(ECO_ACCESS)] {
  set inst [$block findInst [dict get $row instance]]
  if {$inst eq "NULL"} {
    error "no instance [dict get $row instance]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      lappend access_nets [$net getName]
    }
  }
}

# TOUCHED NETS
# Every net that gained or lost a pin loses its wires and is routed again; every other wire stays.
set touched_names [lsort [concat [dict keys $touched] $access_nets]]
foreach name $touched_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $build/12_eco_nets.txt w]
puts $handle [join $touched_names "\n"]
close $handle
global_route -end_incremental -congestion_report_file $build/12_eco_congestion.rpt

# DETAILED ROUTE
# A pin that loses its access point stops the router (DRT-1231). Its cell's nets lose their wires and the
# route runs again, at most three times. with_output_to_variable runs its body in a scope of its own, so the
# command and its results are global.
set start [clock seconds]
set ::route_command [list detailed_route -output_drc $build/12_eco_drc.rpt -or_seed 1 -verbose 1 \
  -drc_report_iter_step 10]
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
  with_output_to_variable route_log { set ::route_failed [catch $::route_command ::route_error] }
  puts -nonewline $route_log
  if {!$::route_failed} break
  set pins [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $route_log]
  if {$attempt >= 3 || [llength $pins] == 0} {
    error "detailed route failed: $::route_error"
  }
  foreach {match inst_name} $pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
    puts "route attempt $attempt stopped at $inst_name, its nets are routed again"
  }
}
set route_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
puts "detailed route took $route_minutes min"
check_antennas -report_file $build/12_eco_antenna.rpt

# FILL
# The spare cells keep their places, so no gap opens and the fill of 1.1 stays; filler placement must add nothing.
set fill_cells {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
source flow/supply.tcl

# FROZEN CELLS
set cells_after [cell_state $block]
set changes {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changes "removed $name"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend changes "changed $name: $state to [dict get $cells_after $name]"
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changes "added $name"
  }
}
if {[llength $changes] > 0} {
  error "cells changed:\n[join [lrange $changes 0 20] \n]"
}

# SUMMARY
set handle [open $build/12_eco_summary.txt w]
puts $handle "start $::env(ECO_START)"
puts $handle "cells [dict size $cells_after] (unchanged)"
foreach name $spares_used {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $handle [format "spare %s %s %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts $handle "new_nets [llength $new_nets]"
puts $handle "nets_touched [llength [dict keys $touched]]"
puts $handle "nets_rerouted_for_access_up_front [llength $access_nets]"
foreach name [lsort [dict keys $touched]] {
  puts $handle "net $name [llength [[$block findNet $name] getITerms]]"
}
puts $handle "nets_rerouted_for_access [llength [lsort -unique $rerouted]]"
puts $handle "route_minutes $route_minutes"
close $handle
write_db $build/12_eco.odb
