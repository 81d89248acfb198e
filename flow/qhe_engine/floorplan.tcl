# Top floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the slices by their master and index
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qhe_slice"} {
    continue
  }
  if {![regexp {u_slice_([0-7])$} [$inst getName] -> index]} {
    error "floorplan: slice [$inst getName] has no index"
  }
  dict set slices $index [$inst getName]
}
if {[dict size $slices] != 8} {
  error "floorplan: [dict size $slices] slices found, 8 expected"
}
set slice_master [$db findMaster qhe_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Slice origins stay on a common multiple of every layer's track pitch and
# of the rows (1.728 um across, 8.64 um up), so that the slices' own tracks,
# pins and straps line up with the top's in either orientation
set step_x 1.728
set step_y 8.640
proc on_step {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc below_step {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Lay out the die from the slices: south strip, south row (0 to 3, west to
# east), band, north row (4 to 7), north strip, and channels of at most
# 12 um between the columns
set edge_margin 3.0
set strip 8.0
set band 60.0
set channel 12.0
set column_x {}
set x [on_step $edge_margin $step_x]
for {set column 0} {$column < 4} {incr column} {
  lappend column_x $x
  set x [below_step [expr {$x + $slice_width + $channel}] $step_x]
}
set die_width [on_step [expr {[lindex $column_x 3] + $slice_width + $edge_margin}] $step_x]
set south_y [on_step $strip $step_y]
set north_y [on_step [expr {$south_y + $slice_height + $band}] $step_y]
set die_height [on_step [expr {$north_y + $slice_height + $strip}] $step_y]
flow_step "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um"

# End the core at the outer slices' west and east edges, so that they stand
# flush with it; the strips keep four rows from the die edge
set margin 1.080
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [lindex $column_x 0] $margin [expr {[lindex $column_x 3] + $slice_width}] [expr {$die_height - $margin}]]
source $track_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the slices: the south row mirrored so that every slice's pin edge
# faces the band
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  place_macro -macro_name [dict get $slices $column] -location [list $x $south_y] -orientation MX
  place_macro -macro_name [dict get $slices [expr {$column + 4}]] -location [list $x $north_y] -orientation R0
}

# Keep the channels for repeaters: global placement leaves them empty
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {[lindex $column_x $column] + $slice_width}]
  set x1 [lindex $column_x [expr {$column + 1}]]
  foreach y0 [list $south_y $north_y] {
    create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $slice_height}]] -soft
  }
}

# Block the TSV field, a third of the way in from the west at half height,
# for cells and for M1 to M7, with its 2 um halo
set field 40.0
set field_halo 2.0
set field_x [expr {$die_width / 3.0}]
set field_y [expr {$die_height / 2.0}]
set keepout [list \
  [expr {$field_x - $field / 2 - $field_halo}] [expr {$field_y - $field / 2 - $field_halo}] \
  [expr {$field_x + $field / 2 + $field_halo}] [expr {$field_y + $field / 2 + $field_halo}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $keepout {expr {round($value * $dbu)}}]
}

# Cut the rows at the keep-out, so that no tap or rail piece is left inside it
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x0 - $origin_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  }
  set east_start [expr {int(ceil(double($keep_x1 - $origin_x) / $site_width))}]
  if {$east_start < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $site_width}] $origin_y \
      $orient HORIZONTAL [expr {$count - $east_start}] $spacing
  }
}

# Cut rows around the slices and place taps
set tap_pitch 25.0
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1 -halo_width_y 1

# Put each lane's pins on the south edge in front of its own column (the
# south slice's lane in the western half, the north slice's in the eastern
# half). Each slice's scan pins sit on the die edge next to that slice, so the
# scan paths through the slices stay short.
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane % 4}]
  set half [expr {$lane / 4}]
  set x0 [expr {[lindex $column_x $column] + 2.0 + $half * $slice_width / 2}]
  set x1 [expr {$x0 + $slice_width / 2 - 4.0}]
  set names [list "fe_lane_valid\[$lane\]"]
  for {set bit [expr {48 * $lane}]} {$bit < 48 * $lane + 48} {incr bit} {
    lappend names "fe_lane_data\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1

  set scan_names {}
  for {set chain [expr {8 * $lane}]} {$chain < 8 * $lane + 8} {incr chain} {
    lappend scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set scan_x0 [expr {[lindex $column_x $column] + 2.0 + $slice_width / 2}]
  set scan_x1 [expr {$scan_x0 + $slice_width / 2 - 4.0}]
  set scan_edge [expr {$half ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names $scan_names -region $scan_edge:$scan_x0-$scan_x1
}

# Put clocks, resets, scan enable and the top's own chains at the south centre
set centre_names [list core_clk fe_clk core_rst_n fe_rst_n scan_en]
for {set chain 64} {$chain < 72} {incr chain} {
  lappend centre_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $centre_names -region bottom:[expr {$centre - 6.0}]-[expr {$centre + 6.0}]

# Put the depth-processor stream at the north centre
set dp_names [list dp_valid dp_ready]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend dp_names "dp_data\[$bit\]"
}
set_io_pin_constraint -pin_names $dp_names -region top:[expr {$centre - 40.0}]-[expr {$centre + 40.0}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.192

# Keep the lane input registers in the south strip and the output stage's
# registers in the north strip, each beside its pins
set core_x0 [lindex $column_x 0]
set core_x1 [expr {[lindex $column_x 3] + $slice_width}]
flow_region lane_inputs [list $core_x0 $margin $core_x1 $south_y] [flow_port_registers fe_lane_*]
flow_region output_stage [list $core_x0 [expr {$north_y + $slice_height}] $core_x1 [expr {$die_height - $margin}]] \
  [flow_port_registers dp_*]

# Build the grid: rails on M1 and M2 and M5 and M6 straps in the top's own
# rows, M7 straps over everything to reach the slices' M6 pins, and M8 and
# M9 at the kit's widest 2.0 um for the bumps. M6 to M7 and M8 to M9 vias keep
# the cut pitches the kit's spacing rules need.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Pitch M7 at an eighteenth of the column step, so that every slice has a VDD
# and a VSS strap either side of its centre line. The IR analysis draws a
# slice's current at the midpoints of its M6 pins, and without straps there
# the pins themselves carried it sideways for 5 um.
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch [expr {([lindex $column_x 1] - [lindex $column_x 0]) / 18}]
set m7_offset [expr {fmod($slice_width / 2 - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER

# Pack M8, which carries no signals, and put M9 under every bump column (one
# strap in four) up to the die edge, so that the north row of bumps lands
set bump_pitch 40.0
set m9_pitch [expr {$bump_pitch / 4}]
set m9_offset [expr {fmod($bump_pitch / 2 - [lindex $column_x 0], $m9_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch $m9_pitch -offset $m9_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -voltage_domains CORE -macro -cells qhe_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
pdngen

# Take the grid off M1 to M7 over the keep-out, which the grid builder does
# not heed: cut the straps short of it and drop the vias inside it
set keep_layers {M1 M2 M3 M4 M5 M6 M7}
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $keep_x0 || [$sbox xMin] >= $keep_x1 || [$sbox yMax] <= $keep_y0 || [$sbox yMin] >= $keep_y1} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] in $keep_layers} {
          odb::dbSBox_destroy $sbox
        }
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni $keep_layers} {
        continue
      }
      set type [$sbox getWireShapeType]
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $sbox
      if {$x1 - $x0 < $y1 - $y0} {
        set pieces [list [list $x0 $y0 $x1 $keep_y0] [list $x0 $keep_y1 $x1 $y1]]
      } else {
        set pieces [list [list $x0 $y0 $keep_x0 $y1] [list $keep_x1 $y0 $x1 $y1]]
      }
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          odb::dbSBox_create $swire $layer $px0 $py0 $px1 $py1 $type
        }
      }
    }
  }
}
