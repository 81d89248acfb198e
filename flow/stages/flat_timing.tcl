# Flat timing of the top across its slices

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
set step $::env(FLAT_STEP)
set checks {setup max hold min}
set scopes {all top_to_slice slice_to_top inside_slice}

# Read one session's report into a dict: header values, annotation counts,
# and slack, start and end by check and scope; faults go to the named list
proc flat_read_report {file faults_name} {
  upvar 1 $faults_name faults
  set report [dict create]
  if {![file exists $file]} {
    lappend faults "missing report [file tail $file]"
    return $report
  }
  set input [open $file]
  while {[gets $input line] >= 0} {
    if {[regexp {^(mode|corner|timing) (\S+)$} $line -> key value]} {
      dict set report $key $value
    } elseif {[regexp {^input (\S+) (\S+)$} $line -> kind file_name]} {
      dict set report input $kind $file_name
    } elseif {[regexp {^slices ([0-9]+)( \S+)*$} $line -> count]} {
      dict set report slices $count
    } elseif {[regexp {^annotation unannotated ([0-9]+) dangling ([0-9]+) partial ([0-9]+)$} $line -> bare dangling partial]} {
      dict set report unannotated $bare
      dict set report partial $partial
    } elseif {[regexp {^path (setup|hold) (\S+) (-?[0-9]+\.[0-9]+) (\S+) (\S+)$} $line -> check scope slack start end]} {
      dict set report path $check $scope [list $slack $start $end]
    } elseif {[regexp {^path (setup|hold) (\S+) none$} $line -> check scope]} {
      lappend faults "no $check path for $scope in [file tail $file]"
    } else {
      lappend faults "unparsed line in [file tail $file]: $line"
    }
  }
  close $input
  return $report
}

# Summary of all sessions, and the verdict
if {$step eq "summary"} {
  set out $::env(FLAT_OUT)
  set compare [expr {$::env(FLAT_COMPARE) eq "1"}]
  set faults {}
  set rows {}
  set worst_paths {}
  set own_paths {}
  set inputs {}
  foreach mode $::env(FLAT_MODES) {
    foreach corner $::env(FLAT_CORNERS) {
      set name ${mode}_$corner
      set flat [flat_read_report $out/$name.txt faults]
      set views [dict create]
      if {$compare} {
        set views [flat_read_report $out/${name}_views.txt faults]
      }
      if {[dict size $flat] == 0} {
        continue
      }
      foreach report [list $flat $views] {
        if {[dict exists $report input]} {
          dict for {kind file_name} [dict get $report input] {
            lappend inputs "$name [dict get $report timing] $kind $file_name"
          }
        }
      }

      # Check the header and the parasitics of each session
      foreach {timing file report} [list flat $name.txt $flat views ${name}_views.txt $views] {
        if {[dict size $report] == 0} {
          continue
        }
        foreach {key wanted} [list mode $mode corner $corner timing $timing slices 8 unannotated 0 partial 0] {
          if {![dict exists $report $key]} {
            lappend faults "no $key line in $file"
          } elseif {[dict get $report $key] ne $wanted} {
            lappend faults "$key is [dict get $report $key] in $file, not $wanted"
          }
        }
      }

      # Judge every slack of the flat session, and set the top's own beside it
      foreach {check delay} $checks {
        foreach scope $scopes {
          if {![dict exists $flat path $check $scope]} {
            lappend faults "no $check $scope slack in $name.txt"
            continue
          }
          # Paths inside a slice show in flat timing alone
          lassign [dict get $flat path $check $scope] slack start end
          if {$slack < 0} {
            lappend faults "$name $check $scope slack $slack ps"
          }
          set own -
          set difference -
          if {[dict exists $views path $check $scope]} {
            lassign [dict get $views path $check $scope] own own_start own_end
            set difference [format %+.1f [expr {$slack - $own}]]
            set own [format %.1f $own]
            if {$scope ne "all"} {
              lappend own_paths [format "%-6s %-6s %-6s %-13s %9s  %s -> %s" $mode $corner $check $scope $own $own_start $own_end]
            }
          } elseif {$compare && [dict size $views] > 0 && $scope ne "inside_slice"} {
            lappend faults "no $check $scope slack in ${name}_views.txt"
          }
          lappend rows [format "%-6s %-6s %-6s %-13s %9.1f %9s %9s" $mode $corner $check $scope $slack $own $difference]
          if {$scope ne "all"} {
            lappend worst_paths [format "%-6s %-6s %-6s %-13s %9.1f  %s -> %s" $mode $corner $check $scope $slack $start $end]
          }
        }
      }
    }
  }

  set verdict [expr {[llength $faults] == 0 ? "flat: PASS" : "flat: FAIL [join $faults {; }]"}]
  set summary [open $out/flat.txt w]
  puts $summary "Flat timing of qhe_engine with the slices' netlists and parasitics, slack in ps"
  puts $summary "(own: the top's own timing, with the slices as their timing views)"
  puts $summary ""
  puts $summary [format "%-6s %-6s %-6s %-13s %9s %9s %9s" mode corner check scope flat own flat-own]
  foreach row $rows {
    puts $summary $row
  }
  puts $summary ""
  puts $summary "Worst paths across the slices' edges and inside them"
  foreach line $worst_paths {
    puts $summary $line
  }
  if {[llength $own_paths] > 0} {
    puts $summary ""
    puts $summary "The same on the slices' timing views"
    foreach line $own_paths {
      puts $summary $line
    }
  }
  puts $summary ""
  puts $summary "Inputs"
  foreach line $inputs {
    puts $summary $line
  }
  puts $summary ""
  puts $summary $verdict
  close $summary
  puts $verdict
  if {[llength $faults] > 0} {
    exit 1
  }
  exit
}

# One mode at one corner: the slices as netlists with their own parasitics
# (flat), or as their timing views (views)
set_thread_count $::env(LAYOUT_THREADS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set path_report [file rootname $report]_paths.txt
file mkdir [file dirname $report]
file delete -force $report

# Read the corner's cells and the netlists, and link the top
flow_read_libs $corner
if {$step eq "views"} {
  read_liberty $::env(FLAT_SLICE_LIB)
} else {
  read_verilog $::env(FLAT_SLICE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design qhe_engine
set slices [get_cells -filter "ref_name == qhe_slice" *]

# Read the top's parasitics, and the slice's for each copy
read_spef $::env(FLAT_TOP_SPEF)
if {$step eq "flat"} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}

# Constrain the mode behind the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The SRAMs have only a typical view: derate them 10% each way, as the
# slice's own constraints do, since the top's constraints do not name them
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Count the drivers without parasitics; one that drives nothing (an unused
# carry or SRAM bit) has no wire to extract
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
    set section bare
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section eq "bare"} {
    # A driver that cannot be found again counts as one without parasitics
    set pin [get_pins -quiet $name]
    set loads 1
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set loads 0
      if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
      }
    }
    if {$loads > 0} {
      incr unannotated
    } else {
      incr dangling
    }
  }
}

# Pins of each slice that paths cross, and its cells; the clock pin starts
# no data path. Behind a timing view a path into the slice ends at its pin.
set crossings [dict create]
foreach slice $slices {
  set name [get_full_name $slice]
  set inputs {}
  foreach pin [get_pins -filter "direction == input" $name/*] {
    if {[get_full_name $pin] ne "$name/core_clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -filter "direction == output" $name/*]
  set into [expr {$step eq "views" ? "-to" : "-through"}]
  dict set crossings $name top_to_slice [list $into $inputs]
  dict set crossings $name slice_to_top [list -through $outputs]
  if {$step eq "flat"} {
    set cells [get_cells $name/*]
    dict set crossings $name inside_slice [list -from $cells -to $cells]
  }
}

# Find the worst path of each check, overall, across each slice's edge and
# inside each slice
set session_scopes [expr {$step eq "flat" ? $scopes : [lrange $scopes 0 2]}]
set lines [list "mode $mode" "corner $corner" "timing $step" "input sdc $::env(FLAT_SDC)" \
  "input top_netlist $::env(FLAT_TOP_NETLIST)" "input top_spef $::env(FLAT_TOP_SPEF)"]
if {$step eq "views"} {
  lappend lines "input slice_liberty $::env(FLAT_SLICE_LIB)"
} else {
  lappend lines "input slice_netlist $::env(FLAT_SLICE_NETLIST)" "input slice_spef $::env(FLAT_SLICE_SPEF)"
}
lappend lines "slices [llength $slices] [lmap slice $slices {get_full_name $slice}]" \
  "annotation unannotated $unannotated dangling $dangling partial $partial"
set paths_out [open $path_report.tmp w]
foreach {check delay} $checks {
  set worst [dict create]
  set worst_options [dict create]
  set found [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  dict set worst all $found
  dict set worst_options all {}
  foreach slice $slices {
    set name [get_full_name $slice]
    foreach scope [lrange $session_scopes 1 end] {
      set options [dict get $crossings $name $scope]
      set found [lindex [find_timing_paths {*}$options -path_delay $delay -sort_by_slack -group_path_count 1] 0]
      if {$found ne ""} {
        lappend lines [format "path %s %s:%s %.3f %s %s" $check $scope $name [get_property $found slack] \
          [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
      }
      if {$found ne "" && (![dict exists $worst $scope] || [get_property $found slack] < [get_property [dict get $worst $scope] slack])} {
        dict set worst $scope $found
        dict set worst_options $scope $options
      }
    }
  }
  foreach scope $session_scopes {
    set found [expr {[dict exists $worst $scope] ? [dict get $worst $scope] : ""}]
    if {$found eq ""} {
      lappend lines "path $check $scope none"
      continue
    }
    lappend lines [format "path %s %s %.3f %s %s" $check $scope [get_property $found slack] \
      [get_full_name [get_property $found startpoint]] [get_full_name [get_property $found endpoint]]]
    puts $paths_out "# $mode $corner $step $check $scope"
    with_output_to_variable text {
      report_checks {*}[dict get $worst_options $scope] -path_delay $delay -sort_by_slack -group_path_count 1 -format full_clock_expanded
    }
    puts $paths_out $text
  }
}
close $paths_out
file rename -force $path_report.tmp $path_report

# Write the report whole, so that a session that stops leaves none
set output [open $report.tmp w]
puts $output [join $lines \n]
close $output
file rename -force $report.tmp $report
flow_step "flat: $mode $corner $step written to $report"
