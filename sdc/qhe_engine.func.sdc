# Engine constraints, functional mode

# Core and front-end clocks
# The two clocks come from unrelated sources, so the paths between them are bounded as crossings below.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fe_clk -period 2000 [get_ports fe_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fe_clk]
set_clock_uncertainty -hold 8 [get_clocks fe_clk]

# Propagate the clocks once the tree is built
# Before the tree, port budgets count from the registers' clock edge, as they count from its mean arrival
# after it. A zero network latency keeps synthesis from adding its own estimate of the tree to port paths.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency 0 [all_clocks]
}

# Scan shift is off in this mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Split the scan ports by the clock of their chain
# Chains 0 to 63 pass through the slices and 64 to 67 are the top's own, all on core_clk. Chains 68 to 71 are on fe_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 68} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set fe_scan_in {}
set fe_scan_out {}
for {set chain 68} {$chain < 72} {incr chain} {
  lappend fe_scan_in "scan_in\[$chain\]"
  lappend fe_scan_out "scan_out\[$chain\]"
}

# Budgets against the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fe_outside [at_mean_arrival fe_clk]

# Front-end lanes
set_input_delay {*}$fe_outside -max 900 [get_ports {fe_lane_valid* fe_lane_data*}]
set_input_delay {*}$fe_outside -min 0 [get_ports {fe_lane_valid* fe_lane_data*}]

# Depth-processor stream
set_input_delay {*}$core_outside -max 450 [get_ports dp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dp_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {dp_valid dp_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dp_valid dp_data*}]

# Scan ports
# The scan flops check their scan input in this mode too. The tester and the pads take 40% of the period
# outside, as in scan shift. The scan enable reaches flops of both clocks.
set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fe_outside -max 800 [get_ports $fe_scan_in]
set_input_delay {*}$fe_outside -min 0 [get_ports $fe_scan_in]
set_output_delay {*}$fe_outside -max 800 [get_ports $fe_scan_out]
set_output_delay {*}$fe_outside -min 0 [get_ports $fe_scan_out]
set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fe_outside -max 800 -add_delay [get_ports scan_en]
set_input_delay {*}$fe_outside -min 0 -add_delay [get_ports scan_en]

# Reset ports
# Both resets are asserted asynchronously and reach only their two-flop synchronizers. A bound of one core
# period keeps the wire from the pin to the first stage short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}]
# Hold does not apply to an asynchronous reset pin, whose synchronizer resolves any timing.
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n}]

# Clock-domain crossings
# Every path between the clocks enters a two-flop synchronizer (Gray pointers, the Gray drop count, the
# control-drop toggle and the crossed resets) or is a FIFO word read only after its pointer has crossed.
# A bound of one core period keeps each Gray code's bits within one sample of each other and settles
# each word well before the synchronized pointer exposes it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
# The same bound for the read pointer and the core reset carried into fe_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
# Hold between unrelated clocks has no meaning, because the synchronizers absorb any arrival time.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
# Hold does not apply in the other direction either, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
