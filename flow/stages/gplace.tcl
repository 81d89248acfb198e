# Global placement stage

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)

flow_read_libs slow
read_db $out/2_floorplan.odb
read_sdc $::env(SDC_FILE)
flow_set_rc
set_dont_use [flow_dont_use_cells]

# Place for timing and routability
flow_step "gplace: global placement at density $place_density"
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the chains by location
scan_stitch $scan_domains $scan_max_length $out/3_scan_chains.txt

estimate_parasitics -placement
flow_report_stage gplace $out/3_gplace.txt
write_db $out/3_gplace.odb
write_def $out/3_gplace.def
write_verilog -remove_cells [list $tap_cell] $out/3_gplace.v
