# Layout pictures of a stage

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [expr {[info exists block_lefs] ? $block_lefs : {}}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells, macros and pins alone, then again with the level's upper straps
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 900 {*}$hidden $::env(IMAGE_BASE).png

set straps {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend straps -display_option [list "Layers/$layer" [expr {$layer in $picture_grid_layers}]]
}
lappend straps -display_option {Nets/Signal false} -display_option {Nets/Clock false}
save_image -width 900 {*}$straps $::env(IMAGE_BASE)_grid.png

# Draw a part of the layout closer, with cells and signal wires, where the call gives its box in um
if {[info exists ::env(PICTURE_DETAIL)] && $::env(PICTURE_DETAIL) ne ""} {
  set picture_detail $::env(PICTURE_DETAIL)
  set detail {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend detail -display_option [list "Layers/$layer" [expr {$layer in {M2 M3 M4 M5 M6 M7}}]]
  }
  lappend detail -display_option {Nets/Power false} -display_option {Nets/Ground false}
  save_image -width 1200 -area $picture_detail {*}$detail $::env(IMAGE_BASE)_detail.png
}
