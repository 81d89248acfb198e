# Floorplan and scan targets of a placed level

# Read the run's settings from the environment
foreach name {LEVEL DEF_FILE PLATFORM_DIR FLOW_DIR} {
  if {![info exists ::env($name)]} {
    puts "targets: FAIL setup: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set flow_dir $::env(FLOW_DIR)
if {$level ni {qhe_slice qhe_engine}} {
  puts "targets: FAIL setup: unknown level $level"
  exit 1
}

# Tell the stage from the DEF's name unless it is given
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
} elseif {![regexp {[0-9]_(floorplan|gplace|place|cts|route|final)} [file tail $def_file] -> stage]} {
  puts "targets: FAIL setup: no stage in the name of $def_file (set CHECK_STAGE)"
  exit 1
}

set passed 0
set failed 0

proc report {result name figure limit} {
  global passed failed
  if {$result} {
    incr passed
    puts "targets: PASS $name: $figure (limit $limit)"
  } else {
    incr failed
    puts "targets: FAIL $name: $figure (limit $limit)"
  }
}

# Run one target, counting an error in it as a failure
proc target {name body} {
  global failed
  if {[catch {uplevel 1 $body} message]} {
    incr failed
    puts "targets: FAIL $name: could not be evaluated: [lindex [split $message \n] 0]"
  }
}

# Read the kit and the flow's settings of this level
if {[catch {
  source $flow_dir/kit.tcl
  source $flow_dir/$level/setup.tcl
} message]} {
  puts "targets: FAIL settings: [lindex [split $message \n] 0]"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists block_lefs]} {
  foreach lef $block_lefs {
    if {![file exists $lef]} {
      puts "targets: FAIL setup: no abstract $lef"
      exit 1
    }
    read_lef $lef
  }
}
if {[catch {read_def $def_file} message]} {
  puts "targets: FAIL read: $def_file: [lindex [split $message \n] 0]"
  exit 1
}
puts "targets: $level at stage $stage from $def_file"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc fmt {value} {
  return [format %.2f $value]
}

# Sort instances into kinds by master
proc is_physical {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] ||
                [string match FILLER* $name] || [string match DECAP* $name]}]
}

proc is_sequential {name} {
  return [regexp {^(ASYNC_|DFF|DHL|DLL|ICG|SDF)} $name]
}

proc is_scan_flop {name} {
  return [regexp {^SDF} $name]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc is_repeater {name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $name]
}

set std_cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![is_physical $master]} {
    lappend std_cells $inst
  }
}

# Layer numbers by name, for the routing-layer targets
proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "layer $name is no metal layer"
  }
  return $number
}

proc range_top {range} {
  if {![regexp {^M([0-9]+)-M([0-9]+)$} $range -> low high]} {
    error "layer range $range is not of the form Mn-Mm"
  }
  return $high
}

# Metal layers that a via lands on
proc via_layers {via} {
  if {$via eq "NULL"} {
    error "via without a definition"
  }
  set numbers {}
  for {set number [layer_number [[$via getBottomLayer] getName]]} {$number <= [layer_number [[$via getTopLayer] getName]]} {incr number} {
    lappend numbers $number
  }
  return $numbers
}

# TSV field of the top, a third of the way in from the west at half height, 40 um square
if {$level eq "qhe_engine"} {
  set field_centre_x [expr {[$die xMin] + [$die dx] / 3.0}]
  set field_centre_y [expr {[$die yMin] + [$die dy] / 2.0}]
  set field_box [list [expr {round($field_centre_x - 20.0 * $dbu)}] [expr {round($field_centre_y - 20.0 * $dbu)}] \
                      [expr {round($field_centre_x + 20.0 * $dbu)}] [expr {round($field_centre_y + 20.0 * $dbu)}]]
  set halo_box [lmap value $field_box sign {-1 -1 1 1} {expr {$value + $sign * round(2.0 * $dbu)}}]
} else {
  set field_box {}
  set halo_box {}
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# Note a shape of the routing: the layers used by signal and by supply nets, and any
# M1 to M7 shape that reaches into the TSV field or its halo
proc census_shape {net_name supply numbers x0 y0 x1 y1} {
  global census signal_use supply_use field_box halo_box
  foreach number $numbers {
    if {$supply} {
      dict incr supply_use $number
    } else {
      dict incr signal_use $number
    }
  }
  if {[llength $field_box] == 0 || [lindex [lsort -integer $numbers] 0] > 7} {
    return
  }
  if {[overlaps $field_box $x0 $y0 $x1 $y1]} {
    dict lappend census field "$net_name on M[join $numbers ,M] at ([fmt [um $x0]], [fmt [um $y0]])"
  } elseif {[overlaps $halo_box $x0 $y0 $x1 $y1]} {
    dict incr census halo
  }
}

# Read every shape of the finished routing once: wires and vias of each net, straps and
# vias of the supply nets, and the level's pins
proc take_census {} {
  global block census signal_use supply_use
  set census [dict create field {} halo 0 shapes 0]
  set signal_use [dict create]
  set supply_use [dict create]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set piece [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
          set shape [odb::dbWirePathShape_shape_get $piece]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set numbers [via_layers $via]
          } else {
            set numbers [list [layer_number [[$shape getTechLayer] getName]]]
          }
          dict incr census shapes
          census_shape $name $supply $numbers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set numbers [via_layers $via]
        } else {
          set numbers [list [layer_number [[$box getTechLayer] getName]]]
        }
        dict incr census shapes
        census_shape $name $supply $numbers [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  odb::delete_dbWirePathShape $piece
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach box [pin_boxes $bterm] {
      census_shape "pin [$bterm getName]" $supply [list [layer_number [[$box getTechLayer] getName]]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Signal pins of the level with their boxes and layers
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

set signal_bterms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_bterms $bterm
}

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
  global die
  set boxes [pin_boxes $bterm]
  if {[llength $boxes] == 0} {
    return none
  }
  set box [lindex $boxes 0]
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_x {bterm} {
  set box [lindex [pin_boxes $bterm] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Follow a clock pin back through repeaters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set input [$inst findITerm CLK]
    } elseif {[is_repeater $name]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs and scan output ports reached from a net through repeaters
proc scan_sinks {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        }
      } elseif {$pin eq "SI" && [is_scan_flop [$master getName]]} {
        lappend found [list flop $inst]
      } elseif {[is_repeater [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc flop_output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trace chain k from scan_in[k]: its flops in order, the slice it passes through, and its end port
proc trace_chain {chain} {
  global block
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$chain\]"
  }
  set flops {}
  set through {}
  set net [$port getNet]
  set end ""
  for {set step 0} {$step < 100000} {incr step} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "chain $chain forks or stops after [llength $flops] flops ([llength $sinks] scan loads)"
    }
    set sink [lindex $sinks 0]
    switch [lindex $sink 0] {
      port {
        set end [lindex $sink 1]
        break
      }
      block {
        set inst [lindex $sink 1]
        set output_pin [string map {scan_in scan_out} [lindex $sink 2]]
        lappend through [list [$inst getName] [lindex $sink 2]]
        set net [[$inst findITerm $output_pin] getNet]
      }
      flop {
        set inst [lindex $sink 1]
        lappend flops $inst
        set net [flop_output_net $inst]
      }
    }
  }
  if {$end eq ""} {
    error "chain $chain does not end"
  }
  return [list $flops $through $end]
}

# Share of standard cells by class
proc slvt_families {} {
  global block
  set smallest [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[is_physical $master] || [is_sequential $name]} {
        continue
      }
      if {![regexp {^(.+?)x([0-9]*)(?:p([0-9]+))?[A-Za-z]*_ASAP7_75t_SL$} $name -> family whole fraction]} {
        continue
      }
      if {$whole eq "" && $fraction eq ""} {
        continue
      }
      set drive [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.$fraction")}]
      if {![dict exists $smallest $family] || $drive < [dict get $smallest $family]} {
        dict set smallest $family $drive
      }
    }
  }
  return $smallest
}

proc is_banned {name smallest} {
  if {![string match *_ASAP7_75t_SL $name]} {
    return 0
  }
  if {[is_sequential $name]} {
    return 1
  }
  if {![regexp {^(.+?)x([0-9]*)(?:p([0-9]+))?[A-Za-z]*_ASAP7_75t_SL$} $name -> family whole fraction]} {
    return 1
  }
  set drive [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0.0 : "0.$fraction")}]
  return [expr {$drive <= [dict get $smallest $family]}]
}

target "cell classes" {
  set total [llength $std_cells]
  if {$total == 0} {
    error "no standard cells"
  }
  set smallest [slvt_families]
  set slvt 0
  set banned 0
  set fast_sequential 0
  foreach inst $std_cells {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[is_banned $name $smallest]} {
      incr banned
    }
    if {[is_sequential $name] && ![string match *_ASAP7_75t_L $name]} {
      incr fast_sequential
    }
  }
  set slvt_pct [expr {100.0 * $slvt / $total}]
  set banned_pct [expr {100.0 * $banned / $total}]
  report [expr {$slvt_pct <= 35.0}] "SLVT share" "[fmt $slvt_pct]% of $total cells" "35%"
  report [expr {$banned_pct <= 5.0}] "banned-class share" "[fmt $banned_pct]% ($banned SLVT sequential or smallest-drive cells)" "5%"
  report [expr {$fast_sequential == 0}] "sequential cells LVT only" "$fast_sequential flops, latches or clock gates of another Vt" "0"
}

# Routing layers: the flow's settings, the pins and the supply grid
if {$level eq "qhe_slice"} {
  set signal_top 6
  set supply_layers {6}
} else {
  set signal_top 7
  set supply_layers {8 9}
}
target "routing layers" {
  set signal_high [range_top $signal_layers]
  set clock_high [range_top $clock_layers]
  report [expr {$signal_high <= $signal_top && $clock_high <= $signal_top}] "routing layers of the flow" \
    "signals $signal_layers, clocks $clock_layers" "M$signal_top at most"
  set highest 0
  foreach bterm $signal_bterms {
    foreach box [pin_boxes $bterm] {
      set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
    }
  }
  report [expr {$highest > 0 && $highest <= $signal_top}] "pin layers" "highest M$highest" "M$signal_top at most"
  set supply_high 0
  set supply_seen [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set number [layer_number [$layer getName]]
        set supply_high [expr {max($supply_high, $number)}]
        dict set supply_seen $number 1
      }
    }
  }
  set grid_ok [expr {$supply_high == [lindex $supply_layers end]}]
  foreach number $supply_layers {
    if {![dict exists $supply_seen $number]} {
      set grid_ok 0
    }
  }
  report $grid_ok "supply grid layers" "highest M$supply_high, on [join [lsort -integer [dict keys $supply_seen]] ,]" \
    "reaches M[join $supply_layers { and M}], nothing above"
}

# Routed layouts: the layers that the wires take, not only the settings
set routed [expr {$stage in {route final}}]
if {$routed} {
  puts "targets: reading the routing of [llength [$block getNets]] nets"
  if {[catch {take_census} message]} {
    puts "targets: FAIL routing shapes: could not be read: [lindex [split $message \n] 0]"
    incr failed
    set routed 0
  } else {
    puts "targets: [dict get $census shapes] shapes read"
  }
}
if {$routed} {
  target "routing layers of the wires" {
    set signal $signal_use
    if {[dict size $signal] == 0} {
      error "no signal wire in the layout"
    }
    set used [lsort -integer [dict keys $signal]]
    set over {}
    foreach number $used {
      if {$number > $signal_top} {
        lappend over "M$number ([dict get $signal $number] shapes)"
      }
    }
    report [expr {[llength $over] == 0}] "routing layers of the wires" \
      "signals and clocks on M[join $used ,M][expr {[llength $over] ? ", above the limit on [join $over {, }]" : ""}]" \
      "M$signal_top at most"
    set supply [lsort -integer [dict keys $supply_use]]
    puts "targets: note supply shapes on M[join $supply ,M]"
  }
}

# Scan chains: count, length, one clock each, no synchronizer first stage at the end, every flop on one
if {$level eq "qhe_slice"} {
  set expected_domains {{core_clk 0 8}}
  set length_limit 800
} else {
  set expected_domains {{core_clk 64 4} {fe_clk 68 4}}
  set length_limit $scan_max_length
}
target "scan chains" {
  report [expr {$scan_domains eq $expected_domains}] "scan domains of the flow" "{$scan_domains}" "{$expected_domains}"
  set chained [dict create]
  set longest 0
  set faults {}
  set chain_count 0
  foreach domain $expected_domains {
    lassign $domain clock first count
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      incr chain_count
      lassign [trace_chain $chain] flops through end
      if {$end ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $end"
      }
      if {[llength $through] > 0} {
        lappend faults "chain $chain passes through [lindex $through 0 0]"
      }
      if {[llength $flops] == 0} {
        lappend faults "chain $chain holds no flop"
        continue
      }
      set longest [expr {max($longest, [llength $flops])}]
      foreach flop $flops {
        set root [clock_root [$flop findITerm CLK]]
        if {$root ne $clock} {
          lappend faults "chain $chain: [$flop getName] on clock '$root', not $clock"
        }
        if {[dict exists $chained [$flop getName]]} {
          lappend faults "[$flop getName] is on two chains"
        }
        dict set chained [$flop getName] $chain
      }
      set last [[lindex $flops end] getName]
      if {[string match *stage1_q* $last]} {
        lappend faults "chain $chain ends on synchronizer first stage $last"
      }
    }
  }

  # Slice chains pass straight through the top
  if {$level eq "qhe_engine"} {
    for {set slice 0} {$slice < 8} {incr slice} {
      for {set lane 0} {$lane < 8} {incr lane} {
        set chain [expr {8 * $slice + $lane}]
        incr chain_count
        lassign [trace_chain $chain] flops through end
        set wanted [list [list u_slice_$slice "scan_in\[$lane\]"]]
        if {[llength $flops] > 0 || $through ne $wanted || $end ne "scan_out\[$chain\]"} {
          lappend faults "chain $chain does not run from scan_in\[$chain\] through u_slice_$slice scan_in\[$lane\] to scan_out\[$chain\] alone"
        }
      }
    }
  }

  set flops 0
  set plain 0
  foreach inst $std_cells {
    set name [[$inst getMaster] getName]
    if {[is_spare $inst]} {
      continue
    }
    if {[is_scan_flop $name]} {
      incr flops
      if {![dict exists $chained [$inst getName]]} {
        lappend faults "[$inst getName] is on no chain"
      }
    } elseif {[regexp {^(ASYNC_|DFF|DHL|DLL)} $name]} {
      incr plain
    }
  }
  set expected_count [expr {$level eq "qhe_slice" ? 8 : 72}]
  report [expr {$chain_count == $expected_count}] "scan chain count" $chain_count $expected_count
  report [expr {$longest <= $length_limit}] "scan chain length" "longest $longest flops" "$length_limit"
  report [expr {$plain == 0 && $flops == [dict size $chained]}] "scan coverage" \
    "[dict size $chained] of $flops scan flops chained, $plain registers without scan" "every register on one chain"
  report [expr {[llength $faults] == 0}] "scan chain structure" \
    [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "one clock a chain, no synchronizer first stage at an end"}] \
    "no fault"
}

# Area of cells, taps and macros over the core of a block, in percent, and the core area
proc used_area {block} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set used [expr {$used + [$master getWidth] / $scale * [$master getHeight] / $scale}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $scale * [$core dy] / $scale}]
  if {$core_area <= 0} {
    error "no core area"
  }
  return [list [expr {100.0 * $used / $core_area}] $core_area]
}

# Read the placed scan netlist beside a finished layout into a database of its own
proc read_start_layout {file} {
  global tech_lef cell_lefs macro_lefs block_lefs
  if {![file exists $file]} {
    error "no placed DEF $file"
  }
  set start_db [odb::dbDatabase_create]
  odb::read_lef $start_db $tech_lef
  set lefs [concat $cell_lefs $macro_lefs]
  if {[info exists block_lefs]} {
    lappend lefs {*}$block_lefs
  }
  foreach lef $lefs {
    odb::read_lef $start_db $lef
  }
  if {[odb::read_def [$start_db getTech] $file] eq "NULL"} {
    error "$file could not be read"
  }
  return [[$start_db getChip] getBlock]
}

# The placed scan netlist beside a finished layout, read once
proc start_file {} {
  global def_file
  if {[info exists ::env(START_DEF_FILE)]} {
    return $::env(START_DEF_FILE)
  }
  return [file join [file dirname $def_file] 3_gplace.def]
}

proc start_layout {} {
  global start_block
  if {![info exists start_block]} {
    puts "targets: reading the placed scan netlist from [start_file]"
    set start_block [read_start_layout [start_file]]
  }
  return $start_block
}

# Spare cells, added at placement: about 1% of the placed cells, each kind
# that a functional ECO needs, inputs tied low and flops clocked, a spare
# within reach of every cell, and none over a macro or the TSV field. The
# top's logic lies in strips and channels around the slices, so its reach is
# longer.
set spare_kinds {NAND {^NAND} NOR {^NOR} INV {^INV} BUF {^BUF} AOI {^AOI} mux {^AO22} flop {^DFF}}
set spare_reach [expr {$level eq "qhe_slice" ? 50.0 : 150.0}]
if {$stage in {floorplan gplace}} {
  puts "targets: note spare cells are added at placement, after this stage"
} else {
  target "spare cells" {
    set spares {}
    set ties {}
    foreach inst $std_cells {
      if {![is_spare $inst]} {
        continue
      }
      if {[string match TIE* [[$inst getMaster] getName]]} {
        lappend ties $inst
      } else {
        lappend spares $inst
      }
    }
    set start [start_layout]
    set placed 0
    set placed_names [dict create]
    foreach inst [$start getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && ![is_physical $master] && ![is_spare $inst]} {
        incr placed
        dict set placed_names [$inst getName] 1
      }
    }
    if {$placed == 0} {
      error "no placed cells in the start layout"
    }
    set share [expr {100.0 * [llength $spares] / $placed}]
    report [expr {$share >= 0.8 && $share <= 1.2}] "spare count" \
      "[llength $spares] spares and [llength $ties] ties, [fmt $share]% of $placed placed cells" "1% +- 0.2"

    set counts [dict create]
    foreach {kind pattern} $spare_kinds {
      dict set counts $kind 0
    }
    foreach inst $spares {
      foreach {kind pattern} $spare_kinds {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
          dict incr counts $kind
        }
      }
    }
    set missing {}
    dict for {kind count} $counts {
      if {$count == 0} {
        lappend missing $kind
      }
    }
    report [expr {[llength $spares] > 0 && [llength $missing] == 0}] "spare mix" \
      [join [lmap {kind count} $counts {string cat $kind " " $count}] ", "] "every kind present"

    # Inputs on a tie net alone, flop clocks from a clock port
    set clock_ports {core_clk}
    if {$level eq "qhe_engine"} {
      lappend clock_ports fe_clk
    }
    set faults {}
    foreach inst $spares {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
          continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getSigType] eq "CLOCK"} {
          if {[clock_root $iterm] ni $clock_ports} {
            lappend faults "$pin not clocked from [join $clock_ports { or }]"
          }
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          lappend faults "$pin open"
          continue
        }
        set drivers {}
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [[[$other getInst] getMaster] getName]
          }
        }
        if {[llength $drivers] != 1 || ![string match TIE* [lindex $drivers 0]] || [llength [$net getBTerms]] > 0} {
          lappend faults "$pin not on a tie net"
        }
      }
    }
    report [expr {[llength $spares] > 0 && [llength $faults] == 0}] "spare inputs tied" \
      [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "every input tied, every flop clocked"}] \
      "tie cells only, flops on [join $clock_ports { or }]"

    # Spread: cluster centres, the farthest cell of the placed netlist from
    # them (repair and clock buffers aside), and no spare on a macro or in the
    # TSV field and its halo
    set centres [dict create]
    set covered {}
    foreach inst $spares {
      regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
      lassign [$inst getLocation] x y
      dict lappend centres $cluster [list $x $y]
      set box [$inst getBBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach macro $macros {
        set other [$macro getBBox]
        if {[overlaps [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] {*}$corners]} {
          lappend covered "[$inst getName] on [$macro getName]"
        }
      }
      if {[llength $halo_box] > 0 && [overlaps $halo_box {*}$corners]} {
        lappend covered "[$inst getName] in the TSV field"
      }
    }
    set points [lmap {cluster places} $centres {
      list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
           [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    }]
    set farthest 0.0
    set far_cell ""
    foreach inst $std_cells {
      if {![dict exists $placed_names [$inst getName]] || [llength $points] == 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set nearest 1e18
      foreach point $points {
        lassign $point px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_cell [$inst getName]
      }
    }
    set farthest [um $farthest]

    report [expr {[llength $points] > 0 && $farthest <= $spare_reach && [llength $covered] == 0}] "spare spread" \
      "[dict size $centres] clusters, farthest cell [fmt $farthest] um (x plus y) away[expr {$far_cell ne "" ? " ($far_cell)" : ""}], [llength $covered] spares on macros or the TSV field" \
      "$spare_reach um, none on macros or the field"
  }
}

# Utilization: the slice starts at 52% on the placed scan netlist before repair, and the finished
# layout's figure is reported beside it
target "utilization" {
  lassign [used_area $block] utilization core_area
  if {$stage in {floorplan gplace}} {
    if {$level eq "qhe_slice"} {
      report [expr {abs($utilization - 52.0) <= 2.0}] "utilization" "[fmt $utilization]% of [fmt $core_area] um2" "52% +- 2"
    } else {
      puts "targets: note utilization [fmt $utilization]% of [fmt $core_area] um2"
    }
  } elseif {$stage eq "final"} {
    set start_file [start_file]
    lassign [used_area [start_layout]] start start_core
    if {$level eq "qhe_slice"} {
      report [expr {abs($start - 52.0) <= 2.0}] "utilization" \
        "[fmt $start]% of [fmt $start_core] um2 at the start ([file tail $start_file]), [fmt $utilization]% finished" "52% +- 2 at the start"
    } else {
      puts "targets: note utilization [fmt $start]% of [fmt $start_core] um2 at the start ([file tail $start_file]), [fmt $utilization]% finished"
    }
    report [expr {abs($start_core - $core_area) <= 0.01}] "core unchanged since placement" \
      "[fmt $start_core] um2 at the start, [fmt $core_area] um2 finished" "equal"
  } else {
    puts "targets: note utilization after repair [fmt $utilization]%; the 52% target holds before repair"
  }
}

if {$level eq "qhe_slice"} {

  # Outline of the slice, which the plan sizes by area alone
  puts "targets: note slice outline [fmt $die_width] x [fmt $die_height] um, aspect [fmt [expr {$die_width / $die_height}]]"

  # Pins: every pin in the eastern half of the south edge
  target "pin sides" {
    set misplaced {}
    foreach bterm $signal_bterms {
      if {[pin_edge $bterm] ne "south" || [um [pin_x $bterm]] < $die_width / 2} {
        lappend misplaced [$bterm getName]
      }
    }
    report [expr {[llength $signal_bterms] > 0 && [llength $misplaced] == 0}] "pin sides" \
      "[llength $misplaced] of [llength $signal_bterms] pins off the eastern half of the south edge[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]" \
      "0"
  }

  # Macros: upright or mirrored, flush with a core edge or 14 um from it, pin edge facing logic
  target "macro orientation" {
    set faults {}
    set count [dict create]
    set boxes {}
    foreach inst $macros {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst $macros {
      set name [$inst getName]
      dict incr count [[$inst getMaster] getName]
      set orient [$inst getOrient]
      if {$orient ni {R0 MX MY R180}} {
        lappend faults "$name turned to $orient"
        continue
      }
      set box [$inst getBBox]
      foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
                        [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > 0 && [um $gap] < 14.0} {
          lappend faults "$name [fmt [um $gap]] um from a core edge"
        }
      }

      # The pins are on the master's west edge, so R0 and MX face west, MY and R180 east
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient in {R0 MX}} {
        set front [expr {[$box xMin] - [$core xMin]}]
        foreach other $boxes {
          lassign $other other_name ox0 oy0 ox1 oy1
          if {$other_name ne $name && $ox1 <= [$box xMin] && $oy0 < $y1 && $y0 < $oy1} {
            set front [expr {min($front, [$box xMin] - $ox1)}]
          }
        }
      } else {
        set front [expr {[$core xMax] - [$box xMax]}]
        foreach other $boxes {
          lassign $other other_name ox0 oy0 ox1 oy1
          if {$other_name ne $name && $ox0 >= [$box xMax] && $oy0 < $y1 && $y0 < $oy1} {
            set front [expr {min($front, $ox0 - [$box xMax])}]
          }
        }
      }
      if {[um $front] < 5.0} {
        lappend faults "$name has [fmt [um $front]] um of logic in front of its pins"
      }
    }
    set wanted [dict create fakeram_256x64 8 fakeram7_64x256 1]
    set counts_ok [expr {[dict size $count] == [dict size $wanted]}]
    dict for {master number} $wanted {
      if {![dict exists $count $master] || [dict get $count $master] != $number} {
        set counts_ok 0
        lappend faults "[expr {[dict exists $count $master] ? [dict get $count $master] : 0}] of $master, $number expected"
      }
    }
    report [expr {$counts_ok && [llength $faults] == 0}] "macro orientation" \
      [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "[llength $macros] macros, pins facing logic"}] \
      "8 bank and 1 edge-table SRAMs, R0/MX/MY/R180, flush or 14 um from the core edge, 5 um before the pins"
  }
}

if {$level eq "qhe_engine"} {

  # Outline
  target "aspect ratio" {
    set aspect [expr {$die_width / $die_height}]
    report [expr {$aspect >= 1.9 && $aspect <= 2.1}] "aspect ratio" "[fmt $aspect] ([fmt $die_width] x [fmt $die_height] um)" "2.0 +- 0.1"
  }

  # Slices: rows of four, south row mirrored, north row as drawn
  set slices {}
  for {set slice 0} {$slice < 8} {incr slice} {
    set inst [$block findInst u_slice_$slice]
    if {$inst eq "NULL"} {
      puts "targets: FAIL slices: no instance u_slice_$slice"
      incr failed
      set slices {}
      break
    }
    lappend slices $inst
  }
  target "macro orientation" {
    set faults {}
    foreach inst $slices slice {0 1 2 3 4 5 6 7} {
      set wanted [expr {$slice < 4 ? "MX" : "R0"}]
      if {[$inst getOrient] ne $wanted} {
        lappend faults "u_slice_$slice is [$inst getOrient], not $wanted"
      }
    }
    for {set slice 0} {$slice < 4} {incr slice} {
      set south [[lindex $slices $slice] getBBox]
      set north [[lindex $slices [expr {$slice + 4}]] getBBox]
      if {[$south xMin] != [$north xMin] || [$south yMax] > [$north yMin]} {
        lappend faults "u_slice_$slice and u_slice_[expr {$slice + 4}] do not share a column, south below north"
      }
      if {$slice > 0 && [$south xMin] <= [[[lindex $slices [expr {$slice - 1}]] getBBox] xMin]} {
        lappend faults "u_slice_$slice is not east of u_slice_[expr {$slice - 1}]"
      }
    }
    report [expr {[llength $slices] == 8 && [llength $faults] == 0}] "macro orientation" \
      [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "slices 0 to 3 MX in the south row, 4 to 7 R0 above them"}] \
      "south row MX, north row R0, columns in order"
  }

  # Channels between the slices of a row
  target "channel widths" {
    set widest 0.0
    set narrowest 1e9
    foreach first {0 1 2 4 5 6} {
      set west [[lindex $slices $first] getBBox]
      set east [[lindex $slices [expr {$first + 1}]] getBBox]
      set gap [um [expr {[$east xMin] - [$west xMax]}]]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
    report [expr {$narrowest > 0 && $widest <= 12.0}] "channel widths" "[fmt $narrowest] to [fmt $widest] um" "12 um at most"
  }

  # TSV field: placement and M1 to M7 routing blockages over the field and its halo, no cell in it
  target "TSV keep-out" {
    set centre_x [expr {[$die xMin] + [$die dx] / 3.0}]
    set centre_y [expr {[$die yMin] + [$die dy] / 2.0}]
    set half [expr {22.0 * $dbu}]
    set x0 [expr {round($centre_x - $half)}]
    set y0 [expr {round($centre_y - $half)}]
    set x1 [expr {round($centre_x + $half)}]
    set y1 [expr {round($centre_y + $half)}]
    set slack [expr {round(1.0 * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x0 + $slack && [$box yMin] <= $y0 + $slack &&
          [$box xMax] >= $x1 - $slack && [$box yMax] >= $y1 - $slack} {
        set covered 1
      }
    }
    report $covered "TSV placement blockage" "[expr {$covered ? "covers" : "does not cover"}] the 44 x 44 um field and halo at ([fmt [um $centre_x]], [fmt [um $centre_y]])" "hard, whole field"
    set layers_covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$box xMin] <= $x0 + $slack && [$box yMin] <= $y0 + $slack &&
          [$box xMax] >= $x1 - $slack && [$box yMax] >= $y1 - $slack} {
        lappend layers_covered [$layer getName]
      }
    }
    set missing {}
    foreach number {1 2 3 4 5 6 7} {
      if {"M$number" ni $layers_covered} {
        lappend missing M$number
      }
    }
    report [expr {[llength $missing] == 0}] "TSV routing blockage" \
      [expr {[llength $missing] ? "missing on [join $missing ,]" : "M1 to M7 blocked"}] "M1 to M7"

    # Global placement is not legal yet and spreads movable cells over the blockage, which legalization
    # clears, so at that stage only fixed cells (taps, macros) are judged and the movable ones are noted
    set inside {}
    set movable 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        if {$stage eq "gplace" && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
          incr movable
        } else {
          lappend inside [$inst getName]
        }
      }
    }
    if {$movable > 0} {
      puts "targets: note $movable movable cells overlap the TSV field and halo before legalization"
    }
    set rule [expr {$stage eq "gplace" ? "0 fixed cells before legalization" : "0 in the field and halo"}]
    report [expr {[llength $inside] == 0}] "TSV field free of cells" \
      "[llength $inside] instances inside[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}]" $rule
    # Every wire, via, strap and pin on M1 to M7 stays out of the field itself
    if {$routed} {
      set metal [dict get $census field]
      report [expr {[llength $metal] == 0}] "TSV field free of metal" \
        "[llength $metal] shapes on M1 to M7 inside the 40 x 40 um field[expr {[llength $metal] ? ", such as [lindex $metal 0]" : ""}]" "0"
      puts "targets: note [dict get $census halo] shapes on M1 to M7 in the 2 um halo around the field"
    }

    set room 1e9
    foreach inst $slices {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
        if {[$box yMax] <= $y0} {
          set room [expr {min($room, [um [expr {$y0 - [$box yMax]}]])}]
        } elseif {[$box yMin] >= $y1} {
          set room [expr {min($room, [um [expr {[$box yMin] - $y1}]])}]
        } else {
          set room 0.0
        }
      }
    }
    report [expr {$room >= 8.0}] "routing room beside the TSV field" "[fmt $room] um" "8 um at least"
  }

  # Pins: lanes south in front of their column, stream north, clocks and resets south at the centre
  target "pin sides" {
    set faults {}
    foreach bterm $signal_bterms {
      set name [$bterm getName]
      set edge [pin_edge $bterm]
      set x [um [pin_x $bterm]]
      if {[regexp {^fe_lane_(valid|data)\[([0-9]+)\]$} $name -> kind bit]} {
        set lane [expr {$kind eq "valid" ? $bit : $bit / 48}]
        set column [[lindex $slices $lane] getBBox]
        if {$edge ne "south" || $x < [um [$column xMin]] || $x > [um [$column xMax]]} {
          lappend faults "$name ($edge, x [fmt $x]) not south in front of u_slice_$lane"
        }
      } elseif {[string match dp_* $name]} {
        if {$edge ne "north" || $x < $die_width / 4 || $x > 3 * $die_width / 4} {
          lappend faults "$name ($edge, x [fmt $x]) not in the middle of the north edge"
        }
      } elseif {$name in {core_clk fe_clk core_rst_n fe_rst_n}} {
        if {$edge ne "south" || abs($x - $die_width / 2) > 0.05 * $die_width} {
          lappend faults "$name ($edge, x [fmt $x]) not at the centre of the south edge"
        }
      }
    }
    report [expr {[llength $faults] == 0}] "pin sides" \
      [expr {[llength $faults] ? "[llength $faults] pins misplaced, first: [lindex $faults 0]" : "[llength $signal_bterms] pins on their edges"}] \
      "lanes south by column, dp_ north middle half, clocks and resets south within 5% of the centre"
  }
}

puts "targets: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
exit 0
