# Abstract and timing views of a block

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set_thread_count $::env(LAYOUT_THREADS)
set out $::env(BUILD_DIR)
set view $::env(VIEW)
set source_stage $::env(VIEW_STAGE)
file mkdir $out/views

# Write the abstract from the stage's database
if {$view eq "lef"} {
  read_db $out/$source_stage.odb
  write_abstract_lef -bloat_occupied_layers $out/views/$top.lef
  exit
}

# Write one corner's timing view in a session of its own, so that no other
# corner's delays leak into it
flow_read_libs $view
read_db $out/$source_stage.odb
if {$source_stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
flow_set_rc

# Behind a built tree the slice's clock pin drives the tree's root, and the
# view carries the tree's insertion delay; a routed layout is extracted
if {$source_stage ne "4_place"} {
  set_propagated_clock [all_clocks]
}
if {[string match {[67]_*} $source_stage]} {
  flow_extract
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$view $out/views/${top}_$view.lib
