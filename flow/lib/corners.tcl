# Corners, extraction and reports of the stages from the clock tree on

# Load the given corners together, for setup and hold in one session
proc flow_read_corners {corners} {
  global kit_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::block_libs]} {
      foreach lib [dict get $::block_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Extract the routed wires with the kit's rules
proc flow_extract {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules -for_timing
}

# Worst setup and hold slack of each corner over every path group, in ps,
# printed and written as name value lines
proc flow_report_corners {stage corners file} {
  set out [open $file w]
  foreach corner $corners {
    foreach {kind delay} {setup max hold min} {
      set slack none
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set path_slack [get_property $path slack]
        if {$slack eq "none" || $path_slack < $slack} {
          set slack $path_slack
        }
      }
      if {$slack ne "none"} {
        set slack [format %.1f $slack]
      }
      puts $out "${kind}_slack_${corner}_ps $slack"
      puts "flow: $stage ${kind}_slack_${corner}_ps $slack"
    }
  }
  close $out
}

# Largest slew at a pin of the clock network (buffers, gates and register
# clock pins) in one corner, in ps, and the pin where it falls
proc flow_clock_slew {corner} {
  set worst 0.0
  set where ""
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    with_output_to_variable text {report_slews -corner $corner -digits 2 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      error "clock slew: no slew read at [get_full_name $pin]"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Cells of the clock network that are not LVT
proc flow_clock_cells_off_vt {} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output" || ![sta::is_clock $pin]} {
      continue
    }
    set cell [get_property [get_property $pin instance] ref_name]
    if {![string match *_ASAP7_75t_L $cell] && ![string match fakeram* $cell]} {
      lappend found "[get_full_name $pin] $cell"
    }
  }
  return $found
}

# Markers in a router's violation report, one "violation type" line each
proc flow_count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set input [open $file]
  set count 0
  while {[gets $input line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
      incr count
    }
  }
  close $input
  return $count
}
