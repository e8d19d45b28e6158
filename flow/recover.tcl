source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
read_db $build/11_droute.odb
source $platform/setRC.tcl
foreach corner $corners {
  read_spef -corner $corner $build/11_droute.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# CANDIDATES
# The threshold flavours of a cell share one footprint, so a swap needs no new placement or routing. Cells that
# drive a clock net, clock gates, spare cells, tie cells and physical cells keep their flavour. Registers are
# candidates, judged on their data pins and output.
set block [ord::get_db_block]
set slower {SL L L R}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
  if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[regexp {^(ICG|TIE|FILLER|DECAP|TAP)} $base] || [string match spare_cell_* [$inst getName]]} continue
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set drives_clock 1
      break
    }
  }
  if {$drives_clock} continue
  lappend candidates $inst
}

proc flavour_counts {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc cell_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc swap_flavour {inst flavour} {
  regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> base
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

report_power -corner SS
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "recover before: setup %.1f ps, hold %.1f ps, flavours %s, %d candidates" $setup_before $hold_before \
  [flavour_counts] [llength $candidates]]

# SWAP BY SLACK
# Cells whose worst path has the most slack go first, in batches by slack. After each batch every path below the
# margin gives back the swaps of that batch that lie on it, and those cells keep their flavour. The margin is the
# routed ECO's own setup margin plus the 5 ps by which the ECO's figures came out above sign-off's.
set setup_margin 10.0
set setup_floor [expr {min($setup_before, $setup_margin)}]
set hold_margin [expr {min($hold_before, 5.0)}]
set frozen {}

# Swaps of the batch on the paths below a margin go back, and their cells are frozen.
proc give_back {batch path_type margin} {
  set given_back 0
  for {set round 0} {$round < 50} {incr round} {
    set ends [find_timing_paths -path_delay $path_type -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin]
    if {[llength $ends] == 0} break
    set count 0
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        regsub {/[^/]+$} [get_full_name $pin] {} name
        if {[dict exists $batch $name] && ![dict exists $::frozen $name]} {
          lassign [dict get $batch $name] inst flavour
          swap_flavour $inst $flavour
          dict set ::frozen $name 1
          incr count
        }
      }
    }
    incr given_back $count
    if {$count == 0} break
  }
  return $given_back
}
set swapped_total 0
set reverted_total 0
foreach pass {1 2} {
  foreach threshold {200 120 80 50 35 25} {
    set batch {}
    foreach inst $candidates {
      set name [$inst getName]
      if {[dict exists $::frozen $name]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(SL|L)$} $master -> flavour]} continue
      if {[cell_slack $inst] >= $threshold} {
        dict set batch $name [list $inst $flavour]
      }
    }
    dict for {name entry} $batch {
      lassign $entry inst flavour
      swap_flavour $inst [dict get $slower $flavour]
    }
    set reverted [give_back $batch min $hold_margin]
    incr reverted [give_back $batch max $setup_margin]
    # A swap given back loads its driver more, which can push a path without swaps below the margin, so such a
    # batch goes back whole.
    if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_margin} {
      dict for {name entry} $batch {
        if {![dict exists $::frozen $name]} {
          lassign $entry inst flavour
          swap_flavour $inst $flavour
          dict set ::frozen $name 1
          incr reverted
        }
      }
    }
    set kept [expr {[dict size $batch] - $reverted}]
    incr swapped_total $kept
    incr reverted_total $reverted
    puts [format "recover pass %d, slack %3d ps: %5d swapped, %4d given back, setup %.1f ps, hold %.1f ps" $pass \
      $threshold $kept $reverted [worst_slack -max] [worst_slack -min]]
  }
}

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "recover after: setup %.1f ps, hold %.1f ps, flavours %s, %d swaps kept, %d given back" \
  $setup_after $hold_after [flavour_counts] $swapped_total $reverted_total]
if {$setup_after < $setup_floor || $hold_after < $hold_margin} {
  error "recovery left setup at $setup_after ps and hold at $hold_after ps"
}
report_power -corner SS
write_db $build/11_recover.odb
