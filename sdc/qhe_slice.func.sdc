# Slice constraints, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Propagate the clock once the tree is built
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

# The SRAM macros have only a typical view, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Port drivers and loads
# The slice's timing views are written from a copy without the drivers, because a driver on the clock port
# would enter every arc of them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets against the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Event, configuration, record and reset ports
# Every path across the slice edge runs from a flop in the top to a flop at the edge. The top's clock to output
# and up to about 250 um of repeated wire in the channels and band take 60% of the period outside.
set functional_inputs [get_ports {core_rst_n ev_valid ev_data* ev_mask* ev_frame_end cfg_valid cfg_addr* cfg_data* res_ready}]
set functional_outputs [get_ports {ev_ready cfg_ready res_valid res_data*}]
set_input_delay {*}$core_outside -max 600 $functional_inputs
set_input_delay {*}$core_outside -min 0 $functional_inputs
set_output_delay {*}$core_outside -max 600 $functional_outputs
set_output_delay {*}$core_outside -min 0 $functional_outputs

# Scan ports
# The scan flops check their scan input in this mode too. The tester and the top's pass-through wire take
# 60% of the period outside, as in scan shift.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 600 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 600 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
