kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power: each SRAM is taken at 2.5 mW. The SRAM Liberty already gives about 2.7 mW
# at 1.0 GHz (1.345 pJ on each clock edge), so no power.macro_mw is added to it.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_events_per_cycle"
min = 0.99

[[goal]]
figure = "edge_update_slack_cycles"
value = "280 + (4 - bench_scan_lanes) * 130 - bench_max_edge_update_cycles"
min = 0

# Outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 27450
