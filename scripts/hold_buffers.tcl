# Hold buffers by endpoint class

foreach name {LEVEL DB_FILE SDC_FILE FLOW_DIR PLATFORM_DIR OUT_FILE} {
  if {![info exists ::env($name)]} {
    puts "hold buffers: FAIL setup: $name is not set"
    exit 1
  }
}

# Load the fast corner alone, and extract the routed wires or estimate them
# on the placement before routing
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
flow_read_libs fast
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(PLACED_ONLY)] && $::env(PLACED_ONLY)} {
  flow_set_rc
  estimate_parasitics -placement
} else {
  flow_extract
}
set block [ord::get_db_block]

# Count the hold buffers, which repair names hold<n>
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] ""
  }
}
puts "hold buffers: [dict size $hold_buffers] in $::env(DB_FILE)"

proc clock_net {pin} {
  set inst [get_property $pin instance]
  set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return ""
  }
  return [get_full_name [get_nets -of_objects $clock_pin]]
}

# Class of a hold path by its start and end. Scan hops and paths inside the
# top are split by whether both registers hang on one leaf clock net.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_property $start is_port]} {
    if {[string match fe_lane_* $start_name]} {
      return lane_inputs
    }
    if {[string match u_slice_* $end_name]} {
      return to_slices
    }
    return other_ports
  }
  if {[get_property $end is_port]} {
    return other_ports
  }
  if {[string match u_slice_* $end_name]} {
    return to_slices
  }
  if {[string match u_slice_* $start_name]} {
    return from_slices
  }
  set branch [expr {[clock_net $start] eq [clock_net $end] ? "same_branch" : "between_branches"}]
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan_hops_$branch
  }
  return inside_top_$branch
}

# Walk every endpoint's worst hold path, worst first, and give each hold
# buffer on it that path's class
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set endpoint_class [dict create]
set endpoints [dict create]
foreach path $paths {
  set class [path_class $path]
  dict set endpoint_class [get_full_name [get_property $path endpoint]] [list $class [get_property $path slack]]
  dict incr endpoints $class
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst_name [get_full_name [get_property $pin instance]]
    if {[dict exists $hold_buffers $inst_name] && [dict get $hold_buffers $inst_name] eq ""} {
      dict set hold_buffers $inst_name $class
    }
  }
}

# Give a buffer on no worst path the class of the worst endpoint it reaches
set unplaced 0
dict for {name class} $hold_buffers {
  if {$class ne ""} {
    continue
  }
  set worst ""
  set worst_slack 1e30
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
    set pin_name [get_full_name $pin]
    if {[dict exists $endpoint_class $pin_name]} {
      lassign [dict get $endpoint_class $pin_name] found slack
      if {$slack < $worst_slack} {
        set worst $found
        set worst_slack $slack
      }
    }
  }
  if {$worst eq ""} {
    set worst unplaced
    incr unplaced
  }
  dict set hold_buffers $name $worst
}

# Write the counts by class, with the endpoints of each
set counts [dict create]
dict for {name class} $hold_buffers {
  dict incr counts $class
}
set classes {lane_inputs scan_hops_between_branches scan_hops_same_branch inside_top_between_branches
  inside_top_same_branch to_slices from_slices other_ports unplaced}
set out [open $::env(OUT_FILE) w]
puts $out "class hold_buffers endpoints"
foreach class $classes {
  set buffers [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  set ends [expr {[dict exists $endpoints $class] ? [dict get $endpoints $class] : 0}]
  puts $out "$class $buffers $ends"
  puts "hold buffers: $class $buffers on $ends endpoints"
}
puts $out "total [dict size $hold_buffers] [llength $paths]"
close $out
puts "hold buffers: total [dict size $hold_buffers] on [llength $paths] endpoints"
if {$unplaced > 0} {
  puts "hold buffers: FAIL $unplaced buffers reach no timed endpoint"
  exit 1
}
