proc vt_name {vt} {
  return [dict get {L LVT SL SLVT R RVT} $vt]
}

proc cell_libraries {corner vt} {
  set directory $::library_dir
  set name [vt_name $vt]
  set files {}
  foreach group {AO OA SIMPLE} {
    lappend files $directory/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
  }
  lappend files $directory/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
  lappend files $directory/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  return $files
}

proc macro_library {} {
  return $::library_dir/$::sram_master.lib
}

proc technology_lef {} {
  return $::platform_dir/lef/asap7_tech_1x_201209.lef
}

proc cell_lef {vt} {
  return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc macro_lef {} {
  return $::platform_dir/lef/$::sram_master.lef
}
