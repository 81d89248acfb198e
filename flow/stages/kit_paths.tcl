# Named worst paths of an ECO layout on the updated kit, one corner a
# session: setup at the slow corner, hold at the fast one. The slice reports
# its SRAMs' read-modify-write loop and its scan lanes; the top reports the
# lanes west of and around the TSV field (lanes 0, 1, 4 and 5, in front of
# columns 0 and 1): from their input ports, through their input stages, and
# from those into their slices.

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/kit_update.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(KIT_PATHS_OUT)
set corner $::env(KIT_PATHS_CORNER)
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$corner eq "fast" ? "hold" : "setup"}]

flow_read_libs $corner
read_db $::env(KIT_PATHS_DB)
read_spef $::env(KIT_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_set_rc
set_propagated_clock [all_clocks]

# Each group: a name and the options that select its paths
set groups {}
if {$top eq "qhe_slice"} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
  set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
  lappend groups sram_read_modify_write [list -from $macro_outputs -to $macro_inputs]
  lappend groups sram_read [list -from $macro_outputs]
  lappend groups sram_write [list -to $macro_inputs]
  set lane_cells [get_cells -quiet {u_histogram.g_lane*.u_lane.*}]
  if {[llength $lane_cells] == 0} {
    puts "kit paths: FAIL no scan-lane cells"
    exit 1
  }
  lappend groups scan_lanes [list -through [get_pins -of_objects $lane_cells -filter "direction == output"]]
} else {
  foreach lane {0 1 4 5} {
    set first [expr {$lane * 48}]
    set ports [get_ports [list "fe_lane_valid\[$lane\]"]]
    for {set bit $first} {$bit < $first + 48} {incr bit} {
      lappend ports [get_ports "fe_lane_data\[$bit\]"]
    }
    lappend groups lane_${lane}_ports [list -from $ports]
    set stage_cells [get_cells -quiet "g_lane\\\[$lane\\\].*"]
    if {[llength $stage_cells] == 0} {
      puts "kit paths: FAIL no cells of lane $lane"
      exit 1
    }
    lappend groups lane_${lane}_stage [list -through [get_pins -of_objects $stage_cells -filter "direction == output"]]
    set slice_inputs [get_pins -of_objects [get_cells u_slice_$lane] -filter "direction == input"]
    lappend groups lane_${lane}_to_slice [list -from $stage_cells -to $slice_inputs]
  }
}

# One line a group, and the worst path of each in full
set report [open $out.txt w]
set paths_file $out.paths
file delete $paths_file
foreach {name options} $groups {
  set path [lindex [find_timing_paths {*}$options -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    puts $report "$name $check none"
    continue
  }
  set slack [format %.1f [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report "$name $check $slack ps $start -> $end"
  puts "kit paths: $name $corner $check $slack ps"
  report_checks {*}$options -path_delay $delay -sort_by_slack -group_path_count 1 \
    -format full_clock_expanded >> $paths_file
}
close $report
