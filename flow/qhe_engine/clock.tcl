# Top clock trees

set block [ord::get_db_block]

# Time clock wires on M7, where the trunks run along the band and up the
# middle channel
set_wire_rc -clock -layer M7

# Free the strips' regions. Their registers are placed by now, and the
# legalizer keeps every cell outside a group's region, so without this the
# leaf buffers of the lane input registers land in the channels, up to
# 180 um from their registers.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Build both trees from the ports at the south centre. Each slice's clock pin
# is a sink that brings its own insertion delay from the slice's view, so the
# tree reaches the slice pins early by that much. No tree wire may run over
# 70 um, so that a branch from the band to the south strip goes down a channel
# with buffers on the way, not over a slice: a 155 um wire over a slice gave
# 65 ps of slew at typical against the 54 ps rule, and no buffer can sit on it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 70

# Give every clock net double width and spacing on M4 and above
create_ndr -name clock_double -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_double -all_clocks

# Judge the trees on global routes, since the strip's branches detour on the
# routed layers, which the placement estimate does not see
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
global_route

# Read a slice clock pin's insertion delay from a timing view: the mean of
# the earliest and latest path into its registers, at the given input slew
proc slice_insertion {lib_file slew} {
  set input [open $lib_file]
  set text [read $input]
  close $input
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "clock: no core_clk pin in $lib_file"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template table]} {
      error "clock: no $kind table in $lib_file"
    }
    set header [string first "lu_table_template($template)" $text]
    if {$header < 0 || ![regexp -start $header {index_1\("([^"]+)"\)} $text -> index]} {
      error "clock: no index for $template in $lib_file"
    }
    set index [split [string map {" " ""} $index] ,]
    set table [split [string map {" " ""} $table] ,]
    set value [lindex $table end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1} {
        set y0 [lindex $table [expr {$i - 1}]]
        set y1 [lindex $table $i]
        set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Port registers: the top's registers that a clocked port reaches or that
# drive one, found through the timing graph, so that hold buffers and gates
# on the way count too
proc port_registers {inputs outputs} {
  set pins [get_fanout -from $inputs -endpoints_only]
  lappend pins {*}[get_fanin -to $outputs -startpoints_only]
  set names {}
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [get_property $pin instance]
    if {[get_property $inst ref_name] ne "qhe_slice"} {
      lappend names [string map {\\ ""} [get_name $inst]]
    }
  }
  return [lsort -unique $names]
}

# Arrivals at the top's own registers of a clock, by register name without
# escapes; the latest arrival stands for the slow corner and the earliest for
# the fast one
proc register_arrivals {clock kind} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_property $pin instance] ref_name] ne "qhe_slice"} {
      dict set arrivals [string map {\\ ""} [get_name [get_property $pin instance]]] [get_property $pin arrival_${kind}_rise]
    }
  }
  return $arrivals
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Arrival at each slice's registers, its clock pin's arrival and its
# insertion delay, less core_clk's mean at the top's registers, at both corners
proc slice_offsets {} {
  set offsets [dict create]
  foreach {corner kind} {slow max fast min} {
    set mean [mean_of [dict values [register_arrivals core_clk $kind]]]
    foreach pin [get_pins u_slice_*/core_clk] {
      with_output_to_variable text {report_slews -corner $corner -digits 2 $pin}
      if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
        error "clock: no slew read at [get_full_name $pin]"
      }
      set insertion [slice_insertion [lindex [dict get $::block_libs $corner] 0] $slew]
      set arrival [expr {[get_property $pin arrival_${kind}_rise] + $insertion}]
      dict set offsets [get_name [get_property $pin instance]] $corner [expr {$arrival - $mean}]
    }
  }
  return $offsets
}

# Delay the clock pins of slices whose registers come early over both
# corners. The tree balances each pin to the view's latest insertion, which
# leaves the slice registers some 30 ps early at the slow corner and close at
# the fast one. A buffer adds about 15 ps at the slow corner and 8 at the
# fast one, so it goes where the two offsets sum to less than -12 ps.
estimate_parasitics -global_routing
set slice_buffer BUFx4_ASAP7_75t_L
set delayed 0
dict for {slice offset} [slice_offsets] {
  if {[dict get $offset slow] + [dict get $offset fast] >= -12.0} {
    continue
  }
  set pin [[$block findInst $slice] findITerm core_clk]
  lassign [$pin getAvgXY] found px py
  set box [[$block findInst $slice] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set side [expr {$py > ([$box yMin] + [$box yMax]) / 2 ? 1.0 : -1.0}]
  set location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu + $side * 1.0}]]
  insert_buffer -buffer_cell $slice_buffer -load_pins [get_pins $slice/core_clk] -location $location \
    -buffer_name clkbuf_${slice} -net_name clknet_${slice}
  incr delayed
  flow_step "clock: $slice clock pin delayed by a buffer"
}
if {$delayed > 0} {
  global_connect
  detailed_placement
  assign_ndr -ndr clock_double -all_clocks
  global_route
  estimate_parasitics -global_routing
}

# Stitch the top's chains again branch by branch. Chains stitched by location
# before the tree hop between gated branches at almost every flop, and each
# such hop took a hold buffer for the skew between the branches.
source $::env(FLOW_DIR)/lib/scan.tcl
scan_restitch $scan_domains $scan_max_length $::env(BUILD_DIR)/5_scan_chains.txt

set port_registers [dict create \
  core_clk [port_registers [get_ports {dp_ready scan_in*}] [get_ports {dp_valid dp_data* scan_out*}]] \
  fe_clk [port_registers [get_ports {fe_lane_* scan_in*}] [get_ports scan_out*]]]

# Delay the fe_clk leaves that arrive well ahead of the lane registers. The
# strip's leaves run along 700 um of the south edge, so the lane registers
# come some 20 to 30 ps after the FIFO registers at the slow corner, and the
# port budgets count from the mean of all of them. A buffer on a leaf adds
# about 25 ps at the slow corner. The step runs when the lane registers are
# late on average or the latest of them comes near the 30 ps rule.
set fe_arrivals [register_arrivals fe_clk max]
set fe_mean [mean_of [dict values $fe_arrivals]]
set port_arrivals {}
foreach name [dict get $port_registers fe_clk] {
  if {[dict exists $fe_arrivals $name]} {
    lappend port_arrivals [dict get $fe_arrivals $name]
  }
}
set port_mean [mean_of $port_arrivals]
set port_latest [tcl::mathfunc::max {*}$port_arrivals]
flow_step "clock: fe_clk port registers [format %.1f [expr {$port_mean - $fe_mean}]] ps from the mean at slow on average, [format %.1f [expr {$port_latest - $fe_mean}]] ps at the latest"
if {$port_mean - $fe_mean > 20.0 || $port_latest - $fe_mean > 25.0} {
  set leaves [dict create]
  dict for {name arrival} $fe_arrivals {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $arrival
  }
  set slowed 0
  dict for {name arrivals} $leaves {
    if {$port_mean - [mean_of $arrivals] < 15.0} {
      continue
    }
    insert_buffer -buffer_cell $slice_buffer -net $name -buffer_name clkbuf_delay_$slowed -net_name clknet_delay_$slowed
    incr slowed
  }
  global_connect
  detailed_placement
  assign_ndr -ndr clock_double -all_clocks
  global_route
  estimate_parasitics -global_routing
  flow_step "clock: $slowed fe_clk leaves ahead of the lane registers delayed by a buffer"
}

# Report the port registers' distance from their clock's mean arrival and
# the slice registers' offsets
set figures [open $::env(BUILD_DIR)/5_cts_clock.txt w]
set faults {}
foreach {corner kind} {slow max fast min} {
  foreach clock {core_clk fe_clk} {
    set arrivals [register_arrivals $clock $kind]
    set mean [mean_of [dict values $arrivals]]
    set worst 0.0
    set members 0
    foreach name [dict get $port_registers $clock] {
      if {[dict exists $arrivals $name]} {
        incr members
        set worst [expr {max($worst, abs([dict get $arrivals $name] - $mean))}]
      }
    }
    puts $figures "${clock}_mean_arrival_${corner}_ps [format %.1f $mean]"
    puts $figures "${clock}_port_registers_${corner} $members"
    puts $figures "${clock}_port_register_offset_${corner}_ps [format %.1f $worst]"
    flow_step "clock: $clock at $corner, mean [format %.1f $mean] ps, $members port registers within [format %.1f $worst] ps"
    if {$worst > 30.0} {
      lappend faults "$clock port registers [format %.1f $worst] ps from the mean at $corner"
    }
  }
}
dict for {slice offset} [slice_offsets] {
  foreach corner {slow fast} {
    puts $figures "${slice}_register_offset_${corner}_ps [format %.1f [dict get $offset $corner]]"
  }
  flow_step "clock: $slice registers [format %.1f [dict get $offset slow]] ps from the mean at slow, [format %.1f [dict get $offset fast]] at fast"
}
puts $figures "slice_clock_buffers $delayed"
close $figures
if {[llength $faults] > 0} {
  error "clock: [join $faults {; }]"
}
