# Synthesis of one level

# Read the run's settings from the environment
set top       $::env(TOP)
set out_dir   $::env(OUT_DIR)
set sdc_file  $::env(SDC_FILE)
set sources   [split [string trim $::env(RTL_SOURCES)]]
set libraries [split [string trim $::env(LIB_FILES)]]

set_thread_count $::env(THREADS)
file mkdir $out_dir

# Load the slow LVT cells first so that flops and clock cells come from them
foreach library $libraries {
  read_liberty $library
}

# Bar flops without a scan twin, the scan flops themselves (swapped in later),
# latches and asynchronous flops, so that every register maps to DFFHQN
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  SDFH*_ASAP7_75t_* SDFL*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Keep every register of the text so that the register record matches the RTL
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

# Read the sources; the top keeps its slices as black boxes
set box_options {}
foreach box [split [string trim $::env(BLACKBOXES)]] {
  if {$box ne ""} {
    lappend box_options -blackbox $box
  }
}
read_rtl -top $top {*}$box_options {*}$sources

# Let the constraints source the sign-off procedures for port budgets
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize with the stages the equivalence check needs
synthesize -stages $out_dir/stages
report_results > $out_dir/1_synth_results.txt
report_cell_usage > $out_dir/1_synth_cells.txt
stat > $out_dir/1_synth_stat.txt
report_checks -path_count 20 > $out_dir/1_synth_paths.txt
write_netlist $out_dir/1_synth.v
