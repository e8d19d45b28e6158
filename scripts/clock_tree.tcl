source flow/settings.tcl
set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

# CONSTRAINTS
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc constraints/aveiro_tsu.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "PARASITICS spef $::env(CHECK_SPEF)"
} else {
  # Clock wires are estimated on M5, as in the clock tree trial.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "PARASITICS estimate_parasitics -placement, clock wires on M5"
}
with_output_to_variable annotation { report_parasitic_annotation }
foreach line [split [string trim $annotation] "\n"] {
  puts "PARASITIC ANNOTATION [string trim $line]"
}
sta::worst_slack_cmd max

# The late arrival of a rising clock edge at a pin, in ps, for every clock that reaches it upright.
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# CLOCK PATH OF A NET
# Walks from a clock net to its source through buffers and inverters, and records the first clock gate
# and the first clock-controller cell on the way. The result of every net is kept for the nets below it.
set block [ord::get_db_block]
array set net_root {}
proc net_root {net} {
  global net_root
  set name [$net getName]
  if {[info exists net_root($name)]} {
    return $net_root($name)
  }
  set result [list "" "" ""]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend input $iterm
      }
    }
    set output "[$inst getName]/[[$driver getMTerm] getName]"
    if {[regexp {^u_(core|mem)_occ\.} [$inst getName]]} {
      set result [list "" $output ""]
    } elseif {[llength $input] == 1} {
      lassign [net_root [[lindex $input 0] getNet]] gate controller gate_input
      if {[string match ICG* $master] && $gate eq ""} {
        set result [list $output $controller "[$inst getName]/CLK"]
      } else {
        set result [list $gate $controller $gate_input]
      }
    }
  }
  set net_root($name) $result
  return $result
}

# SINKS
# Register and macro clock pins, without the clock gates, which start trees of their own.
set sinks {}
set kinds {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![string match ICG* [$master getName]]} {
    lappend sinks $pin
    lappend kinds [expr {[$master isBlock] ? "macro" : "register"}]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[sta::is_clock $pin] && $pin ni $sinks} {
      lappend sinks $pin
      lappend kinds macro
    }
  }
}

# REPORT
array set pin_arrival {}
proc arrival_at {name clock} {
  global pin_arrival
  if {$name eq ""} {
    return -
  }
  if {![info exists pin_arrival($name)]} {
    set pin_arrival($name) [rise_arrivals [get_pins $name]]
  }
  if {![dict exists $pin_arrival($name) $clock]} {
    return -
  }
  return [format %.2f [dict get $pin_arrival($name) $clock]]
}

set unclocked 0
foreach pin $sinks kind $kinds {
  set name [get_full_name $pin]
  set arrivals [rise_arrivals $pin]
  if {![dict size $arrivals]} {
    incr unclocked
    puts "UNCLOCKED $name"
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [net_root [$db_pin getNet]] gate controller gate_input
  dict for {clock time} $arrivals {
    puts [format "SINK %s %.2f %s %s %s %s %s %s %s" $clock $time $name $kind \
      [expr {$controller eq "" ? "-" : $controller}] [arrival_at $controller $clock] \
      [expr {$gate eq "" ? "-" : $gate}] [arrival_at $gate_input $clock] [arrival_at $gate $clock]]
  }
}
puts "SINKS [llength $sinks] UNCLOCKED $unclocked"

puts "OPENSTA BEGIN"
report_clock_latency -clock {core_clk mem_clk} -digits 1
report_clock_skew -setup -digits 1
puts "OPENSTA END"
