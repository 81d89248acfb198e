# Scan flop swap and chain stitching

proc scan_net_of_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Replace each DFFHQN by the SDFH of the same drive and Vt, scan enable on
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_net_of_port $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  }

  # Check that every remaining register has a scan input
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
      error "scan: register [$inst getName] ($master_name) has no scan twin"
    }
  }
  flow_step "scan: swapped $swapped flops"
  return $swapped
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops of one domain into chains by location: the domain is cut into
# vertical strips of equal flop count, one a chain, and each chain runs up
# the western half of its strip and back down the eastern half in bands, so
# that it starts and ends near the south edge
proc scan_order_chains {flops chain_count band_flops} {
  set located {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend located [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $located $first $last]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {increasing decreasing} {
      set part [lsort -integer -$direction -index 2 $part]
      set band_index 0
      for {set start 0} {$start < [llength $part]} {incr start $band_flops} {
        set band [lrange $part $start [expr {$start + $band_flops - 1}]]
        set sense [expr {$band_index % 2 ? "decreasing" : "increasing"}]
        foreach entry [lsort -integer -$sense -index 1 $band] {
          lappend order [lindex $entry 0]
        }
        incr band_index
      }
    }
    lappend chains $order
  }
  return $chains
}

# Move a synchronizer first stage off the end of a chain
proc scan_fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  if {![string match *stage1_q* [[lindex $chain $last] getName]]} {
    return $chain
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $chain $index] getName]]} {
      set end [lindex $chain $last]
      lset chain $last [lindex $chain $index]
      lset chain $index $end
      return $chain
    }
  }
  error "scan: chain holds only synchronizer first stages"
}

proc scan_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch every scan flop of each domain into chains; domains is a list of
# {clock_port first_chain chain_count}, and chain c runs from scan_in[c] to
# scan_out[c]
proc scan_stitch {domains max_length report_file} {
  set block [ord::get_db_block]
  set by_root [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend by_root [scan_clock_root [$inst findITerm CLK]] $inst
  }
  foreach root [dict keys $by_root] {
    if {[lsearch -exact -index 0 $domains $root] < 0} {
      error "scan: [llength [dict get $by_root $root]] flops on clock '$root' belong to no domain"
    }
  }

  set report [open $report_file w]
  set dropped_nets {}
  foreach domain $domains {
    lassign $domain root first_chain chain_count
    if {![dict exists $by_root $root]} {
      error "scan: no flops on $root"
    }
    set flops [dict get $by_root $root]
    set chains [scan_order_chains $flops $chain_count 24]
    set chain_id $first_chain
    foreach chain $chains {
      if {[llength $chain] > $max_length} {
        error "scan: chain $chain_id holds [llength $chain] flops, over $max_length"
      }
      set chain [scan_fix_chain_end $chain]
      set previous [scan_net_of_port "scan_in\[$chain_id\]"]
      foreach flop $chain {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [scan_output_net $flop]
        puts $report "$chain_id [$flop getName]"
      }

      # Drive the chain's output port from the last flop
      set port [$block findBTerm "scan_out\[$chain_id\]"]
      if {$port eq "NULL"} {
        error "scan: no port scan_out\[$chain_id\]"
      }
      set old_net [$port getNet]
      if {$old_net ne "NULL"} {
        $port disconnect
        lappend dropped_nets $old_net
      }
      $port connect $previous
      flow_step "scan: chain $chain_id on $root holds [llength $chain] flops"
      incr chain_id
    }
  }
  close $report

  # Remove port buffers and tie cells left with nothing to drive
  foreach net [lsort -unique $dropped_nets] {
    scan_remove_dead_net $net
  }
}

proc scan_remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    scan_remove_dead_net $input
  }
}

# Order flops of one domain by clock branch: the flops on one leaf clock net
# stay together, so that only the hops between branches see the tree's skew.
# Branches are cut into vertical strips of equal flop count, one a chain, and
# each chain runs up the western half of its strip and back down the eastern
# half; inside a branch each flop goes to the nearest one left.
proc scan_order_by_branch {flops chain_count} {
  set branches [dict create]
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend branches [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
  }
  set located {}
  dict for {net members} $branches {
    set x 0.0
    set y 0.0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set count [llength $members]
    lappend located [list $members [expr {$x / $count}] [expr {$y / $count}] $count]
  }
  set located [lsort -real -index 1 $located]

  # Cut the branches into strips by their flop count
  set total [llength $flops]
  set strips [lrepeat $chain_count {}]
  set before 0
  foreach branch $located {
    set count [lindex $branch 3]
    set strip [expr {min($chain_count - 1, int(($before + $count / 2.0) * $chain_count / $total))}]
    lset strips $strip [concat [lindex $strips $strip] [list $branch]]
    incr before $count
  }

  set chains {}
  foreach strip $strips {
    set size 0
    foreach branch $strip {
      incr size [lindex $branch 3]
    }
    set west {}
    set east {}
    set before 0
    foreach branch $strip {
      if {$before + [lindex $branch 3] / 2.0 < $size / 2.0} {
        lappend west $branch
      } else {
        lappend east $branch
      }
      incr before [lindex $branch 3]
    }
    set order {}
    set last_x [expr {[llength $strip] > 0 ? [lindex $strip 0 1] : 0.0}]
    set last_y 0.0
    foreach branch [concat [lsort -real -increasing -index 2 $west] [lsort -real -decreasing -index 2 $east]] {
      set left [lindex $branch 0]
      while {[llength $left] > 0} {
        set nearest 0
        set best 1e30
        set index 0
        foreach entry $left {
          set distance [expr {abs([lindex $entry 1] - $last_x) + abs([lindex $entry 2] - $last_y)}]
          if {$distance < $best} {
            set best $distance
            set nearest $index
          }
          incr index
        }
        lassign [lindex $left $nearest] flop last_x last_y
        lappend order $flop
        set left [lreplace $left $nearest $nearest]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Net that carries a chain's scan input to its first flop: the port's net,
# or the net behind the port's buffers
proc scan_chain_head {port} {
  set net [scan_net_of_port $port]
  for {set depth 0} {$depth < 8} {incr depth} {
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set inst [[lindex $inputs 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  error "scan: no scan input found behind $port"
}

# Input that carries a chain's last flop to its output port: the port itself,
# or the first of the buffers that serve the port alone; a buffer that drives
# other loads too stays where it is
proc scan_chain_tail {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no net at $port"
  }
  set attach $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan: no driver behind $port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $attach
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {![string match BUF* $master] || $loads != 1} {
      return $attach
    }
    set attach [$inst findITerm A]
    set net [$attach getNet]
  }
  error "scan: no flop found behind $port"
}

# Stitch the chains again once the clock tree is built, branch by branch,
# keeping each chain's ports and port buffers, and drop buffers left with
# nothing to drive
proc scan_restitch {domains max_length report_file} {
  set block [ord::get_db_block]
  set by_root [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend by_root [scan_clock_root [$inst findITerm CLK]] $inst
    }
  }

  # Find every chain's ends before any scan input moves
  set heads [dict create]
  set tails [dict create]
  foreach domain $domains {
    lassign $domain root first_chain chain_count
    for {set chain_id $first_chain} {$chain_id < $first_chain + $chain_count} {incr chain_id} {
      dict set heads $chain_id [scan_chain_head "scan_in\[$chain_id\]"]
      dict set tails $chain_id [scan_chain_tail "scan_out\[$chain_id\]"]
    }
  }

  set report [open $report_file w]
  set old_nets {}
  foreach domain $domains {
    lassign $domain root first_chain chain_count
    if {![dict exists $by_root $root]} {
      error "scan: no flops on $root"
    }
    set chains [scan_order_by_branch [dict get $by_root $root] $chain_count]
    set chain_id $first_chain
    foreach chain $chains {
      if {[llength $chain] > $max_length} {
        error "scan: chain $chain_id holds [llength $chain] flops, over $max_length"
      }
      set chain [scan_fix_chain_end $chain]
      set previous [dict get $heads $chain_id]
      set tail [dict get $tails $chain_id]
      set branches 0
      set last_branch ""
      foreach flop $chain {
        set scan_input [$flop findITerm SI]
        set old_net [$scan_input getNet]
        if {$old_net ne "NULL" && $old_net ne $previous} {
          lappend old_nets $old_net
        }
        $scan_input disconnect
        $scan_input connect $previous
        set previous [scan_output_net $flop]
        set branch [[[$flop findITerm CLK] getNet] getName]
        if {$branch ne $last_branch} {
          incr branches
          set last_branch $branch
        }
        puts $report "$chain_id [$flop getName]"
      }
      if {[$tail getNet] ne $previous} {
        lappend old_nets [$tail getNet]
        $tail disconnect
        $tail connect $previous
      }
      flow_step "scan: chain $chain_id on $root stitched again, [llength $chain] flops on $branches clock branches"
      incr chain_id
    }
  }
  close $report

  # Remove buffers that fed only scan inputs before; a net may go with the
  # buffers of another, so each is looked up by name
  set removed [llength [$block getInsts]]
  foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      scan_remove_dead_net $net
    }
  }
  set removed [expr {$removed - [llength [$block getInsts]]}]
  flow_step "scan: $removed buffers left without loads removed"
}
