# Static drop of the engine at its bumps

# Read the layout
set kit_dir $::env(PLATFORM_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef] {
  read_lef $kit_dir/lef/$lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(NET)
set net [$block findNet $net_name]
set volts 0.7

# Take the kit's sheet and cut resistances, in ohms
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Load each slice with its own power and spread the top's power over its cells
set slice_watts [expr {$::env(SLICE_MW) / 1e3}]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "qhe_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0
  }
}
set cell_watts [expr {$::env(TOP_MW) / 1e3 / [llength $cells]}]
foreach inst $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_watts
}
puts "grid_ir: [llength $cells] top cells at [format %.3g $cell_watts] W, slices at $slice_watts W"

# Replace the net's pins with one box at each bump point, as wide as the strap
set points {}
set sources [open $::env(SOURCES)]
set text [read $sources]
close $sources
regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> body
foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
  lappend points $x $y
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net $net_name]
}
set pin [odb::dbBPin_create $port]
set half [expr {round(0.8 * $dbu)}]
foreach {x y} $points {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM
puts "grid_ir: [expr {[llength $points] / 2}] source points on $net_name"

# Solve
analyze_power_grid -net $net_name -voltage_file $::env(OUT).voltage.csv
