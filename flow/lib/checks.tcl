# Checks that stop the flow

proc check_constrained {} {
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  if {!$clean} {
    return [list "timing setup: unconstrained endpoints, unclocked registers or loops"]
  }
  return {}
}

# Every macro placed and fixed, inside the core, on the manufacturing grid,
# clear of other macros, and flush with the core edge or at least the given
# distance from it
proc check_macros {edge_distance} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set least [expr {round($edge_distance * $dbu)}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "macro $name: off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "macro $name: outside the core"
    }
    foreach gap [list [expr {$x0 - [$core xMin]}] [expr {$y0 - [$core yMin]}] \
                      [expr {[$core xMax] - $x1}] [expr {[$core yMax] - $y1}]] {
      if {$gap > $grid && $gap < $least} {
        lappend faults "macro $name: [expr {double($gap) / $dbu}] um from the core edge"
      }
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  return $faults
}

# Every instance's supply pins on the right net, and each supply net's grid sound
proc check_supplies {power ground} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set signal [[$iterm getMTerm] getSigType]
      if {$signal ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$signal eq "POWER" ? $power : $ground}]
      if {$net eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      } elseif {[$net getName] ne $wanted} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  foreach net [list $power $ground] {
    if {[catch {check_power_grid -net $net} message]} {
      lappend faults "power grid $net: $message"
    }
  }
  return $faults
}

proc check_report {faults file} {
  set out [open $file w]
  foreach fault $faults {
    puts $out $fault
    puts "check: FAIL $fault"
  }
  close $out
  if {[llength $faults] > 0} {
    error "[llength $faults] check faults, see $file"
  }
  puts "check: PASS"
}
