# Global routing stage

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(ROUTER_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)

flow_read_corners {slow fast}
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
flow_set_rc
set_dont_use [flow_dont_use_cells]
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

# Route on the gcell grid; without -allow_congestion any overflow stops the stage here
flow_step "groute: global routing"
global_route -congestion_report_file $out/6_groute_congestion.rpt -verbose
flow_step "groute: routed without overflow"

# Repair on the routed wires' estimates, hold first with the tree's margin
estimate_parasitics -global_routing
flow_report_corners groute_before_repair {slow fast} $out/6_groute_before.txt
global_route -start_incremental
flow_free_scan_enable
repair_design
flow_hold_scan_enable
flow_repair_hold $hold_margin
repair_timing -setup -setup_margin $setup_margin
flow_restore_port_buffers $port_buffer
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/6_groute_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/6_groute_setup.txt
flow_free_scan_enable
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_groute_electrical.txt
flow_hold_scan_enable
flow_report_stage groute $out/6_groute.txt
flow_report_corners groute {slow fast} $out/6_groute_corners.txt
set figures [open $out/6_groute.txt a]
puts $figures "overflow 0"
close $figures
write_db $out/6_groute.odb
write_def $out/6_groute.def
