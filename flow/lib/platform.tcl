# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# Liberty corners as the kit names them
array set corner_tag {slow SS typical TT fast FF}

# Return the standard-cell Liberty files of one corner for the given Vt tags (L R SL)
proc cell_libs {corner vts} {
  global lib_dir corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vts {
    # One release of each group, the one that sign-off reads: the kit ships two SIMPLE releases for
    # some corners, and loading both leaves the choice of cell to the reading order
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]
  }
  return $files
}

# Return the sequential Liberty file of one Vt, for flop mapping
proc flop_lib {corner vt} {
  global lib_dir corner_tag
  return [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_$corner_tag($corner)_nldm_*.lib]
}

proc cell_lefs {vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# SRAM macros carry one typical view, used at every corner
proc macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

proc macro_lef {name} {
  global platform_dir
  return $platform_dir/lef/$name.lef
}

# Cells that synthesis and repair leave alone: the kit's list, and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Filler, widest first
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
