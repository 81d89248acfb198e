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

# Follow a clock net back through the tree's buffers: it is free if it
# reaches the clock port without passing a clock gate
proc clock_net_is_free {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Give each SRAM a clock buffer of its own beside its clock pin. The buffer
# hangs on the branch net of ungated buffers, arriving 20 to 80 ps ahead of
# the registers, that passes nearest to the pin (its driver or any of its
# loads, since the router joins the new load where the net is closest), so
# that the SRAM is clocked with the registers that read and write it and not
# after a leaf's long wire to the SRAM edge.
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend register_arrivals $arrival
  }
}
set register_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set branches {}
foreach net [$block getNets] {
  set driver ""
  set loads 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    } else {
      incr others
    }
  }
  if {$driver eq "" || $loads == 0 || $others > 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {![clock_net_is_free $net]} {
    continue
  }
  set arrival [get_property [get_pins [$driver getName]/Y] arrival_max]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
    continue
  }
  set ahead [expr {$register_arrival - $arrival}]
  if {$ahead >= 20 && $ahead <= 80} {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [[$iterm getInst] getLocation]
    }
    lappend branches [list $points $net]
  }
}
flow_step "clock: [llength $branches] branch nets for the SRAM buffers"

set db [ord::get_db]
set sram_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $sram_clocks {
  lassign $entry sram original
  if {![clock_net_is_free $original]} {
    error "clock: [$sram getName] was clocked behind a gate"
  }
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e18
  foreach branch $branches {
    lassign $branch points net
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
        set best_x $x
        set best_y $y
      }
    }
  }
  if {$best eq ""} {
    error "clock: no branch net for [$sram getName]"
  }

  # Put the buffer just outside the SRAM's pin edge, level with the pin
  set box [$sram getBBox]
  set gap [expr {round(0.5 * $dbu)}]
  if {$px - [$box xMin] > [$box xMax] - $px} {
    set bx [expr {[$box xMax] + $gap}]
  } else {
    set bx [expr {[$box xMin] - $gap - [$sram_buffer getWidth]}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set leaf [odb::dbNet_create $block clknet_sram_$index]
  $leaf setSigType CLOCK

  # Halve a long stub with a relay buffer midway, because one buffer input
  # at the end of 80 um or more of wire sees a slew over the clock rule
  set source $best
  if {$best_distance > 50.0 * $dbu} {
    set relay [odb::dbInst_create $block $sram_buffer clkbuf_sram_${index}_relay]
    set relay_net [odb::dbNet_create $block clknet_sram_${index}_relay]
    $relay_net setSigType CLOCK
    [$relay findITerm A] connect $best
    [$relay findITerm Y] connect $relay_net
    $relay setLocation [expr {($best_x + $bx) / 2}] [expr {($best_y + $py) / 2}]
    $relay setPlacementStatus PLACED
    set source $relay_net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation $bx [expr {$py - [$sram_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  flow_step "clock: [$sram getName] on [$buffer getName] from [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
  incr index
}
global_connect
detailed_placement

# Give every clock net double width and spacing on M4 and above
create_ndr -name clock_double -width {M4:M6 *2} -spacing {M4:M6 *2}
assign_ndr -ndr clock_double -all_clocks
