# Detailed routing stage

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)

flow_read_corners {slow fast}
read_db $out/6_groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_set_rc
set_dont_use [flow_dont_use_cells]
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
source $::env(ROUTER_HOOKS)

# Route along the global guides; the final stage fails on any marker left
flow_step "route: detailed routing"
detailed_route -output_drc $out/6_route_drc.rpt \
  -bottom_routing_layer $route_bottom -top_routing_layer $route_top -verbose 1
set markers [flow_count_markers $out/6_route_drc.rpt]
flow_step "route: $markers markers left"

# Open the rings of wire that the router leaves at some pins
set left [flow_close_wire_rings]
flow_step "route: $left markers left after finishing"

# Save the layout before extraction, which drops the router's patches
write_db $out/6_route.odb
write_def $out/6_route.def

flow_extract
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/6_route_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/6_route_setup.txt
flow_free_scan_enable
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_route_electrical.txt
flow_hold_scan_enable
flow_report_stage route $out/6_route.txt
flow_report_corners route {slow fast} $out/6_route_corners.txt
set figures [open $out/6_route.txt a]
puts $figures "drc_markers $markers"
close $figures
