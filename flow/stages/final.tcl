# Final stage: fill, checks and the finished layout

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(ROUTER_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)

flow_read_corners {slow fast typical}
read_db $out/$::env(ROUTED_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_set_rc
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

# Fill the rows and join the fill cells' rails to the grid
filler_placement $fill_cells
global_connect

# Check placement, wiring and the router's rules on the filled layout
set faults {}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}
# Rings of wire join a net to itself and are no fault; any other finding of
# the wiring check is, also a count that its listing does not account for
set wiring [flow_wiring_faults listing]
set rings [regexp -all -line {^Loop } $listing]
flow_step "final: wiring check found $wiring faults, $rings of them rings"
if {$wiring > $rings} {
  lappend faults "wiring: [expr {$wiring - $rings}] opens or dead ends"
}
detailed_route -check_only -output_drc $out/7_final_drc.rpt \
  -bottom_routing_layer $route_bottom -top_routing_layer $route_top
set markers [flow_count_markers $out/7_final_drc.rpt]
if {$markers > 0} {
  lappend faults "routing: $markers markers, see $out/7_final_drc.rpt"
}
check_report $faults $out/7_final_check.txt

# Save the layout before extraction, which drops the router's patches
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/7_final.v

# Time the extracted layout at every corner
flow_extract
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/7_final_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/7_final_setup.txt
flow_free_scan_enable
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/7_final_electrical.txt
flow_hold_scan_enable
report_clock_skew > $out/7_final_skew.txt
flow_report_stage final $out/7_final.txt
flow_report_corners final {slow fast typical} $out/7_final_corners.txt

# Report the margins that the late kit update needs
lassign [flow_clock_slew typical] slew slew_pin
set off_vt [flow_clock_cells_off_vt]
set figures [open $out/7_final.txt a]
puts $figures "drc_markers $markers"
puts $figures "clock_slew_typical_ps [format %.1f $slew]"
puts $figures "clock_cells_off_lvt [llength $off_vt]"
close $figures
flow_step "final: clock slew at typical [format %.1f $slew] ps at $slew_pin"
flow_step "final: [llength $off_vt] clock cells off LVT"
