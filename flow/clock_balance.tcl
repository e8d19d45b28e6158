source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set mode $::env(SIGNOFF_MODE)
set step $::env(BALANCE_STEP)
set block_name 12_clock_balance
set swap_file $build/${block_name}_swaps.txt

# PARASITICS
# Extraction rewrites every wire of the database and drops the router's patches, so no session here extracts: every
# session reads the parasitics that the extraction session of the routed ECO wrote (flow/eco_parasitics.tcl). A
# flavour swap keeps footprint, place and wire, so they serve the swapped database too.
if {$step eq "swap"} {
  read_db $build/12_eco_slow.odb
} else {
  read_db $build/$block_name.odb
}
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $build/12_eco_slow.spef
}

# CONSTRAINTS
source flow/mode_constraints.tcl
read_mode_constraints $mode
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
set block [ord::get_db_block]

# CLOCK PATHS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The tree cells between a register's clock pin and its root gate, leaf first; empty for a register of another
# tree.
set ::roots {u_pipe_gate.u_icg u_tracker_gate.u_icg u_engine_gate.u_icg u_regs.u_stat_gate.u_icg
  clkroot_core_clk_ungated}
proc tree_path {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return {}
  }
  set net [$input getNet]
  set path {}
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    if {[$driver getName] in $::roots} {
      return $path
    }
    lappend path [$driver getName]
    set input [clock_input $driver]
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc check_timing {label} {
  set failed 0
  foreach corner $::corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "%s %s %s: setup %.1f ps, hold %.1f ps" $label $::mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      set failed 1
    }
  }
  return $failed
}

# CLOCK BALANCE
# Extraction reads the routed core_clk tree from 330.4 to 410.1 ps at SS where the tree stage's estimate read 351.7
# to 393.0 ps, since wires of the same estimated length route differently. Each tree cell below a root gate whose
# registers all lie inside the window stays so by 8 ps after a swap moves one flavour: toward SLVT where its latest
# register is after the window, toward RVT where its earliest is before it. Cells nearest the registers go first,
# and a register takes at most one swap on its path in each round. On the release 1.5 build's recovered database
# a trial took the tree from 330.5 to 389.7 ps with 41 swaps, and the window was set from it.
set window_late 390.0
set window_early 330.0
set swap_step 8.0
proc any_touched {touched pins} {
  foreach pin $pins {
    if {[dict exists $touched $pin]} {
      return 1
    }
  }
  return 0
}

check_timing before
if {$step eq "swap"} {
  set sinks {}
  set cell_sinks {}
  set cell_depth {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match u_*_occ.* [$inst getName]]} continue
    set path [tree_path $inst]
    if {![llength $path]} continue
    lappend sinks $pin
    set depth [llength $path]
    foreach name $path {
      dict lappend cell_sinks $name $pin
      dict set cell_depth $name $depth
      incr depth -1
    }
  }
  set order {}
  foreach {name depth} [lsort -integer -decreasing -stride 2 -index 1 $cell_depth] {
    lappend order $name
  }

  set faster {R L L SL}
  set slower {SL L L R}
  set swaps {}
  for {set round 0} {$round < 8} {incr round} {
    set arrival {}
    foreach pin $sinks {
      dict set arrival $pin [get_property $pin arrival_max_rise]
    }
    set times [dict values $arrival]
    puts [format "clock balance round %d: %d registers, %.1f to %.1f ps" $round [llength $sinks] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set touched {}
    set count 0
    foreach name $order {
      set pins [dict get $cell_sinks $name]
      set times [lmap pin $pins {dict get $arrival $pin}]
      set late [tcl::mathfunc::max {*}$times]
      set early [tcl::mathfunc::min {*}$times]
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} continue
      set flavour_to ""
      if {$late > $window_late && $flavour ne "SL" && $early - $swap_step >= $window_early} {
        set flavour_to [dict get $faster $flavour]
      } elseif {$early < $window_early && $flavour ne "R" && $late + $swap_step <= $window_late} {
        set flavour_to [dict get $slower $flavour]
      }
      if {$flavour_to eq ""} continue
      if {[any_touched $touched $pins]} continue
      foreach pin $pins {
        dict set touched $pin 1
      }
      if {![dict exists $swaps $name]} {
        dict set swaps $name $master
      }
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour_to]
      incr count
    }
    puts "clock balance round $round: $count swaps"
    if {$count == 0} break
  }

  set file [open $swap_file w]
  dict for {name master} $swaps {
    puts $file "$name $master [[[$block findInst $name] getMaster] getName]"
  }
  close $file
  puts "clock balance: [dict size $swaps] cells swapped, listed in $swap_file"
}

# GIVE-BACK
# Each mode gives back the swaps on the clock paths of its failing registers, which returns those cells to the
# flavour that the routed ECO timed. The last sessions check func and shift again and give nothing back, so every
# mode is timed on the database that is written.
set swaps {}
set file [open $swap_file r]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line name original swapped
  dict set swaps $name $original
}
close $file
for {set round 0} {$round < 4} {incr round} {
  set paths [concat [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] \
    [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1]]
  if {![llength $paths]} break
  if {$step eq "final"} {
    error "[llength $paths] failing paths in $mode after the clock balance"
  }
  set given 0
  foreach path $paths {
    foreach pin [list [$path startpoint] [$path endpoint]] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      foreach name [tree_path $inst] {
        if {![dict exists $swaps $name]} continue
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne [dict get $swaps $name]} {
          $inst swapMaster [[ord::get_db] findMaster [dict get $swaps $name]]
          incr given
        }
      }
    }
  }
  puts "give-back round $round: [llength $paths] failing paths, $given swaps given back"
  if {$given == 0} break
}
set file [open $swap_file w]
set kept 0
dict for {name original} $swaps {
  set now [[[$block findInst $name] getMaster] getName]
  puts $file "$name $original $now"
  incr kept [expr {$now ne $original}]
}
close $file
puts "clock balance $mode: $kept swaps kept"

if {[check_timing after]} {
  error "timing fails in $mode after the clock balance"
}
write_db $build/$block_name.odb
