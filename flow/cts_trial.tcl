source flow/settings.tcl
source flow/checks.tcl
read_db $::env(FLOW_BUILD)/7_place.odb
source $platform/setRC.tcl
read_constraints
set_dont_use $dont_use_cells

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well before the flops, so their clock pins
# leave the net now and join the leaf net of their nearest flop once the tree is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![sta::is_clock [sta::get_port_pin_error pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]]} continue
    set neighbours {}
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "" && [string match SDFH* [[[$other getInst] getMaster] getName]]} {
        lappend neighbours [$other getInst]
      }
    }
    lappend macro_clocks [list $iterm $neighbours]
    $iterm disconnect
  }
}

# CLOCK TREE
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable

foreach entry $macro_clocks {
  lassign $entry iterm neighbours
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach flop $neighbours {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}

detailed_placement
check_placement
source flow/supply.tcl
write_db $::env(FLOW_BUILD)/8_cts_trial.odb

# INSERTION DELAY
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
estimate_parasitics -placement
set out $::env(FLOW_BUILD)
report_clock_latency -clock {core_clk mem_clk} -digits 1 > $out/8_cts_latency.rpt
report_clock_skew -setup -digits 1 >> $out/8_cts_latency.rpt
report_clock_slack $out/8_cts_slack.txt
