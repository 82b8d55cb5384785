# PLATFORM
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set vt_flavors {R L SL}
set cell_lefs [lmap vt $vt_flavors { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_masters {fakeram_256x128 fakeram_256x64}
set sram_lefs [lmap sram $sram_masters { file join $lef_dir $sram.lef }]

# LIBERTY BY CORNER
# SS is 0.63 V and 100 C, FF is 0.77 V and 25 C.
set liberty_files {}
foreach corner {SS FF} {
  set files {}
  foreach vt $vt_flavors {
    lappend files \
      [file join $lib_dir asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz] \
      [file join $lib_dir asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] \
      [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }
  # The SRAM views have one corner only.
  foreach sram $sram_masters {
    lappend files [file join $lib_dir $sram.lib]
  }
  dict set liberty_files $corner $files
}
set setup_corner SS

# ROWS, TRACKS AND WIRES
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tracks_tcl [file join $platform_dir openRoad make_tracks.tcl]
set wire_rc_tcl [file join $platform_dir setRC.tcl]

# CELLS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set buffer_master BUFx2_ASAP7_75t_R
set inverter_master INVx1_ASAP7_75t_R
