# Top settings

set top qhe_engine
set power_net VDD
set ground_net VSS

# Slice views written from the placed slice
set slice_views $::env(SLICE_VIEWS)
set block_lefs [list $slice_views/qhe_slice.lef]
set block_libs [dict create \
  slow [list $slice_views/qhe_slice_slow.lib] \
  fast [list $slice_views/qhe_slice_fast.lib] \
  typical [list $slice_views/qhe_slice_typical.lib]]

# Floorplan: slices stand flush with the core's west and east edges, and the
# strips' rows above and below them run the die's full width, so their 8 um
# gaps need no taps of their own
set macro_edge_distance 7.0

# Routing, and the straps that pictures show
set picture_grid_layers {M7 M8 M9}
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.55

# Scan: the top's own chains, 64 to 67 on core_clk and 68 to 71 on fe_clk;
# the slices' chains pass straight through
set scan_enable scan_en
set scan_domains {{core_clk 64 4} {fe_clk 68 4}}
# The top's core flops need 1,300 a chain on its four core chains; 1,400 flops shift in 14 us at 100 MHz,
# which the tester's load time allows, and the port count of the plan leaves no room for more chains.
set scan_max_length 1400

# Repair: setup slack kept for the late kit update, and hold slack kept
# after the tree, in ps. The extracted route reads hold up to 12 ps worse
# than the global route's estimate, and the routed ECO repairs those misses
# at the fast corner. A larger margin buffers every scan hop, since a direct
# hop between flops on one branch keeps only about 15 ps.
set setup_margin 20
set hold_margin 10

# Hold repair pads no end that meets the margin. The padding took two or
# three buffers at each of the 1,000 top registers that the slices drive,
# which kept 40 to 60 ps of hold after extraction.
set hold_padding 0
