# Power and static drop of the routed slice

set out $::env(OUT)
proc fail {message} {
  puts "power-ir: FAIL $message"
  exit 1
}

# Read the limit from its section, line by line
set limits [open $::env(LIMITS)]
set section ""
set limit_pct ""
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[+\s*([^]\s]+)\s*\]+} $line -> section]} {
    continue
  }
  if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*(\S+)} $line -> limit_pct]} {
    break
  }
}
close $limits
if {$limit_pct eq ""} {
  fail "no ir_drop_pct under \[limits\] in $::env(LIMITS)"
}
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  fail "ir_drop_pct '$limit_pct' in $::env(LIMITS) is no positive number"
}
puts "power-ir: limit $limit_pct % from $::env(LIMITS)"

# Read the typical corner and the layout
set kit_dir $::env(PLATFORM_DIR)
set lib_dir $kit_dir/lib/NLDM
foreach family {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${family}_LVT_TT_nldm_*.lib*]
}
foreach family {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${family}_SLVT_TT_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef} {
  read_lef $kit_dir/lef/$lef
}
read_def $::env(DESIGN)

# Feed each rail over the whole of its block pins, which cover every M6 strap
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    fail "no net $net_name"
  }
  set shapes 0
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          incr shapes
        }
      }
    }
  }
  puts "power-ir: $net_name fed at $shapes M6 pin shapes"
  if {$shapes == 0} {
    fail "$net_name has no M6 pin to feed it"
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set period [get_property [get_clocks core_clk] period]
puts "power-ir: core_clk period $period ps"
if {abs($period - 1000.0) > 0.5} {
  fail "core_clk period is $period ps, not 1000 ps"
}

# Extract the routed wires with the kit's rules
set_thread_count $::env(THREADS)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
puts "power-ir: parasitics extracted"

# Set one toggle rate on every signal net
# Density propagation from the ports sums the densities of a gate's inputs, so
# it gives deep logic more than one toggle a cycle (65 mW with
# the event ports at 0.5). A flat 0.1, the customary vectorless rate, is taken
# instead. The clock nets keep the clock's own two edges a cycle.
set activity 0.1
set_power_activity -global -activity $activity -duty 0.5
puts "power-ir: activity $activity on every signal net, clocks at their period"

# Report power, the SRAMs at their Liberty power alone
report_power -digits 4 > $out/power.rpt
set power_file [open $out/power.rpt]
set report [read $power_file]
close $power_file
puts $report
set figures {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    fail "no $group line in $out/power.rpt"
  }
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} {
      fail "unparsed $group line in $out/power.rpt"
    }
  }
  dict set figures $group [list $internal $switching $leakage $total]
}
set power_mw [expr {[lindex [dict get $figures Total] 3] * 1e3}]
if {$power_mw <= 0} {
  fail "total power $power_mw mW"
}
lassign [dict get $figures Total] internal switching leakage
set results [open $out/power_ir.txt w]
puts $results "power_mw [format %.2f $power_mw]"
puts $results "internal_power_mw [format %.2f [expr {$internal * 1e3}]]"
puts $results "switching_power_mw [format %.2f [expr {$switching * 1e3}]]"
puts $results "leakage_power_mw [format %.3f [expr {$leakage * 1e3}]]"
foreach group {Sequential Combinational Clock Macro} {
  puts $results "[string tolower $group]_power_mw [format %.2f [expr {[lindex [dict get $figures $group] 3] * 1e3}]]"
}
puts "power-ir: total power [format %.2f $power_mw] mW at 1.0 GHz, typical corner"

# Take the kit's sheet and cut resistances, in ohms
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Solve each rail and take its worst node from the voltage file
set faults {}
foreach net_name {VDD VSS} {
  set voltage_file $out/$net_name.voltage.csv
  file delete $voltage_file
  if {[catch {analyze_power_grid -net $net_name -source_type FULL -voltage_file $voltage_file} message]} {
    fail "analyze_power_grid on $net_name: $message"
  }
  if {![file exists $voltage_file]} {
    fail "no voltage file for $net_name"
  }
  set input [open $voltage_file]
  gets $input header
  set nodes 0
  set worst 0.0
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set value [string trim [lindex $fields end]]
    if {![string is double -strict $value]} {
      fail "unparsed line in $voltage_file: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $volts - $value : $value}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  close $input
  if {$nodes == 0} {
    fail "no nodes in $voltage_file"
  }
  set pct [expr {100.0 * $worst / $volts}]
  puts $results "ir_drop_${net_name}_mv [format %.2f [expr {$worst * 1e3}]]"
  puts $results "ir_drop_${net_name}_pct [format %.3f $pct]"
  set verdict [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}]
  puts "power-ir: $verdict $net_name drop [format %.2f [expr {$worst * 1e3}]] mV, [format %.3f $pct] % of $volts V, limit $limit_pct % ($nodes nodes)"
  if {$verdict eq "FAIL"} {
    lappend faults "$net_name drop [format %.3f $pct] % over $limit_pct %"
  }
}
close $results

# Judge both rails
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts "power-ir: PASS power [format %.2f $power_mw] mW, drop within $limit_pct %"
