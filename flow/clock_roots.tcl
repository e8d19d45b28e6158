# CLOCK ROOTS
# Each clock controller and the root gates behind it are fixed next to their clock pin before global placement,
# on SLVT cells of a stronger drive, so that the insertion budget is spent in the tree and the placer pulls
# the controller's own logic to them.
proc place_clock_root {pin_name patterns swaps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    error "clock pin $pin_name not found"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set cells {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && $inst ni $cells} {
        lappend cells $inst
      }
    }
  }
  if {[llength $cells] == 0} {
    error "no clock root cells for $pin_name"
  }

  # Rows nearest to the pin first, skipping the outermost row
  set x_start [expr {$pin_x - 8 * $dbu}]
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_start && [$box xMax] >= $x_start + 16 * $dbu} {
      lappend candidates $row
    }
  }
  set rows [lrange [lsort -command [list compare_rows $pin_y] $candidates] 1 end]

  # Fixed cells (taps) already in those rows
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      lappend fixed [$inst getBBox]
    }
  }

  set row_index 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    foreach {from to} $swaps {
      if {[string match $from $master]} {
        set replacement [[ord::get_db] findMaster $to]
        if {$replacement eq "NULL"} {
          error "master $to not found"
        }
        $inst swapMaster $replacement
        break
      }
    }
    set width [[$inst getMaster] getWidth]
    set placed 0
    while {!$placed && $row_index < 10} {
      set row [lindex $rows $row_index]
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {![info exists row_x($row_index)]} {
        set row_x($row_index) [expr {[$box xMin] + (($x_start - [$box xMin]) / $site) * $site}]
      }
      set x $row_x($row_index)
      while {$x + $width <= [$box xMin] + 16 * $dbu + ($x_start - [$box xMin]) && $x + $width <= [$box xMax]} {
        set clash 0
        foreach other $fixed {
          if {$x < [$other xMax] && [$other xMin] < $x + $width && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            set clash 1
            set x [expr {[$box xMin] + (([$other xMax] - [$box xMin] + $site - 1) / $site) * $site}]
            break
          }
        }
        if {!$clash} {
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          lappend fixed [$inst getBBox]
          set row_x($row_index) [expr {$x + $width}]
          set placed 1
          break
        }
      }
      if {!$placed} {
        incr row_index
      }
    }
    if {!$placed} {
      error "no room for [$inst getName] near $pin_name"
    }
  }
  puts "clock root $pin_name: [llength $cells] cells fixed within [expr {$row_index + 1}] rows of the pin"
}

proc compare_rows {pin_y a b} {
  set da [expr {abs([[$a getBBox] yMin] - $pin_y)}]
  set db [expr {abs([[$b getBBox] yMin] - $pin_y)}]
  return [expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}]
}

set clock_path_swaps {
  ICGx1_ASAP7_75t_* ICGx5_ASAP7_75t_SL
  AO22x1_ASAP7_75t_* AO22x2_ASAP7_75t_SL
}
foreach {pin patterns} $clock_roots {
  place_clock_root $pin $patterns $clock_path_swaps
}
