# Common procedures of the layout flow

proc flow_step {text} {
  puts "flow: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Kit and hardened-block views; a level's setup may name block_lefs and
# block_libs (by corner) for the partitions it holds
proc flow_read_kit {corner} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[info exists ::block_lefs]} {
    foreach lef $::block_lefs {
      read_lef $lef
    }
  }
  flow_read_libs $corner
}

proc flow_read_libs {corner} {
  global kit_libs
  foreach lib [dict get $kit_libs $corner] {
    read_liberty $lib
  }
  if {[info exists ::block_libs]} {
    foreach lib [dict get $::block_libs $corner] {
      read_liberty $lib
    }
  }
}

# Sign-off judges slew and load on the scan enable's nets in every mode,
# although each mode's constraints hold the enable constant, and the timer
# gives a constant net no real slew. Electrical repairs and reports therefore
# run with the enable free, and it is held at 0 again for timing.
proc flow_free_scan_enable {} {
  unset_case_analysis [get_ports $::scan_enable]
}
proc flow_hold_scan_enable {} {
  set_case_analysis 0 [get_ports $::scan_enable]
}

proc flow_set_rc {} {
  source $::rc_script
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# Cells that repair must never pick: the platform's weak cells, SLVT
# sequential cells and the smallest drive of each SLVT combinational family
# (every SLVT cell of a family with one drive), so that the late kit update
# finds nothing banned
proc flow_dont_use_cells {} {
  set barred {*x1p*_ASAP7* *xp*_ASAP7* *DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL DFFHQx4_* DFFLQx4_*}
  set smallest [dict create]
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {![regexp {^(.+?)x([0-9]+)(p([0-9]+))?([A-Za-z]*)_ASAP7_75t_SL$} $name -> family whole - fraction suffix]} {
      continue
    }
    set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
    if {![dict exists $smallest $family] || $drive < [lindex [dict get $smallest $family] 0]} {
      dict set smallest $family [list $drive $name]
    } elseif {$drive == [lindex [dict get $smallest $family] 0]} {
      dict set smallest $family [list $drive [concat [lrange [dict get $smallest $family] 1 end] $name]]
    }
  }
  dict for {family entry} $smallest {
    lappend barred {*}[lrange $entry 1 end]
  }
  return $barred
}

# Sum of instance areas by kind, in square micrometres
proc flow_area_by_kind {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP" || [string match ENDCAP* $type]} {
      dict set area taps [expr {[dict get $area taps] + $size}]
    } elseif {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
      dict set area fill [expr {[dict get $area fill] + $size}]
    } else {
      dict set area cells [expr {[dict get $area cells] + $size}]
    }
  }
  return $area
}

proc flow_core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc flow_utilization {} {
  set area [flow_area_by_kind]
  set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
  return [expr {100.0 * $used / [flow_core_area]}]
}

# Stage figures, printed and written as name value lines
proc flow_report_stage {stage file} {
  set block [ord::get_db_block]
  set area [flow_area_by_kind]
  set cells 0
  set slvt 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set figures [list \
    stage $stage \
    instances [llength [$block getInsts]] \
    cells $cells \
    spare_cells $spares \
    slvt_pct [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]] \
    cell_area_um2 [format %.1f [dict get $area cells]] \
    macro_area_um2 [format %.1f [dict get $area macros]] \
    core_area_um2 [format %.1f [flow_core_area]] \
    utilization_pct [format %.2f [flow_utilization]]]
  if {[llength [all_clocks]] > 0} {
    # The timer answers in seconds
    set wns [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    lappend figures worst_setup_slack_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
      wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] worst_hold_slack_ps [format %.1f $worst_hold]
  }
  set out [open $file w]
  foreach {name value} $figures {
    puts $out "$name $value"
    puts "flow: $name $value"
  }
  close $out
}

# Constraints read with every query that finds nothing counted as a fault
proc flow_read_sdc_strict {file} {
  set ::flow_sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query flow_inner_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [flow_inner_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::flow_sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename flow_inner_$query $query
  }
  if {$failed} {
    error $message
  }
  return $::flow_sdc_misses
}

# Registers right behind the given ports: flops whose data input an input
# reaches, or whose output drives an output, through buffers and inverters
# and at most one other gate, such as an enable mux or a reset gate
proc flow_port_registers {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set paths [list [list [$bterm getNet] 0]]
    set seen [dict create]
    for {set depth 0} {$depth < 5 && [llength $paths] > 0} {incr depth} {
      set next {}
      foreach path $paths {
        lassign $path net gates
        foreach iterm [$net getITerms] {
          set outward [expr {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$outward} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set name [$master getName]
          set pin [[$iterm getMTerm] getName]
          if {[regexp {^(DFF|SDF)} $name]} {
            if {$pin in {D Q QN}} {
              lappend found $inst
            }
            continue
          }
          if {[$master isBlock] || [regexp {^(ICG|TIE|DHL|DLL)} $name]} {
            continue
          }
          set passed $gates
          if {![regexp {^(BUF|INV|HB)} $name]} {
            incr passed
          }
          if {$passed > 1} {
            continue
          }

          # Go on through the gate's other signal pins, outputs for an
          # input port and inputs for an output port
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || $other_net eq $net || [$other getSigType] ne "SIGNAL"} {
              continue
            }
            if {($input && ![$other isOutputSignal]) || (!$input && ![$other isInputSignal])} {
              continue
            }
            set key "[$other_net getName] $passed"
            if {![dict exists $seen $key]} {
              dict set seen $key 1
              lappend next [list $other_net $passed]
            }
          }
        }
      }
      set paths $next
    }
  }
  return [lsort -unique $found]
}

# Spare cells for a functional ECO, placed as clusters of the given masters,
# each with its inputs on a low tie of its own. A quarter of the clusters
# stand at equal shares of the logic cells, and the rest, one at a time, at
# the cell farthest from any cluster, so that sparse logic gets spares too.
# Gates and ties are dont_touch. A spare flop is left free, because the tree
# builder stops on a dont_touch sink, and takes the clock of the nearest
# register.
proc flow_insert_spares {share masters tie_master bin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin_size [expr {round($bin * $dbu)}]
  set margin [expr {round(1.0 * $dbu)}]

  # Collect the areas that take no cell
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Collect the logic cells, those clear of them, and the registers
  set logic {}
  set cells {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend logic [list $x $y]
    if {[regexp {^SDF} [$master getName]]} {
      lappend registers [list $x $y $inst]
    }
    set clear 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend cells [list $x $y]
    }
  }
  set total [llength $cells]
  if {$total == 0 || [llength $registers] == 0} {
    error "spares: no logic cells or registers to place spares among"
  }
  set clusters [expr {max(2, round($share * [llength $logic] / [llength $masters]))}]

  # Take the cells bin by bin, the rows of bins in alternate directions
  set bins [dict create]
  foreach cell $cells {
    lassign $cell x y
    dict lappend bins [list [expr {$y / $bin_size}] [expr {$x / $bin_size}]] $cell
  }
  set walk {}
  foreach row [lsort -integer -unique [lmap key [dict keys $bins] {lindex $key 0}]] {
    set keys {}
    foreach key [dict keys $bins] {
      if {[lindex $key 0] == $row} {
        lappend keys $key
      }
    }
    set sense [expr {[llength $walk] % 2 ? "decreasing" : "increasing"}]
    lappend walk {*}[lsort -integer -$sense -index 1 $keys]
  }
  set ordered {}
  foreach key $walk {
    lappend ordered {*}[lsort -integer -index 0 [dict get $bins $key]]
  }

  # Place a quarter at equal shares
  set shared [expr {max(1, $clusters / 4)}]
  set centres {}
  for {set cluster 0} {$cluster < $shared} {incr cluster} {
    lappend centres [lindex $ordered [expr {int(($cluster + 0.5) * $total / $shared)}]]
  }

  # Place the rest, one at a time, at the clear cell nearest to the logic
  # cell farthest from every cluster
  set distances {}
  foreach cell $logic {
    lassign $cell x y
    set nearest 1e18
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    lappend distances $nearest
  }
  while {[llength $centres] < $clusters} {
    set farthest 0
    for {set index 1} {$index < [llength $logic]} {incr index} {
      if {[lindex $distances $index] > [lindex $distances $farthest]} {
        set farthest $index
      }
    }
    lassign [lindex $logic $farthest] fx fy
    set best 1e18
    foreach cell $cells {
      lassign $cell x y
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best} {
        set best $distance
        set centre $cell
      }
    }
    lappend centres $centre
    lassign $centre cx cy
    for {set index 0} {$index < [llength $logic]} {incr index} {
      lassign [lindex $logic $index] x y
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < [lindex $distances $index]} {
        lset distances $index $distance
      }
    }
  }

  # Regions take no other cells, so a cluster inside one joins its group
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
    }
  }

  set tie [$db findMaster $tie_master]
  set tie_pin ""
  foreach mterm [$tie getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  set created 0
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    lassign [lindex $centres $cluster] x y

    # Clock the flop from the root of the nearest register
    set nearest ""
    set best 1e18
    foreach register $registers {
      lassign $register rx ry inst
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    set clock_port [scan_clock_root [$nearest findITerm CLK]]
    if {$clock_port eq ""} {
      error "spares: no clock root for [$nearest getName]"
    }
    set clock_net [[$block findBTerm $clock_port] getNet]
    set group NULL
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 fence_group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set group $fence_group
      }
    }

    # Create the tie and the gates side by side, inputs tied low
    set tie_inst [odb::dbInst_create $block $tie spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    [$tie_inst findITerm $tie_pin] connect $tie_net
    $tie_inst setLocation $x $y
    $tie_inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $tie_inst
    }
    set cursor [expr {$x + [$tie getWidth]}]
    for {set position 0} {$position < [llength $masters]} {incr position} {
      set name [lindex $masters $position]
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "spares: no master $name"
      }
      set inst [odb::dbInst_create $block $master spare_${cluster}_$position]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [$iterm getSigType] {
          CLOCK {
            $iterm connect $clock_net
          }
          SIGNAL {
            $iterm connect $tie_net
          }
        }
      }
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      set cursor [expr {$cursor + [$master getWidth]}]
      incr created
    }
    $tie_inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
  }
  global_connect
  flow_step "spares: $created cells in $clusters clusters for [llength $logic] cells"
  return $created
}

# Keep the given instances inside a box (um); other cells may share it
proc flow_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  flow_step "region $name holds [llength $insts] instances"
}

# Worst setup slack from each macro's outputs, into its inputs, and around
# its own loop (an SRAM's read-modify-write), one line a macro
proc flow_report_macro_paths {file} {
  set out [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set line [$inst getName]
    foreach {label options} [list from [list -from $outputs] into [list -to $inputs] loop [list -from $outputs -to $inputs]] {
      set path [lindex [find_timing_paths {*}$options -path_delay max] 0]
      if {$path eq ""} {
        append line " $label none"
      } else {
        append line " $label [format %.1f [get_property $path slack]]"
      }
    }
    puts $out $line
  }
  close $out
}

# Put a buffer back between a port and the gates it meets where setup repair
# took the port's buffer out; registers, clock gates, macros and buffers may
# stand at a port. Returns the ports mended.
proc flow_restore_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set mended {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] in $clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|DFF|SDF|ICG|DLL)} [$master getName]]} {
        continue
      }
      set bare 1
    }
    if {$bare} {
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net
      lappend mended [$bterm getName]
    }
  }
  if {[llength $mended] > 0} {
    flow_step "port buffers restored at [llength $mended] ports: [lrange $mended 0 9]"
  }
  return $mended
}
