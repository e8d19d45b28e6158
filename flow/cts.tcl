source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW_BUILD)
set input_db $build/7_place.odb
if {[info exists ::env(CTS_INPUT)]} {
  set input_db $::env(CTS_INPUT)
}
read_db $input_db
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
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} {
      error "macro [$inst getName] has no net on $pin"
    }
    set neighbours {}
    foreach other [[$iterm getNet] getITerms] {
      if {[string match SDFH* [[[$other getInst] getMaster] getName]]} {
        lappend neighbours [$other getInst]
      }
    }
    if {[llength $neighbours] == 0} {
      error "macro [$inst getName] shares its $pin net with no flop"
    }
    lappend macro_clocks [list $iterm $neighbours]
    $iterm disconnect
  }
}
if {[llength $macro_clocks] != 10} {
  error "expected 10 macro clock pins, found [llength $macro_clocks]"
}

# CLOCK BRANCHES
# Below each clock controller the root gates and one buffer for the ungated registers share a short net at the
# clock pin. Each branch then gets a tree of its own, so no root gate hangs at a leaf of another tree.
set root_gates {
  core_clk {u_pipe_gate.u_icg u_tracker_gate.u_icg u_engine_gate.u_icg u_regs.u_stat_gate.u_icg}
  mem_clk {u_dram_fifo.u_read_gate.u_icg}
}
set branch_nets {}
foreach {clock gates} $root_gates {
  set controller [$block findInst [string map {_clk _occ} "u_$clock"].u_mode_mux.u_mux]
  set root_net [[$controller findITerm Y] getNet]
  set ungated_pins {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getInst] getName] ni $gates} {
      lappend ungated_pins $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkroot_${clock}_ungated]
  set ungated_net [odb::dbNet_create $block ${clock}_ungated]
  $ungated_net setSigType CLOCK
  foreach iterm $ungated_pins {
    $iterm disconnect
    $iterm connect $ungated_net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $ungated_net
  lassign [$controller getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend branch_nets [[[$block findInst clkroot_${clock}_ungated] findITerm Y] getNet]
  foreach gate $gates {
    lappend branch_nets [[[$block findInst $gate] findITerm GCLK] getNet]
  }
}
# GROUPS BY LOCATION
proc net_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crosses_macro {iterms} {
  lassign [net_span $iterms] x_min y_min x_max y_max
  foreach box $::macro_boxes {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$x_min < $box_x_max && $x_max > $box_x_min && $y_min < $box_y_max && $y_max > $box_y_min} {
      return 1
    }
  }
  return 0
}

# One buffer for all far loads drove up to 79 fF and added 53 ps, so the far loads are cut by location into
# groups of a few, each with its own buffer. A group of more than six is also cut while its span (width plus
# height) is over the limit, since the leaf wire, not the pin count, sets the clock slew of a spread group.
# Register gate groups are also cut, whatever their size, while their box overlaps a macro: in release 1.4's
# build three such groups had registers on both sides of a read-count macro and read 89.6 ps of clock slew at TT
# after routing, which only a repair after routing brought back.
proc split_groups {iterms size {span 0} {macros 0}} {
  lassign [net_span $iterms] x_min y_min x_max y_max
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wide [expr {$span > 0 && ($x_max - $x_min + $y_max - $y_min) > $span * $dbu}]
  set across [expr {$macros && [llength $iterms] > 1 && [crosses_macro $iterms]}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $size && (!$wide || [llength $iterms] <= 6) && !$across)} {
    return [list $iterms]
  }
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $size $span $macros] \
    [split_groups [lrange $sorted $half end] $size $span $macros]]
}

# REGISTER GATES
# The tree builder hangs clock gates on the root of their branch and builds a tree below each, which adds levels
# that no other register has. So the tree is built over the registers alone: each register gate's loads move to
# the gate's own clock net for the tree stage, and the gate is put back after it, in the place of a leaf buffer.
# The gate moves to the centre of its group and takes an SLVT cell sized for the group's load.
set register_gates {}
set register_clock [[[$block findInst u_reg_clock_mux.u_mux] findITerm Y] getNet]
set gate_roots [concat $branch_nets [list $register_clock]]
foreach net $gate_roots {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend register_gates [$iterm getInst]
    }
  }
}
set gate_loads {}
set gate_sizes {}
set gate_direct {}
set ::gate_direct_pins 20
set ::gate_direct_span 60
set ::gate_group_pins 25
set ::gate_group_span 60
set dbu [$block getDbUnitsPerMicron]
foreach gate $register_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set clock_net [[$gate findITerm CLK] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $clock_net
  }
  [$gate findITerm CLK] disconnect
  dict set gate_loads [$gate getName] $loads
  # A gate drives its registers itself up to 20 pins over 60 um of span (width plus height). In release 1.3's
  # first build ICGx5 gates on 25 to 36 registers over 60 to 80 um read 74 to 96 ps of clock slew at TT after
  # routing, and every gate on at most 20 read 60 ps or less.
  set direct [expr {[llength $loads] <= $::gate_direct_pins && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $::gate_direct_span * $dbu
    && ![crosses_macro $loads]}]
  dict set gate_direct [$gate getName] $direct
  set master [expr {$direct && [llength $loads] <= 8 ? "ICGx3_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_SL"}]
  $gate swapMaster [[ord::get_db] findMaster $master]
  dict incr gate_sizes $master
  $gated_net setSigType CLOCK
  $gate setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
puts "register gates: [llength $register_gates] ($gate_sizes) off the tree while it is built"

# The tree builder moves the driver of each tree to the tree's centre, so the clock roots are legalized and
# fixed where they are.
detailed_placement
foreach {pin patterns} $clock_roots {
  foreach inst [$block getInsts] {
    foreach pattern [concat $patterns clkroot_*] {
      if {[string match $pattern [$inst getName]]} {
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
}

set tree_nets {}
foreach net $branch_nets {
  lappend tree_nets [$net getName]
}
lappend tree_nets [[[[$block findInst u_reg_clock_mux.u_mux] findITerm Y] getNet] getName]
lappend tree_nets [[$block findNet scan_clk] getName]
puts "clock tree nets: $tree_nets"

# CLOCK TREE
# Clock wires are estimated with the M6 values. Against OpenRCX on the routed tree the M5 values read the clock
# arrival of the registers at FF 1 to 19 ps late, most behind the long trunk nets, which carry the tree's
# double-spacing rule, and least behind delay cells, so hold between branches came out up to 16 ps worse after
# extraction. With M6 the error lies within 5 ps either way for 98% of the registers.
set_wire_rc -clock -layer M6
set cts_options {}
if {[info exists ::env(CTS_OPTIONS)]} {
  set cts_options $::env(CTS_OPTIONS)
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers -sink_clustering_enable \
  -clk_nets $tree_nets {*}$cts_options
if {[info exists ::env(CTS_POST)]} {
  eval $::env(CTS_POST)
}

# CLOCK RULE
# The tree builder gives its root nets double spacing on every layer. Below the clock layers these nets only drop
# to M1 pins, whose vias sit closer than that to the followpin rails and to abutting cells. A fresh route passes
# them, but a route that starts from the stored wires reports each one as a spacing violation that it cannot
# clear (123 in the release 1.2 ECO route). The rule keeps double spacing on the clock layers only.
set tech [[ord::get_db] getTech]
set clock_bottom [[$tech findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $clock_bottom} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}

# Each macro clock pin gets a buffer of its own, driven from the input of the leaf buffer nearest to it, so it
# sits at leaf depth without stretching a leaf net to the macro edge.
set macro_count 0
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
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_driver ""
  foreach other [$leaf_net getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_driver [$other getInst]
    }
  }
  set parent_net [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkmacro_$macro_count]
  set macro_net [odb::dbNet_create $block clkmacro_net_$macro_count]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_count
}

# LONG TREE NETS
# A tree net that reaches leaf buffers far apart is slow at its far end. Its far loads get a buffer of their own at
# their centre, which trades the long wire for one stage.
set split_size 6
set split_limit 60
if {[info exists ::env(CTS_SPLIT_UM)]} {
  set split_limit $::env(CTS_SPLIT_UM)
}
set split_count 0
set splits {}
set block_dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4 || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $split_limit * $block_dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] < 2} continue
  foreach group [split_groups $far $split_size] {
    lassign [net_span $group] x_min y_min x_max y_max
    set pins {}
    foreach iterm $group {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lappend splits [list [$net getName] $pins [expr {($x_min + $x_max) / 2.0 / $block_dbu}] [expr {($y_min + $y_max) / 2.0 / $block_dbu}]]
  }
}
estimate_parasitics -placement
foreach split $splits {
  lassign $split net_name pins x y
  insert_buffer -net $net_name -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_SL -location [list $x $y] \
    -buffer_name clksplit_${split_count} -net_name clksplit_net_${split_count}
  incr split_count
}
puts "long tree nets: $split_count split"

# LEAF REPAIR
# The tree builder leaves some registers on a buffer one level above the leaves, and a few on a leaf buffer far
# away. Each of those moves to the nearest leaf buffer of its own branch.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![string match BUF* $master] && ![string match INV* $master]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set dbu [$block getDbUnitsPerMicron]
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]
        && ![string match clkload* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set moved_sinks 0
foreach net $branch_nets {
  set sinks [clock_sinks $net]
  set leaves {}
  foreach iterm $sinks {
    set sink_net [$iterm getNet]
    if {![drives_buffers $sink_net] && ![string match clkmacro_* [[net_driver $sink_net] getName]]} {
      dict set leaves [$sink_net getName] [list [net_driver $sink_net] $sink_net]
    }
  }
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set current [net_driver [$iterm getNet]]
    set current_distance [distance $inst $current]
    if {$current_distance < 30 * $dbu && ![drives_buffers [$iterm getNet]]} continue
    set best_distance 1e18
    set best_net ""
    dict for {name leaf} $leaves {
      lassign $leaf leaf_inst leaf_net
      set leaf_distance [distance $inst $leaf_inst]
      if {$leaf_distance < $best_distance} {
        set best_net $leaf_net
        set best_distance $leaf_distance
      }
    }
    if {$best_net ne "" && $best_net ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best_net
      incr moved_sinks
    }
  }
}
puts "leaf repair: $moved_sinks registers moved to a nearer leaf"

# CLOCK ENDPOINTS
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
# Register and macro clock pins below a net, through buffers and register gates.
proc clock_endpoints {net} {
  set endpoints {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![string match INV* $master]} {
        lappend endpoints $iterm
      }
    }
  }
  return $endpoints
}

proc branch_arrivals {net} {
  set arrivals {}
  foreach iterm [clock_endpoints $net] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# REGISTER GATES BACK
# Each gate takes back its registers and stands where a leaf buffer would: its clock pin goes on the input net of
# the leaf buffer that holds most of its registers. A group that its gate cannot drive alone is cut by location
# into groups of at most 25 registers and 60 um of span, each on an LVT BUFx16f below the gate, and that gate goes
# one level higher. In the first build such groups over less than 60 um read at most 40 ps of slew at TT after
# routing, and those over 80 to 125 um up to 136 ps. A net takes at most eight gates, so a gate that finds its net
# full takes the nearest net of the same level in its branch, or of the next lower level. Leaf buffers left without
# loads are removed.
proc tree_levels {net levels_name} {
  upvar $levels_name levels
  set driver [net_driver $net]
  set height 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set height [expr {max($height, 1 + [tree_levels [[$inst findITerm Y] getNet] levels])}]
    }
  }
  if {$driver ne "" && [string match clkbuf_* [$driver getName]]} {
    dict lappend levels $height $net
  }
  return $height
}

proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
    return ""
  }
  return [[$driver findITerm A] getNet]
}

set root_levels {}
foreach net $gate_roots {
  set levels {}
  tree_levels $net levels
  dict set root_levels [$net getName] $levels
}
set dbu [$block getDbUnitsPerMicron]
set gate_count {}
# Twelve gates on one upper tree net of the tracker branch, 80 um long, read 197 ps of slew at TT after routing.
set gates_per_net 8
set gate_buffer_count 0
set fallback 0
set on_leaf 0
set emptied {}
foreach gate $register_gates {
  set loads [dict get $gate_loads [$gate getName]]
  set votes {}
  foreach iterm $loads {
    dict incr votes [[$iterm getNet] getName]
  }
  set leaf_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm $loads {
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $gated_net
    dict set emptied [$old_net getName] $old_net
  }
  set height 1
  if {![dict get $gate_direct [$gate getName]]} {
    foreach group [split_groups $loads $::gate_group_pins $::gate_group_span 1] {
      lassign [net_span $group] x_min y_min x_max y_max
      set pins {}
      foreach iterm $group {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      insert_buffer -net [$gated_net getName] -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L \
        -location [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]] \
        -buffer_name clkgate_$gate_buffer_count -net_name clkgate_net_$gate_buffer_count
      [[lindex $group 0] getNet] setSigType CLOCK
      incr gate_buffer_count
    }
    set height 2
  }
  set target [parent_net $leaf_net]
  for {set level 1} {$level < $height && $target ne "" && [parent_net $target] ne ""} {incr level} {
    set target [parent_net $target]
  }
  if {$target eq "" || ([dict exists $gate_count [$target getName]] && [dict get $gate_count [$target getName]] >= $gates_per_net)} {
    set root $leaf_net
    while {[parent_net $root] ne ""} {
      set root [parent_net $root]
    }
    set levels {}
    if {[dict exists $root_levels [$root getName]]} {
      set levels [dict get $root_levels [$root getName]]
    }
    set target ""
    for {set level $height} {$level >= 1 && $target eq ""} {incr level -1} {
      if {![dict exists $levels $level]} continue
      set best_distance 1e18
      foreach candidate [dict get $levels $level] {
        if {[dict exists $gate_count [$candidate getName]] && [dict get $gate_count [$candidate getName]] >= $gates_per_net} continue
        set candidate_distance [distance $gate [net_driver $candidate]]
        if {$candidate_distance < $best_distance} {
          set target $candidate
          set best_distance $candidate_distance
        }
      }
    }
    incr fallback
  }
  if {$target eq ""} {
    set target $leaf_net
    incr on_leaf
    puts "register gate [$gate getName] stays on leaf net [$leaf_net getName] of [$root getName], levels [dict keys $levels]"
  }
  [$gate findITerm CLK] connect $target
  dict incr gate_count [$target getName]
}
set removed_leaves 0
dict for {name net} $emptied {
  if {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver ne "" && [string match clkbuf_* [$driver getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed_leaves
    }
  }
}
puts "register gates back: [llength $register_gates] gates, $gate_buffer_count buffers below gates, $fallback on a nearest net, $on_leaf on a leaf net, $removed_leaves empty leaf buffers removed"

# CLOCK SLEW
# The M6 estimate reads the slew of a spread net low: in release 1.3's first build, nets that it put at 30 to
# 60 ps at TT reached 70 to 136 ps after routing, and one of 108 ps 197. Estimated with M4 values, nets up to
# 30 ps at TT stayed under 50 ps. So each leaf or gate net whose slew reads over 40 ps at SS with M4 values,
# about 30 ps at TT, is cut by location into two halves, each on a buffer at its centre. A net that drives
# buffers or gates is cut only from twice that, since its cut adds a level to a whole subtree: from one and a
# half times, the latest register came out at 402 ps, against 370, and the leaf balance took 2,115 delay cells,
# against 1,211. The balance below evens out the levels that this adds.
proc tree_net {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set name [$driver getName]
  return [expr {[string match clkbuf_* $name] || [string match clkgate_* $name] || [string match clksplit_* $name]
    || [string match clkslew_* $name] || [string match register_gate_* $name]}]
}

set ::slew_limit 40.0
set ::slew_count 0
proc cut_slow_nets {rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_wire_rc -clock -layer M4
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set cuts {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || ![tree_net $net]} continue
      set loads {}
      set worst 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      set upper [expr {[drives_buffers $net] || [llength [lsearch -all -glob [lmap iterm $loads {[$iterm getInst] getName}] register_gate_*]]}]
      if {$worst <= ($upper ? 2 : 1) * $::slew_limit || [llength $loads] < 2} continue
      set cell [expr {$upper ? "BUFx16f_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_L"}]
      foreach group [split_groups $loads [expr {([llength $loads] + 1) / 2}]] {
        lassign [net_span $group] x_min y_min x_max y_max
        set pins {}
        foreach iterm $group {
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        lappend cuts [list [$net getName] $pins [lindex $group 0] $cell [expr {($x_min + $x_max) / 2.0 / $dbu}] \
          [expr {($y_min + $y_max) / 2.0 / $dbu}]]
      }
    }
    puts "clock slew round $round: [llength $cuts] buffers for nets over $::slew_limit ps"
    if {![llength $cuts]} break
    foreach cut $cuts {
      lassign $cut net_name pins first cell x y
      insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell -location [list $x $y] \
        -buffer_name clkslew_$::slew_count -net_name clkslew_net_$::slew_count
      [$first getNet] setSigType CLOCK
      incr ::slew_count
    }
  }
  set_wire_rc -clock -layer M6
}

cut_slow_nets 2

# CLOCK ARRIVALS
proc net_late {net} {
  set late ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]
        || [string match ICG* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {$arrival ne "" && ($late eq "" || $arrival > $late)} {
      set late $arrival
    }
  }
  return $late
}

set core_roots [list [[[$block findInst clkroot_core_clk_ungated] findITerm Y] getNet]]
foreach gate [dict get $root_gates core_clk] {
  lappend core_roots [[[$block findInst $gate] findITerm GCLK] getNet]
}

proc domain_leaves {roots} {
  set leaves {}
  set nets $roots
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set has_sinks 0
    set has_gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
        set has_gates 1
      } elseif {![string match INV* $master]} {
        set has_sinks 1
      }
    }
    # A leaf net that also clocks a register gate is no leaf: delay ahead of it would delay the gate's registers
    # too, and the balance would chase its own latest register.
    if {!$has_sinks || $has_gates || [drives_buffers $net]} continue
    set driver [net_driver $net]
    set driver_master [[$driver getMaster] getName]
    if {[string match BUF* $driver_master] || ([string match ICG* $driver_master]
        && [$driver getName] ni $::root_gate_names)} {
      lappend leaves $net
    }
  }
  return $leaves
}

set ::root_gate_names [concat {*}[dict values $root_gates]]
set leaf_roots [dict create core_clk $core_roots]
set mem_roots [list [[[$block findInst clkroot_mem_clk_ungated] findITerm Y] getNet]]
foreach gate [dict get $root_gates mem_clk] {
  lappend mem_roots [[[$block findInst $gate] findITerm GCLK] getNet]
}
dict set leaf_roots mem_clk $mem_roots

# LATE GATES
# The registers of a few large gates, with two buffer levels below the gate, come out up to 30 ps after all others,
# and the leaf balance would delay every other leaf to them. So the gate above each leaf among the latest 3% goes
# one level up the tree, and the nets that it joins are cut again where their slew needs it. In a trial this took
# the latest register from 403 to 370 ps and the leaf balance from 2,321 delay cells to 1,211. Ahead of the branch
# balance the third round still moved seven gates (398 to 385 ps), so up to five rounds run.
proc leaf_gate {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match register_gate_* [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set lifted 0
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set lates {}
  foreach net [domain_leaves $core_roots] {
    set late [net_late $net]
    if {$late ne ""} {
      lappend lates [list $net $late]
    }
  }
  set sorted [lsort -real -index 1 -decreasing $lates]
  set limit [lindex $sorted [expr {int([llength $sorted] * 0.03)}] 1]
  set moved {}
  foreach pair $sorted {
    lassign $pair net late
    if {$late <= $limit} break
    set gate [leaf_gate $net]
    if {$gate eq "" || [dict exists $moved [$gate getName]]} continue
    set driver [net_driver [[$gate findITerm CLK] getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $parent
    dict set moved [$gate getName] 1
    incr lifted
  }
  puts [format "late gates round %d: latest %.1f ps, 3%% limit %.1f ps, %d gates up" $round \
    [lindex $sorted 0 1] $limit [dict size $moved]]
  if {![dict size $moved]} break
  cut_slow_nets 1
}
puts "late gates: $lifted moves, clock slew: $::slew_count buffers"

# BRANCH BALANCE
# The branches of one domain differ in size, so the earlier ones get delay buffers at their root until the
# middle of every branch's arrival range lines up with the latest one. A branch takes no more than keeps its
# latest register at the domain's latest. The late gates go up first, because in release 1.4's build the tracker
# branch took two delay buffers for its middle and then held the domain's latest registers, 415.7 ps against
# 401 ps in the pipe branch. The ungated branch keeps running when the root gates close, so it takes all its
# room at its root, where one chain serves every leaf, and the leaf balance only evens out its spread.
# The delay buffers go ahead of the root gate or the ungated buffer, where they drive one pin, not the trunk.
# Delay cells and the buffers below gates are LVT, which leaks a sixth of SLVT. The 1,404 SLVT delay cells and
# 212 gate buffers of release 1.3's first build held half of the clock network's leakage. An LVT BUFx2 adds
# about 19 ps at SS on the input of a buffer or gate. RVT (25 ps) gave 73 ps behind a slow gate output and
# overshot the leaf balance.
set delay_cell BUFx2_ASAP7_75t_L
set delay_step 19.0
set delay_count 0
foreach {clock gates} $root_gates {
  set roots [list [$block findInst clkroot_${clock}_ungated]]
  foreach gate $gates {
    lappend roots [$block findInst $gate]
  }
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set middles {}
    set branch_lates {}
    foreach root $roots {
      set output [expr {[$root findITerm GCLK] ne "NULL" ? [$root findITerm GCLK] : [$root findITerm Y]}]
      lassign [branch_arrivals [$output getNet]] early late
      dict set middles [$root getName] [expr {($early + $late) / 2}]
      dict set branch_lates [$root getName] $late
      puts [format "balance %s round %d: %-28s %6.1f to %6.1f ps" $clock $round [$root getName] $early $late]
    }
    set target [tcl::mathfunc::max {*}[dict values $middles]]
    set domain_late [tcl::mathfunc::max {*}[dict values $branch_lates]]
    set inserted 0
    foreach root $roots {
      set count [expr {int(floor(($target - [dict get $middles [$root getName]]) / $delay_step))}]
      set room [expr {int(floor(($domain_late - [dict get $branch_lates [$root getName]]) / $delay_step))}]
      set count [expr {[string match clkroot_* [$root getName]] ? $room : min($count, $room)}]
      set clock_pin [expr {[$root findITerm CLK] ne "NULL" ? "CLK" : "A"}]
      lassign [$root getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set input_net [[$root findITerm $clock_pin] getNet]
        insert_buffer -net [$input_net getName] -load_pins [get_pins [$root getName]/$clock_pin] \
          -buffer_cell $delay_cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkdelay_${delay_count} -net_name clkdelay_net_${delay_count}
        incr delay_count
        incr inserted
      }
    }
    if {$inserted == 0} break
  }
}
puts "branch balance: $delay_count delay buffers"

# REGISTER DOMAIN
# In shift the register domain runs on scan_clk beside the core registers, and its tree is about 200 ps shorter,
# which fails output hold at the register port. Delay buffers at the output of its clock mux bring the middle of
# its arrivals to the core clock's latest branch middle.
set register_mux [$block findInst u_reg_clock_mux.u_mux]
lassign [$register_mux getLocation] mux_x mux_y
set register_count 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set target 0
  foreach net $core_roots {
    lassign [branch_arrivals $net] early late
    set target [expr {max($target, ($early + $late) / 2)}]
  }
  set register_net [[$register_mux findITerm Y] getNet]
  lassign [branch_arrivals $register_net] early late
  puts [format "register domain round %d: %6.1f to %6.1f ps, core target %6.1f ps" $round $early $late $target]
  set count [expr {int(floor(($target - ($early + $late) / 2) / $delay_step))}]
  if {$count <= 0} break
  for {set index 0} {$index < $count} {incr index} {
    set register_net [[$register_mux findITerm Y] getNet]
    set loads {}
    foreach iterm [$register_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    insert_buffer -net [$register_net getName] -load_pins $loads -buffer_cell $delay_cell \
      -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
      -buffer_name clkdelay_reg_${register_count} -net_name clkdelay_reg_net_${register_count}
    incr register_count
  }
}
puts "register domain: $register_count delay buffers"

# LEAF SPLIT
# Registers on a net that also clocks gates or buffers stay out of the leaf balance, since delay ahead of the net
# would delay the subtree below it too. In release 1.4's build four such registers stood 85 ps ahead of the
# domain's latest. Each such group that is more than a buffer stage early moves to an LVT buffer of its own at
# its centre, which makes it a leaf.
proc domain_nets {roots} {
  set found {}
  set nets $roots
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set has_sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![string match INV* $master]} {
        set has_sinks 1
      }
    }
    if {$has_sinks} {
      lappend found $net
    }
  }
  return $found
}

set leaf_split_count 0
dict for {clock roots} $leaf_roots {
  estimate_parasitics -placement
  set leaves [domain_leaves $roots]
  set nets [domain_nets $roots]
  set domain_late [tcl::mathfunc::max {*}[lmap net $nets {set late [net_late $net]; expr {$late eq "" ? 0 : $late}}]]
  foreach net $nets {
    if {$net in $leaves} continue
    set late [net_late $net]
    if {$late eq "" || $late > $domain_late - 2 * $delay_step} continue
    set pins {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master] || [string match INV* $master]} continue
      lappend registers $iterm
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [net_span $registers] x_min y_min x_max y_max
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L \
      -location [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]] \
      -buffer_name clkleafsplit_${leaf_split_count} -net_name clkleafsplit_net_${leaf_split_count}
    [[lindex $registers 0] getNet] setSigType CLOCK
    incr leaf_split_count
  }
}
puts "leaf split: $leaf_split_count register groups on buffers of their own"

# THRESHOLD BALANCE
# Most leaves end well ahead of their domain's latest register, and the leaf balance pads them with delay cells.
# The SLVT tree buffers and register gates above such leaves take the LVT cell of the same size instead, which is
# about 5 ps slower at SS and leaks a sixth as much. A cell is swapped only where every register below it keeps
# 8 ps per swapped cell on its path ahead of the domain's latest register.
proc clock_input {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set vt_step 8.0
set vt_swaps 0
dict for {clock roots} $leaf_roots {
  estimate_parasitics -placement
  set root_names [lmap net $roots {$net getName}]
  set cell_late {}
  set cell_depth {}
  set domain_late 0
  foreach net [domain_nets $roots] {
    set late [net_late $net]
    if {$late eq ""} continue
    set domain_late [expr {max($domain_late, $late)}]
    set chain {}
    while {[$net getName] ni $root_names} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      lappend chain $driver
      set input [clock_input $driver]
      if {$input eq ""} break
      set net [$input getNet]
    }
    set depth [llength $chain]
    foreach driver $chain {
      set name [$driver getName]
      if {![dict exists $cell_late $name] || [dict get $cell_late $name] < $late} {
        dict set cell_late $name $late
      }
      dict set cell_depth $name $depth
      incr depth -1
    }
  }
  set order [lsort -integer -stride 2 -index 1 $cell_depth]
  set used {}
  foreach {name depth} $order {
    set inst [$block findInst $name]
    set above [net_driver [[clock_input $inst] getNet]]
    set spent [expr {$above ne "" && [dict exists $used [$above getName]] ? [dict get $used [$above getName]] : 0.0}]
    set master [[$inst getMaster] getName]
    set swap [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    if {$swap ne $master && ([string match BUFx* $master] || [string match ICGx* $master])
        && [dict get $cell_late $name] + $spent + $vt_step <= $domain_late} {
      $inst swapMaster [[ord::get_db] findMaster $swap]
      set spent [expr {$spent + $vt_step}]
      incr vt_swaps
    }
    dict set used $name $spent
  }
}
puts "threshold balance: $vt_swaps tree buffers and gates to LVT"

# LEAF BALANCE
# Leaves of one branch still differ by up to 70 ps with wire length, so every leaf whose latest register is more
# than one delay step ahead of its domain's latest gets delay buffers ahead of its leaf buffer.
# The delay buffers of a leaf are inserted at its buffer and legalization then spreads them, in release 1.4's build
# by up to 21 um to both sides of a macro edge, which made each about 37 ps where 19 ps was counted. The stage read
# its latest register at 412 ps and sign-off's clock tree check 478 ps on the same database, with 8,394 registers
# over 350 ps and 154.8 ps of skew. So every round is legalized before the next one is measured, the first round
# inserts half of each leaf's count, and the target stays the latest register of the first round.
set leaf_delay_count 0
dict for {clock roots} $leaf_roots {
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set lates {}
    foreach net [domain_leaves $roots] {
      set late [net_late $net]
      if {$late ne ""} {
        lappend lates [list $net $late]
      }
    }
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}[lmap pair $lates {lindex $pair 1}]]
    }
    set earliest [tcl::mathfunc::min {*}[lmap pair $lates {lindex $pair 1}]]
    set now_latest [tcl::mathfunc::max {*}[lmap pair $lates {lindex $pair 1}]]
    puts [format "leaf balance %s round %d: %d leaves, latest register %6.1f to %6.1f ps, target %6.1f ps" $clock \
      $round [llength $lates] $earliest $now_latest $latest]
    set inserted 0
    foreach pair $lates {
      lassign $pair net late
      set count [expr {int(floor(($latest - $delay_step / 2 - $late) / $delay_step))}]
      if {$round == 0} {
        set count [expr {$count / 2}]
      }
      set driver [net_driver $net]
      set driver_pin [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
      lassign [$driver getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set input_net [[$driver findITerm $driver_pin] getNet]
        insert_buffer -net [$input_net getName] -load_pins [get_pins [$driver getName]/$driver_pin] \
          -buffer_cell $delay_cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clkleaf_${leaf_delay_count} -net_name clkleaf_net_${leaf_delay_count}
        incr leaf_delay_count
        incr inserted
      }
    }
    if {$inserted == 0} break
    detailed_placement
  }
}
puts "leaf balance: $leaf_delay_count delay buffers"

# MEM DOMAIN
# In shift the mem registers run on scan_clk beside the core registers, and their tree is about 120 ps shorter
# than the core tree, so the DRAM outputs, whose budget counts from the mean scan_clk arrival, fail output hold.
# Delay buffers on the scan_clk leg of the mem clock controller, ahead of its test mux, bring the latest mem
# register in shift to the latest core register and leave the func and capture tree as it is. The shift arrival
# of a register is its func arrival less the func clock's arrival at the mode mux plus scan_clk's arrival at the
# test mux, since both legs then share the same tree.
proc pin_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at $name"
  }
  return $arrival
}

proc shift_offset {controller} {
  return [expr {[pin_arrival $controller.u_test_mux.u_mux/A1] - [pin_arrival $controller.u_mode_mux.u_mux/B1]}]
}

set mem_test_mux [$block findInst u_mem_occ.u_test_mux.u_mux]
lassign [$mem_test_mux getLocation] mux_x mux_y
set mem_count 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set core_late [tcl::mathfunc::max {*}[lmap net [domain_leaves $core_roots] {
    set late [net_late $net]; expr {$late eq "" ? 0 : $late}}]]
  set mem_late [tcl::mathfunc::max {*}[lmap net [domain_leaves $mem_roots] {
    set late [net_late $net]; expr {$late eq "" ? 0 : $late}}]]
  set core_shift [expr {$core_late + [shift_offset u_core_occ]}]
  set mem_shift [expr {$mem_late + [shift_offset u_mem_occ]}]
  puts [format "mem domain round %d: latest register in shift, mem %6.1f ps, core %6.1f ps" $round $mem_shift $core_shift]
  set count [expr {int(floor(($core_shift - $mem_shift) / $delay_step))}]
  if {$count <= 0} break
  for {set index 0} {$index < $count} {incr index} {
    set scan_net [[$mem_test_mux findITerm A1] getNet]
    insert_buffer -net [$scan_net getName] -load_pins [get_pins u_mem_occ.u_test_mux.u_mux/A1] \
      -buffer_cell $delay_cell -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
      -buffer_name clkdelay_mem_${mem_count} -net_name clkdelay_mem_net_${mem_count}
    incr mem_count
  }
}
puts "mem domain: $mem_count delay buffers"

detailed_placement
check_placement
source flow/supply.tcl
write_db $build/8_cts.odb

# INSERTION DELAY
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
estimate_parasitics -placement
report_clock_latency -clock {core_clk mem_clk} -digits 1 > $build/8_cts_latency.rpt
report_clock_skew -setup -digits 1 >> $build/8_cts_latency.rpt
report_clock_slack $build/8_cts_slack.txt
