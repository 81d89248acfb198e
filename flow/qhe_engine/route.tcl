# Top routing and finishing settings

# Route signals up to M7 and the clock trunks on M4 to M7; M8 and M9 carry
# only the grid
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {^(M[0-9]+)-(M[0-9]+)$} $signal_layers -> route_bottom route_top

# Check that the TSV keep-out still blocks every routing layer up to M7
set keepout_layers {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  lappend keepout_layers [[[$obstruction getBBox] getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $keepout_layers} {
    error "route: the TSV keep-out has no routing blockage on $layer"
  }
}

# Leave a quarter of every layer's global-routing capacity unused, as at the
# slice, so that the detailed route has room to converge
set_global_routing_layer_adjustment $signal_layers 0.25

# Fill every gap in the rows with fill cells of both thresholds, since the
# filler placer matches each gap's implant to its neighbours
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
