# Top clock trees

# Time clock wires on M7, where the trunks run along the band and up the
# middle channel
set_wire_rc -clock -layer M7

# Build both trees from the ports at the south centre; each slice's clock
# pin is a sink that brings its own insertion delay from the slice's view
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Give every clock net double width and spacing on M4 and above
create_ndr -name clock_double -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_double -all_clocks
