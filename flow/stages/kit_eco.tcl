# Kit update ECO on a frozen routed layout

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/kit_update.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(ROUTER_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(KIT_ECO_DIR)
set step $::env(KIT_ECO_STEP)
set input $::env(KIT_ECO_INPUT)
set name [expr {[info exists ::env(KIT_ECO_NAME)] ? $::env(KIT_ECO_NAME) : [file rootname [file tail $input]]}]

# Write the views of a finished slice
if {$step eq "lef"} {
  read_db $input
  file mkdir $out/views
  write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
  exit
}

# Time one corner alone, as sign-off does
set corner [dict get {extract slow time slow setup slow hold fast final typical view typical} $step]
if {[info exists ::env(KIT_ECO_CORNER)]} {
  set corner $::env(KIT_ECO_CORNER)
}
flow_read_libs $corner
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract in a session of its own, since extraction drops the router's
# patches from the database
if {$step eq "extract"} {
  flow_extract
  write_spef $out/$name.spef
  exit
}

set ::clock_tree_built 1
if {$step eq "view"} {
  read_sdc $::env(SDC_FILE)
  flow_set_rc
  set_propagated_clock [all_clocks]
  flow_extract
  write_timing_model -library_name ${top}_$corner $out/views/${top}_$corner.lib
  exit
}

# Read the wires before the constraints, whose port budgets count from the
# mean clock arrival that the wires set
# The final layout has one file a corner, all alike
if {$step ne "final"} {
  set spef $out/$name.spef
  if {![file exists $spef]} {
    set spef $out/${name}_$corner.spef
  }
  read_spef $spef
}
read_sdc $::env(SDC_FILE)
flow_set_rc
set_propagated_clock [all_clocks]
set_dont_use [concat [flow_dont_use_cells] $banned_cells]
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

# Figures of one corner: banned instances, slack, and electrical misses
proc kit_report_corner {file} {
  set figures [list \
    banned_instances [llength [kit_banned_instances]] \
    setup_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
    setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
    hold_slack_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] \
    hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]]
  flow_free_scan_enable
  lappend figures \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count]
  flow_hold_scan_enable
  set output [open $file w]
  foreach {figure value} $figures {
    puts $output "$figure $value"
    flow_step "kit eco: $::step $::corner $figure $value"
  }
  close $output
}

if {$step eq "time"} {
  report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 \
    -format full_clock_expanded > $out/${name}_${corner}_paths.txt
  flow_free_scan_enable
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_${corner}_electrical.txt
  flow_hold_scan_enable
  kit_report_corner $out/${name}_${corner}.txt
  exit
}

# Fill, final checks and the finished layout
if {$step eq "final"} {
  filler_placement $fill_cells
  global_connect
  set faults {}
  if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
  }
  set wiring [flow_wiring_faults listing]
  set rings [regexp -all -line {^Loop } $listing]
  if {$wiring > $rings} {
    lappend faults "wiring: [expr {$wiring - $rings}] opens or dead ends"
  }
  detailed_route -check_only -output_drc $out/7_final_drc.rpt \
    -bottom_routing_layer $route_bottom -top_routing_layer $route_top
  set markers [flow_count_markers $out/7_final_drc.rpt]
  if {$markers > 0} {
    lappend faults "routing: $markers markers, see $out/7_final_drc.rpt"
  }
  write_db $out/7_final.odb
  write_def $out/7_final.def
  write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/7_final.v

  # Extract once: the kit has one set of rules, which every corner takes
  flow_extract
  foreach view {slow typical fast} {
    write_spef $out/7_final_$view.spef
  }
  flow_report_stage kit_eco $out/7_final.txt
  foreach fault $faults {
    flow_step "kit eco: FAIL $fault"
  }
  if {[llength $faults] > 0} {
    error "kit eco: [llength $faults] faults in the final layout"
  }
  exit
}

# Keep every placed cell where it is, so that only new and resized cells move
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$step eq "setup"} {
  remove_fillers
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

if {$step eq "setup"} {
  # Swap each banned cell for its LVT twin, which has the same function,
  # drive and footprint, so that no wire moves
  set db [ord::get_db]
  set swapped 0
  foreach inst [kit_banned_instances] {
    set banned [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {_ASAP7_75t_SL$} $banned _ASAP7_75t_L]]
    if {$twin eq "NULL"} {
      error "kit eco: no LVT twin of $banned at [$inst getName]"
    }
    $inst swapMaster $twin
    incr swapped
  }
  flow_step "kit eco: $swapped banned instances swapped to LVT"
  kit_report_corner $out/${name}_swapped_$corner.txt

  # Repair slew, capacitance and setup at the slow corner, each only where it
  # misses: the router pads hold and resizes for margin on any call, which
  # would change cells that meet their targets. Slew and capacitance are
  # repaired with the scan enable free (see flow_free_scan_enable): held at 0,
  # the timer read 49 ps on a lane 4 FIFO branch of the top's enable, where
  # sign-off read 322.7 ps against 320 ps on 27 pins. They keep a margin for
  # the difference between the two extractions.
  set electrical_margin [expr {[info exists ::env(KIT_ECO_ELECTRICAL_MARGIN)] ? $::env(KIT_ECO_ELECTRICAL_MARGIN) : 5}]
  flow_free_scan_enable
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  flow_hold_scan_enable
  set setup_margin [expr {[info exists ::env(KIT_ECO_SETUP_MARGIN)] ? $::env(KIT_ECO_SETUP_MARGIN) : 5}]
  if {[sta::worst_slack_cmd max] * 1e12 < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
  set output 1_setup
} else {
  # Repair hold at the fast corner where it misses, with a margin for the
  # new wires
  set hold_margin [expr {[info exists ::env(KIT_ECO_HOLD_MARGIN)] ? $::env(KIT_ECO_HOLD_MARGIN) : 8}]
  if {[sta::worst_slack_cmd min] * 1e12 < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_buffer_removal
  }
  set output 2_hold
}
kit_report_corner $out/${output}_repaired_$corner.txt
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the changes and take the wires off every net whose pins moved; an
# LVT twin keeps its pins, so its nets keep their wires
set added 0
set resized 0
set nets {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $inst_name]} {
    incr added
  } elseif {[dict get $masters $inst_name] ne $master} {
    incr resized
    if {[regsub {_ASAP7_75t_SL$} [dict get $masters $inst_name] _ASAP7_75t_L] eq $master} {
      continue
    }
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
flow_step "kit eco: $added added and $resized resized or swapped cells, [dict size $nets] nets to route again"
dict for {net_name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route the changed nets and close the rings the router leaves
detailed_route -output_drc $out/${output}_drc.rpt \
  -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
set markers [flow_count_markers $out/${output}_drc.rpt]
set left [flow_close_wire_rings]
flow_step "kit eco: $markers markers after routing, $left after finishing"
write_db $out/$output.odb
set figures [open $out/$output.txt w]
puts $figures "cells_added $added"
puts $figures "cells_resized $resized"
puts $figures "nets_rerouted [dict size $nets]"
puts $figures "drc_markers $left"
close $figures
