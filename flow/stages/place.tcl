# Placement and repair stage

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)

flow_read_libs slow
read_db $out/3_gplace.odb
read_sdc $::env(SDC_FILE)
flow_set_rc
set_dont_use [flow_dont_use_cells]

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
flow_free_scan_enable
repair_design
flow_hold_scan_enable
detailed_placement

# Add spare cells, one in a hundred, among the legalized cells; the kit has
# no mux cell, so an AO22 with a spare inverter stands in for one
set spare_masters [lmap name {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx2 AOI21x1 OAI21x1 AOI22x1 AO22x1 DFFHQNx1} {
  string cat $name _ASAP7_75t_L
}]
flow_insert_spares 0.01 $spare_masters [lindex $tie_low 0] 20.0
detailed_placement

# Repair setup with the margin the later kit update needs
estimate_parasitics -placement
flow_step "place: timing repair"
repair_timing -setup -setup_margin $setup_margin
flow_restore_port_buffers $port_buffer
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/4_place_setup.txt
report_tns > $out/4_place_tns.txt
flow_report_macro_paths $out/4_place_macros.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/4_place_electrical.txt
flow_report_stage place $out/4_place.txt
write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog -remove_cells [list $tap_cell] $out/4_place.v
