# ASAP7 kit files

set kit_dir $::env(PLATFORM_DIR)
set kit_lib_dir $kit_dir/lib/NLDM

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $kit_dir/lef/fakeram_256x64.lef \
  $kit_dir/lef/fakeram7_64x256.lef]

# Liberty by corner: LVT for every cell, SLVT combinational cells for repair
# only (the SLVT sequential library is never read), and the macros' single
# typical view in every corner
set corner_tags {slow SS fast FF typical TT}
set kit_libs [dict create]
foreach {corner tag} $corner_tags {
  set files {}
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend files [glob $kit_lib_dir/asap7sc7p5t_${family}_LVT_${tag}_nldm_*.lib*]
  }
  foreach family {AO INVBUF OA SIMPLE} {
    lappend files [glob $kit_lib_dir/asap7sc7p5t_${family}_SLVT_${tag}_nldm_*.lib*]
  }
  lappend files $kit_lib_dir/fakeram_256x64.lib $kit_lib_dir/fakeram7_64x256.lib
  dict set kit_libs $corner $files
}

set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L
set track_script $kit_dir/openRoad/make_tracks.tcl
set rc_script $kit_dir/setRC.tcl

# The kit's wire values give M8 and M9 no resistance, which the top's grid
# needs; these are the extraction rules' values
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
