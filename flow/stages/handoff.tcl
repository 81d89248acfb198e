# Hand-off views of a finished level

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl

# Take the updated kit's layer RC and extraction rules for the views after
# the kit update
if {[info exists ::env(HANDOFF_KIT_UPDATE)] && $::env(HANDOFF_KIT_UPDATE) eq "1"} {
  source $::env(FLOW_DIR)/kit_update.tcl
}
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count $::env(LAYOUT_THREADS)
set layout $::env(HANDOFF_DATABASE)
set out $::env(HANDOFF_OUT)
set view $::env(HANDOFF_VIEW)
file mkdir $out
flow_step "handoff: $view of $top from $layout"

# Write the abstract of the finished layout
if {$view eq "lef"} {
  read_db $layout
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  flow_step "handoff: $out/$top.lef"
  exit
}

# Take one corner in a session of its own, so that no other corner's delays
# leak into its timing view
flow_read_libs $view
read_db $layout
set liberty [expr {$::env(HANDOFF_LIBERTY) eq "1"}]
if {$liberty} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  flow_set_rc
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and write them for the level above
flow_extract
write_spef $out/${top}_$view.spef
flow_step "handoff: $out/${top}_$view.spef"

# Write the corner's timing view from the extracted layout
if {$liberty} {
  write_timing_model -library_name ${top}_$view $out/${top}_$view.lib
  flow_step "handoff: $out/${top}_$view.lib"
}
