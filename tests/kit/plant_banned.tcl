# Banned cells planted in a copy of a frozen layout

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/corners.tcl
source $::env(FLOW_DIR)/kit_update.tcl
read_db $::env(PLANT_INPUT)

# Swap every n-th LVT cell whose SLVT twin is banned for that twin; the twin
# has the same footprint and pins, so the wires stay valid
set db [ord::get_db]
set every $::env(PLANT_EVERY)
set seen 0
set planted [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set twin [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  if {$twin ni $banned_cells || [incr seen] % $every != 0} {
    continue
  }
  $inst swapMaster [$db findMaster $twin]
  dict incr planted $twin
}
dict for {cell count} $planted {
  puts "plant: $count $cell"
}
puts "plant: [llength [kit_banned_instances]] banned instances in $::env(PLANT_OUTPUT)"
write_db $::env(PLANT_OUTPUT)
write_def [file rootname $::env(PLANT_OUTPUT)].def
