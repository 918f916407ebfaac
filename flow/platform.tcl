set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(FLOW_LIB_DIR)

# threshold flavours; the first one gives the flops, clock gates and clock buffers
set vt_flavours {L R SL}

proc cell_libs {corner} {
  global platform_dir lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

proc flop_lib {corner} {
  global platform_dir vt_flavours
  return $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_${corner}_nldm_220123.lib
}

# the SRAM views have one corner only
set macro_libs [list \
  $platform_dir/lib/NLDM/fakeram7_64x256.lib \
  $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

set primary_vt [lindex $vt_flavours 0]
set tie_lo_cell TIELOx1_ASAP7_75t_$primary_vt
set tie_hi_cell TIEHIx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set clock_gate_cell ICGx1_ASAP7_75t_R
set flop_cell DFFHQNx1_ASAP7_75t_$primary_vt
set scan_flop_cell SDFHx1_ASAP7_75t_$primary_vt

# DFFHQx4 has no scan twin; the fractional drives crowd the pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
