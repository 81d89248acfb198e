# Slice settings

set top qhe_slice
set power_net VDD
set ground_net VSS

# Floorplan: bank macros found by bank index and set (0 for A, 1 for B) in
# their instance names
set bank_macro_pattern {g_bank\\?\[([0-3])\\?\]\.u_bank\.g_set\\?\[([01])\\?\]\.}

# Macros stand flush with the core edge or this far from it, so that no row
# piece beside one is too short for taps
set macro_edge_distance 14.0

# Routing, and the straps that pictures show
set picture_grid_layers {M5 M6}
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.62

# Scan: one domain, eight chains on scan_in[7:0] and scan_out[7:0]
set scan_enable scan_en
set scan_domains {{core_clk 0 8}}
set scan_max_length 800

# Repair: setup slack kept for the late kit update, and hold slack kept
# after the tree, in ps. Hold keeps 15 ps because flat timing across the top
# reads hold inside a block some 4 to 6 ps worse than the block alone.
set setup_margin 20
set hold_margin 15
