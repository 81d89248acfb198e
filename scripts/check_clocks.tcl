# Clock-pin slew and port-register skew of a finished layout

# Read the run's settings from the environment
foreach name {LEVEL DB_FILE SDC_FILE CLOCK_MODE CLOCK_CORNER FLOW_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "clocks: FAIL setup: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set db_file $::env(DB_FILE)
set sdc_file $::env(SDC_FILE)
set check_mode $::env(CLOCK_MODE)
set check_corner $::env(CLOCK_CORNER)
if {$level ni {qhe_slice qhe_engine}} {
  puts "clocks: FAIL setup: unknown level $level"
  exit 1
}
if {$check_corner ni {slow typical fast}} {
  puts "clocks: FAIL setup: unknown corner $check_corner"
  exit 1
}
foreach file [list $db_file $sdc_file] {
  if {![file exists $file]} {
    puts "clocks: FAIL setup: no file $file"
    exit 1
  }
}

# The plan's own limits: port registers within 30 ps of their clock's mean arrival, and every
# clock pin at most 54 ps at the typical corner, to leave room for the late kit update
set skew_limit 30.0
set typical_slew_limit 54.0

set passed 0
set failed 0

proc fmt {value} {
  return [format %.2f $value]
}

proc report {result name figure limit} {
  global passed failed
  if {$result} {
    incr passed
    puts "clocks: PASS $name: $figure ($limit)"
  } else {
    incr failed
    puts "clocks: FAIL $name: $figure ($limit)"
  }
}

# Run one item, counting an error in it as a failure
proc item {name body} {
  global failed
  if {[catch {uplevel 1 $body} message]} {
    incr failed
    puts "clocks: FAIL $name: could not be measured: [lindex [split $message \n] 0]"
  }
}

# Load the kit and the level's views for this corner alone, then the layout
if {[catch {
  source $::env(FLOW_DIR)/kit.tcl
  source $::env(FLOW_DIR)/lib/common.tcl
  source $::env(FLOW_DIR)/lib/corners.tcl
  source $::env(FLOW_DIR)/$level/setup.tcl
  flow_read_corners [list $check_corner]
  if {[file extension $db_file] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    if {[info exists block_lefs]} {
      foreach lef $block_lefs {
        read_lef $lef
      }
    }
    read_def $db_file
  } else {
    read_db $db_file
  }
} message]} {
  puts "clocks: FAIL read: [lindex [split $message \n] 0]"
  exit 1
}
puts "clocks: $level, mode $check_mode, corner $check_corner, from $db_file and $sdc_file"

# Read the mode's constraints on the built tree, keeping every slew limit that they set
set ::clock_tree_built 1
set transition_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  lappend ::transition_limits $args
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set sdc_failed [catch {read_sdc $sdc_file} message]
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
if {$sdc_failed} {
  puts "clocks: FAIL constraints: $sdc_file: [lindex [split $message \n] 0]"
  exit 1
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  puts "clocks: FAIL constraints: $sdc_file creates no clock"
  exit 1
}

# Extract the routed wires: the flow's extraction in the router, OpenROAD's own on a DEF
if {[catch {
  if {[file extension $db_file] eq ".def"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  } else {
    flow_extract
  }
} message]} {
  puts "clocks: FAIL extraction: [lindex [split $message \n] 0]"
  exit 1
}

# Clock-path limits of the constraints, by clock and transition. A limit on a clock without
# -data_path binds its clock path too; the last one given for a clock counts, as in the timer.
set clock_limits [dict create]
foreach call $transition_limits {
  set clock_path 0
  set data_path 0
  set transitions {}
  set values {}
  foreach word $call {
    switch -- $word {
      -clock_path { set clock_path 1 }
      -data_path { set data_path 1 }
      -rise { lappend transitions rise }
      -fall { lappend transitions fall }
      default { lappend values $word }
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    puts "clocks: FAIL constraints: set_max_transition $call is not read"
    incr failed
    continue
  }
  lassign $values limit objects
  if {$data_path && !$clock_path} {
    continue
  }
  if {[llength $transitions] == 0} {
    set transitions {rise fall}
  }
  foreach object $objects {
    if {[sta::object_type $object] ne "Clock"} {
      continue
    }
    foreach transition $transitions {
      dict set clock_limits [get_name $object] $transition $limit
    }
  }
}

# Pins of the clock network: the clock ports, and every pin that a clock reaches on its way to the
# register, gate, mux and macro clock pins
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports $source
  }
}
puts "clocks: [llength $clock_pins] pins and [llength $clock_ports] ports in the clock network"

# Read each pin's slew once: the worst of rise and fall, and each by itself
set slews {}
set unread {}
foreach pin [concat $clock_ports $clock_pins] {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    lappend unread [get_full_name $pin]
    continue
  }
  set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  lappend slews [list [get_full_name $pin] $rise $fall $pin_clocks]
}

# Worst slew over the pins of one clock (or all), for the given transitions, against a limit
proc slew_over {clock transitions limit} {
  global slews
  set worst 0.0
  set where ""
  set count 0
  set over 0
  foreach entry $slews {
    lassign $entry name rise fall pin_clocks
    if {$clock ne "" && $clock ni $pin_clocks} {
      continue
    }
    incr count
    set slew 0.0
    foreach transition $transitions {
      set slew [expr {max($slew, $transition eq "rise" ? $rise : $fall)}]
    }
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set where $name
    }
  }
  return [list $worst $where $count $over]
}

item "clock-pin slew readout" {
  report [expr {[llength $slews] > 0 && [llength $unread] == 0}] "clock-pin slew readout $check_mode $check_corner" \
    "[llength $slews] pins read, [llength $unread] without a slew[expr {[llength $unread] ? ", such as [lindex $unread 0]" : ""}]" \
    "every clock pin"
}

# Own rule at the typical corner, over every clock pin
if {$check_corner eq "typical"} {
  item "clock-pin slew $check_mode $check_corner" {
    lassign [slew_over "" {rise fall} $typical_slew_limit] worst where count over
    report [expr {$count > 0 && $over == 0}] "clock-pin slew $check_mode $check_corner" \
      "worst [fmt $worst] ps at $where, $over of $count pins over" "$typical_slew_limit ps, own rule"
  }
}

# The constraints' clock-path limits, at every corner
foreach clock $clocks {
  if {![dict exists $clock_limits $clock]} {
    lassign [slew_over $clock {rise fall} 1e9] worst where count
    puts "clocks: note $check_mode $check_corner $clock: the constraints set no clock-path slew limit; worst [fmt $worst] ps at $where over $count pins"
    continue
  }
  set limits [dict get $clock_limits $clock]
  if {[dict size $limits] == 2 && [dict get $limits rise] == [dict get $limits fall]} {
    set checks [list "" {rise fall} [dict get $limits rise]]
  } else {
    set checks {}
    dict for {transition limit} $limits {
      lappend checks " $transition" [list $transition] $limit
    }
  }
  foreach {suffix transitions limit} $checks {
    set name "clock-path slew $check_mode $check_corner $clock$suffix"
    item $name {
      lassign [slew_over $clock $transitions $limit] worst where count over
      report [expr {$count > 0 && $over == 0}] $name \
        "worst [fmt $worst] ps at $where, $over of $count pins over" "$limit ps, constraints"
    }
  }
}

# Port registers: the registers at the end of a timed path from an input port, or at the start
# of one to an output port. The clock ports, the scan enable (held by case analysis in both modes)
# and the top's resets (bounded by a maximum delay that ignores clock latency) are left out.
if {$level eq "qhe_slice"} {
  set port_patterns {core_rst_n ev_* cfg_* res_* scan_in* scan_out*}
} else {
  set port_patterns {fe_lane_* dp_* scan_in* scan_out*}
}

proc is_register_cell {name} {
  return [regexp {^(ASYNC_|DFF|DHL|DLL|SDF)} $name]
}

proc port_register_pins {patterns} {
  set registers [dict create]
  set skipped {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    set found {}
    if {[llength $inputs] > 0} {
      foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend found [get_property $path endpoint]
      }
    }
    if {[llength $outputs] > 0} {
      foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100 -unique_paths_to_endpoint] {
        lappend found [get_property $path startpoint]
      }
    }
    foreach pin $found {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [$pin instance]
      if {![is_register_cell [get_property $cell ref_name]]} {
        lappend skipped [get_full_name $pin]
        continue
      }
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      if {[llength $clock_pin] != 1} {
        error "[get_full_name $cell] has [llength $clock_pin] register clock pins"
      }
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
  if {[llength $skipped] > 0} {
    puts "clocks: note [llength $skipped] port path ends are no registers, such as [lindex [lsort -unique $skipped] 0]"
  }
  return [dict values $registers]
}

# Clock arrival at a register: midway between its early and late arrival of the rising edge
proc rise_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

item "port registers $check_mode $check_corner" {
  set register_pins [port_register_pins $port_patterns]
  puts "clocks: [llength $register_pins] port registers"

  set arrivals [dict create]
  foreach pin $register_pins {
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $pin_clocks] != 1} {
      error "[get_full_name $pin] is on [llength $pin_clocks] clocks"
    }
    dict lappend arrivals [lindex $pin_clocks 0] [list [get_full_name $pin] [rise_arrival $pin]]
  }

  # Skew of each register against the mean over its clock's port registers
  foreach clock $clocks {
    item "port-register skew $check_mode $check_corner $clock" {
      if {![dict exists $arrivals $clock]} {
        error "no port register on $clock"
      }
      set entries [dict get $arrivals $clock]
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      set mean [expr {$sum / [llength $entries]}]
      set worst 0.0
      set where ""
      set over 0
      foreach entry $entries {
        lassign $entry name arrival
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > $skew_limit} {
          incr over
        }
        if {abs($offset) >= abs($worst)} {
          set worst $offset
          set where $name
        }
      }
      report [expr {$over == 0}] "port-register skew $check_mode $check_corner $clock" \
        "[fmt $worst] ps at $where from the mean [fmt $mean] ps, $over of [llength $entries] registers over" \
        "$skew_limit ps"

      # Note the port registers against the mean over every register of the clock too, from which
      # the port budgets count
      set sum 0.0
      set count 0
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[is_register_cell [get_property [$pin instance] ref_name]]} {
          set sum [expr {$sum + [rise_arrival $pin]}]
          incr count
        }
      }
      if {$count > 0} {
        set tree_mean [expr {$sum / $count}]
        set widest 0.0
        foreach entry $entries {
          set widest [expr {max($widest, abs([lindex $entry 1] - $tree_mean))}]
        }
        puts "clocks: note $check_mode $check_corner $clock: port registers within [fmt $widest] ps of the mean [fmt $tree_mean] ps over all $count registers"
      }
    }
  }
}

if {$failed > 0} {
  puts "clocks: FAIL $failed of [expr {$passed + $failed}]"
  exit 1
}
puts "clocks: PASS $passed of $passed"
exit 0
