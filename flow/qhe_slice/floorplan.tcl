# Slice floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the scan netlist: each DFFHQN counted as the SDFH that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}

# Size the core for 52 % of standard cells, taps and macros, at the
# slice's 162 x 131 aspect, in whole rows and sites
set utilization 0.52
set aspect [expr {162.0 / 131.0}]
set row_height 0.270
set site_width 0.054
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_pitch 25.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {sqrt($core_area * $aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set taps [expr {($core_height / $row_height) * ($core_width / $tap_pitch + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_width [expr {round(sqrt($core_area * $aspect) / (8 * $site_width)) * 8 * $site_width}]

# Keep the core height a whole number of row pairs and of M4 tracks (4.32 um),
# so that macros flush with either edge have their pins on the tracks
set core_height [expr {ceil($core_area / $core_width / 4.32) * 4.32}]
flow_step "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Leave eight rows between core and die for the edge pins
set margin 2.160
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $track_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the count banks as four tiles of two macros: set A mirrored, set B
# not, so that both pin edges face the channel between them, which holds the
# bank unit and its scan lane. Three tiles stand along the north edge, back
# to back and flush with it, and the fourth in the south-west corner, which
# leaves the south-east to the ports, the binner and the edge table.
set bank_master [$db findMaster fakeram_256x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set channel [expr {($core_width - 6 * $bank_width) / 3}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
flow_step "floorplan: bank channels [format %.2f $channel] um wide"
if {$channel < 14.0} {
  error "floorplan: bank channel of [format %.2f $channel] um is too narrow for taps"
}
set north_y [expr {$core_y1 - $bank_height}]
set tiles [list \
  0 $core_x0 $north_y \
  1 [expr {$core_x0 + 2 * $bank_width + $channel}] $north_y \
  2 [expr {$core_x0 + 4 * $bank_width + 2 * $channel}] $north_y \
  3 $core_x0 $core_y0]

# Find each bank's two macros by their instance names
set bank_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp $bank_macro_pattern [$inst getName] -> bank set]} {
    error "floorplan: bank macro [$inst getName] matches no bank and set"
  }
  dict set bank_macros $bank$set [$inst getName]
}
if {[dict size $bank_macros] != 8} {
  error "floorplan: [dict size $bank_macros] bank macros found, 8 expected"
}

foreach {bank tile_x tile_y} $tiles {
  set set_a_x [expr {round($tile_x * 1000) / 1000.0}]
  set set_b_x [expr {round(($tile_x + $bank_width + $channel) * 1000) / 1000.0}]
  if {$set_b_x + $bank_width > $core_x1 - 0.5} {
    set set_b_x [expr {$core_x1 - $bank_width}]
  }
  place_macro -macro_name [dict get $bank_macros ${bank}0] -location [list $set_a_x $tile_y] -orientation MY
  place_macro -macro_name [dict get $bank_macros ${bank}1] -location [list $set_b_x $tile_y] -orientation R0
}

# Put the edge table in the south-east corner, flush with both edges, its
# pin edge facing west towards the binner and the port logic
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend tables $inst
  }
}
if {[llength $tables] != 1} {
  error "floorplan: [llength $tables] edge tables found, 1 expected"
}
set table [lindex $tables 0]
set table_width [expr {double([[$table getMaster] getWidth]) / $dbu}]
place_macro -macro_name [$table getName] \
  -location [list [expr {$core_x1 - $table_width}] $core_y0] -orientation R0

# Cut rows around the macros and place taps
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1 -halo_width_y 1

# Put every port in the eastern half of the south edge, clear of the edge table
set pin_x0 [expr {$die_width / 2 + 1.0}]
set pin_x1 [expr {$core_x1 - $table_width - 4.0}]
set_io_pin_constraint -pin_names [get_ports *] -region bottom:$pin_x0-$pin_x1
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.144

# Build the grid: rails on M1 and M2, M5 straps every 5.4 um (twenty rows)
# so that no cell is more than 2.7 um of rail from a via stack, M6 straps
# as the block's supply pins, and the macros' M4 rings joined to M5
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1 1 1 1} -default
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
