# Placement checks of the flow

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set out $::env(BUILD_DIR)
set stage $::env(CHECK_STAGE)

flow_read_libs slow
read_db $out/$stage.odb

# Every constraint must find its objects
set faults {}
foreach miss [flow_read_sdc_strict $::env(SDC_FILE)] {
  lappend faults "constraint matches nothing: $miss"
}

# Every endpoint constrained, every macro legal, every supply pin connected
lappend faults {*}[check_constrained]
lappend faults {*}[check_macros $macro_edge_distance]

# Legalize this session's copy first, since globally placed cells sit off
# the rails; nothing of it is written
detailed_placement
lappend faults {*}[check_supplies $power_net $ground_net]

check_report $faults $out/${stage}_check.txt
