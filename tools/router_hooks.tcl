# Router hooks

# Close the rings of wire that detailed routing leaves at some pins; returns the markers left
proc flow_close_wire_rings {} {
  return [finish_route]
}

# Count the wiring faults (opens, dead ends, rings) and keep their listing
proc flow_wiring_faults {listing_name} {
  upvar 1 $listing_name listing
  with_output_to_variable listing {set count [check_wiring -verbose]}
  return $count
}

# Repair hold to the margin. The router also pads ends that meet the margin
# narrowly, most at the hardened blocks' pins; a level that sets
# hold_padding to 0 repairs only the ends that miss it.
proc flow_repair_hold {margin args} {
  if {[info exists ::hold_padding] && !$::hold_padding} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args
  } else {
    repair_timing -hold -hold_margin $margin {*}$args
  }
}
