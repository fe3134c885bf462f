# ASAP7 kit files, read in place

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_site asap7sc7p5t
set kit_srams {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# Cell libraries of one corner (SS, TT, FF) for a list of Vt tags (L, R, SL)
proc kit_libs {corner vts} {
  global kit_lib_dir
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  set files {}
  foreach vt $vts {
    dict for {group release} $releases {
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  return $files
}

proc kit_cell_lefs {vts} {
  global kit_dir
  set files {}
  foreach vt $vts {
    lappend files $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc kit_sram_lefs {} {
  global kit_dir kit_srams
  return [lmap name $kit_srams { string cat $kit_dir/lef/$name.lef }]
}

proc kit_sram_libs {} {
  global kit_lib_dir kit_srams
  return [lmap name $kit_srams { string cat $kit_lib_dir/$name.lib }]
}
