# Slice clock tree

set block [ord::get_db_block]

# Time clock wires on M5, where the tree's trunks run
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock while the tree is built, so that they are not
# balanced as a macro tree of their own ahead of the registers
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# Build the tree from the port at the south edge
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40

# Hang each SRAM on the leaf net of the nearest registers, so that it is
# clocked with the bank logic that reads and writes it
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $net]
      break
    }
  }
}
foreach entry $sram_clocks {
  lassign $entry sram original
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "clock: no leaf net for [$sram getName]"
  }
  $pin connect $best
  flow_step "clock: [$sram getName] on [$best getName]"
}

# Give every clock net double width and spacing on M4 and above
create_ndr -name clock_double -width {M4:M6 *2} -spacing {M4:M6 *2}
assign_ndr -ndr clock_double -all_clocks
