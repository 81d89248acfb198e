# Floorplan stage

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)

# Read the synthesized netlist
flow_step "floorplan: reading $::env(NETLIST)"
flow_read_kit slow
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)
flow_set_rc

# Outline, macros, pins, taps and grid
source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl

# Swap in the scan flops
scan_swap_flops $scan_enable
global_connect

flow_report_stage floorplan $out/2_floorplan.txt
write_db $out/2_floorplan.odb
write_def $out/2_floorplan.def
