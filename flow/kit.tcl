# ASAP7 views shared by synthesis and layout

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Threshold-voltage families, LVT first. SLVT stays out, far under its 35% share of cells.
set kit_vt_families {LVT RVT}

set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# Cell Liberty of one corner (SS, TT or FF) for every family
proc kit_cell_libs {corner} {
  global kit_lib_dir kit_vt_families
  set libs {}
  foreach vt $kit_vt_families {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libs {*}[glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
  }
  return $libs
}

# Macros, typical view only
proc kit_macro_lefs {names} {
  global kit_dir
  lmap name $names { string cat $kit_dir/lef/$name.lef }
}
proc kit_macro_libs {names} {
  global kit_lib_dir
  lmap name $names { string cat $kit_lib_dir/$name.lib }
}

# Cells that neither synthesis nor repair may use. Scan flip-flops come in by the swap, DFFHQx4 has no
# scan twin, the design has no latch or falling-edge register, and the fractional sizes have pins too
# small to reach when packed.
set kit_dont_use {SDF* DFFHQx4* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

set kit_site asap7sc7p5t
set kit_tracks $kit_dir/openRoad/make_tracks.tcl
set kit_rc $kit_dir/setRC.tcl
set kit_tap_cell TAPCELL_ASAP7_75t_L
