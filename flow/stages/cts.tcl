# Clock tree stage

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(ROUTER_HOOKS)
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)

# Time the slow and the fast corner together, for setup and hold
flow_read_corners {slow fast}
read_db $out/4_place.odb
read_sdc $::env(SDC_FILE)
flow_set_rc
set_dont_use [flow_dont_use_cells]

source $::env(FLOW_DIR)/$::env(LEVEL)/clock.tcl

# Read the constraints again now that the tree is built, so that port delays
# count from the clock's real arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold with room for the SRAM inputs, then setup
flow_step "cts: hold repair"
flow_repair_hold $hold_margin
repair_timing -setup -setup_margin $setup_margin
flow_restore_port_buffers $port_buffer
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $out/5_cts_skew.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/5_cts_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/5_cts_setup.txt
flow_report_stage cts $out/5_cts.txt
flow_report_corners cts {slow fast} $out/5_cts_corners.txt

# Check that repair left the tree's cells LVT
set off_vt [flow_clock_cells_off_vt]
if {[llength $off_vt] > 0} {
  error "cts: [llength $off_vt] clock cells are not LVT: [lrange $off_vt 0 4]"
}
write_db $out/5_cts.odb
write_def $out/5_cts.def
