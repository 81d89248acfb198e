# Late kit update

# Read the derived kit: banned cells, layer RC and extraction rules
set kit_update_dir $::env(KIT_UPDATE_DIR)
set rc_script $kit_update_dir/setRC.tcl
set extraction_rules $kit_update_dir/rcx_patterns.rules
foreach file [list $rc_script $extraction_rules $kit_update_dir/banned_cells.txt] {
  if {![file exists $file]} {
    error "kit update: missing $file"
  }
}
set banned_cells {}
set input [open $kit_update_dir/banned_cells.txt]
while {[gets $input line] >= 0} {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend banned_cells [lindex $line 0]
  }
}
close $input

# Also read the SLVT sequential Liberty, so that a frozen layout that still
# holds such cells can be timed before they are swapped
foreach {corner tag} $corner_tags {
  dict lappend kit_libs $corner {*}[glob $kit_lib_dir/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_*.lib*]
}

proc flow_extract {} {
  extract_parasitics -ext_model_file $::extraction_rules -for_timing
}

# Instances of banned cells in the loaded layout
proc kit_banned_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::banned_cells} {
      lappend found $inst
    }
  }
  return $found
}
