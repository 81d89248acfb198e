# ECO on the routed layout: clock branches, port register balance, then hold

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(ROUTER_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)
set step $::env(ECO_STEP)
set input $::env(ECO_INPUT)

# Time one corner alone, as sign-off does. With several corners loaded, the
# port budgets count from a reference register picked for all of them, and
# fast-corner hold at the lane inputs read 21 ps better than alone.
set corner [dict get {extract typical clock typical balance typical hold fast} $step]
flow_read_libs $corner
read_db $out/$input.odb

# Extract in a session of its own, since extraction drops the router's
# patches from the database
if {$step eq "extract"} {
  flow_extract
  write_spef $out/$input.spef
  exit
}

# Read the wires before the constraints, whose port budgets count from the
# mean clock arrival that the wires set
read_spef $out/$input.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_set_rc
set_propagated_clock [all_clocks]
set_dont_use [flow_dont_use_cells]
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep every placed cell where it is, so that only new and resized cells move
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Slew at each input pin of the clock network, as pin and ps pairs
proc clock_input_slews {} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    with_output_to_variable text {report_slews $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "eco: no slew read at [get_full_name $pin]"
    }
    lappend found $pin [expr {max($rise, $fall)}]
  }
  return $found
}

if {$step eq "clock"} {
  # Split each clock net whose worst load sees more slew at typical than the
  # 54 ps rule. The tree judged its wires on M7's estimate, and one fe_clk
  # branch routed 220 um of M7 over a slice to the south strip (117 ps). A
  # buffer half-way along, in the driver's channel, drives the far load.
  set clock_slew_rule 54.0
  set worst [dict create]
  foreach {pin slew} [clock_input_slews] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$slew > $clock_slew_rule && (![dict exists $worst $net] || $slew > [lindex [dict get $worst $net] 0])} {
      dict set worst $net [list $slew [get_full_name $pin]]
    }
  }
  dict for {net found} $worst {
    lassign $found slew pin_name
    set load [[$block findInst [get_name [get_property [get_pins $pin_name] instance]]] findITerm [get_property [get_pins $pin_name] lib_pin_name]]
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] found_driver dx dy
    lassign [$load getAvgXY] found_load lx ly
    set location [list [expr {double($dx) / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pin_name] -location $location \
      -buffer_name clkbuf_split -net_name clknet_split
    flow_step "eco: clock net $net split before $pin_name at $location, [format %.1f $slew] ps at typical"

    # Put the driver's other loads behind a buffer of their own beside it.
    # Without it the driver, relieved of the long wire, clocks them some
    # 15 ps earlier at the slow corner, and the lane 6 input registers under
    # them fell 32 ps before the mean of the port registers.
    set near {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
      if {![string match clkbuf_split* [get_full_name $pin]]} {
        lappend near $pin
      }
    }
    if {[llength $near] > 0} {
      set location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $near -location $location \
        -buffer_name clkbuf_near -net_name clknet_near
      flow_step "eco: [llength $near] other loads of $net behind a buffer at $location"
    }
  }
  set output 6_eco_clock
} elseif {$step eq "balance"} {
  # Delay the clock leaves whose port registers come early against the mean
  # of their clock's port registers, the reference of the 30 ps rule. The
  # tree is balanced on estimates before routing, and the routed wires left
  # the lane registers at one end of the south strip 40 ps before those at
  # the other, or behind the detour of a split branch. A leaf gets up to
  # three buffers, each taken at 18 ps, until every register is within 20 ps
  # of the mean that the buffers make.
  set balance_step 18.0
  set balance_aim 20.0
  set balance_count 0
  foreach {clock pattern} {core_clk dp_* fe_clk fe_lane_*} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
      }
      dict set arrivals [string map {\\ ""} [get_name [get_property $pin instance]]] [expr {($early + $late) / 2.0}]
    }
    set pins {}
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs] > 0} {
      lappend pins {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs] > 0} {
      lappend pins {*}[get_fanin -to $outputs -startpoints_only]
    }
    set leaves [dict create]
    foreach name [lsort -unique [lmap pin $pins {string map {\\ ""} [get_name [get_property $pin instance]]}]] {
      if {[dict exists $arrivals $name]} {
        dict lappend leaves [[[[$block findInst $name] findITerm CLK] getNet] getName] [dict get $arrivals $name]
      }
    }
    if {[dict size $leaves] == 0} {
      error "eco: no port register found on $clock"
    }

    # Add a buffer to the earliest leaf while any register lies outside the
    # aim, also where a late leaf sets the spread
    set added [dict create]
    dict for {net values} $leaves {
      dict set added $net 0
    }
    while {1} {
      set shifted {}
      dict for {net values} $leaves {
        foreach value $values {
          lappend shifted [expr {$value + [dict get $added $net] * $balance_step}]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$shifted] / [llength $shifted]}]
      set earliest ""
      set spread 0.0
      dict for {net values} $leaves {
        foreach value $values {
          set offset [expr {$value + [dict get $added $net] * $balance_step - $mean}]
          set spread [expr {max($spread, abs($offset))}]
          if {[dict get $added $net] < 3 && ($earliest eq "" || $offset < $earliest_offset)} {
            set earliest $net
            set earliest_offset $offset
          }
        }
      }
      if {$spread <= $balance_aim || $earliest eq ""} {
        break
      }
      dict incr added $earliest
    }
    flow_step "eco: $clock port registers within [format %.1f $spread] ps of their mean by estimate"
    dict for {net count} $added {
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net \
          -buffer_name clkbuf_balance_$balance_count -net_name clknet_balance_$balance_count
        incr balance_count
      }
      if {$count > 0} {
        flow_step "eco: $clock leaf $net delayed by $count buffers"
      }
    }
  }
  set output 6_eco_balance
} else {
  # Repair hold on the extracted wires, with a margin for the new wires
  set before [expr {[sta::worst_slack_cmd min] * 1e12}]
  flow_step "eco: hold slack at $corner before repair [format %.1f $before] ps"
  set eco_hold_margin 8
  flow_repair_hold $eco_hold_margin -skip_cell_moves
  set output 6_eco
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the new and resized cells; the router takes the wires off their nets
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
flow_step "eco: $changed new or resized cells"
global_route -end_incremental

# Route the changed nets and close the rings the router leaves
detailed_route -output_drc $out/${output}_drc.rpt \
  -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
set markers [flow_count_markers $out/${output}_drc.rpt]
set left [flow_close_wire_rings]
flow_step "eco: $markers markers after routing, $left after finishing"
write_db $out/$output.odb
write_def $out/$output.def

# Report the changed layout on its own extraction
flow_extract
flow_report_stage eco $out/$output.txt
set figures [open $out/$output.txt a]
puts $figures "eco_step $step"
puts $figures "eco_corner $corner"
puts $figures "eco_cells $changed"
puts $figures "drc_markers $left"
if {$step eq "clock"} {
  set slew 0.0
  set slew_pin ""
  foreach {pin value} [clock_input_slews] {
    if {$value > $slew} {
      set slew $value
      set slew_pin [get_full_name $pin]
    }
  }
  puts $figures "clock_slew_typical_ps [format %.1f $slew]"
  flow_step "eco: clock slew at typical [format %.1f $slew] ps at $slew_pin"
} elseif {$step eq "hold"} {
  set after [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts $figures "hold_slack_before_ps [format %.1f $before]"
  puts $figures "hold_slack_after_ps [format %.1f $after]"
  flow_step "eco: hold slack at $corner [format %.1f $before] ps before, [format %.1f $after] ps after"
}
close $figures
