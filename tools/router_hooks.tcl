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
