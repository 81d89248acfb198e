# Slice routing and finishing settings

# Route signals and clocks on the slice's layers alone, M6 being the highest
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {^(M[0-9]+)-(M[0-9]+)$} $signal_layers -> route_bottom route_top

# Leave a quarter of every layer's global-routing capacity unused, as the
# kit's own setting does, so that the detailed route has room to converge
set_global_routing_layer_adjustment $signal_layers 0.25

# Fill every gap in the rows with fill cells of both thresholds, since the
# filler placer matches each gap's implant to its neighbours
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
