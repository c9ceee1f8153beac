set platform $::env(PLATFORM_DIR)
set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM
set threshold_tags {R L SL}

# CORNERS
# The slow corner is listed first, so it is the default for reports and repair.
set corners {slow fast}
set corner_tag [dict create slow SS fast FF]
set cell_sets {
  AO_%sVT_%s_nldm_211120.lib.gz
  INVBUF_%sVT_%s_nldm_220122.lib.gz
  OA_%sVT_%s_nldm_211120.lib.gz
  SIMPLE_%sVT_%s_nldm_211120.lib.gz
  SEQ_%sVT_%s_nldm_220123.lib
}

proc corner_libraries {corner} {
  global lib_dir threshold_tags corner_tag cell_sets level_macros
  set files {}
  foreach tag $threshold_tags {
    foreach pattern $cell_sets {
      lappend files $lib_dir/asap7sc7p5t_[format $pattern $tag [dict get $corner_tag $corner]]
    }
  }
  foreach macro $level_macros {
    lappend files [macro_liberty $macro $corner]
  }
  return $files
}

# Kit memories have one typical view, used at both corners. A hardened partition has one view a corner.
proc macro_liberty {macro corner} {
  global lib_dir build_root
  if {[file exists $lib_dir/$macro.lib]} {
    return $lib_dir/$macro.lib
  }
  return $build_root/$macro/6_final_$corner.lib
}

proc macro_lef {macro} {
  global lef_dir build_root
  if {[file exists $lef_dir/$macro.lef]} {
    return $lef_dir/$macro.lef
  }
  return $build_root/$macro/6_final.lef
}

proc read_physical {} {
  global lef_dir threshold_tags level_macros
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach tag $threshold_tags {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $level_macros {
    read_lef [macro_lef $macro]
  }
}

proc read_timing {} {
  global corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# PARASITIC ESTIMATES
# Clock nets are estimated on M5, whose resistance is 19 ohm/um, not at the platform's mean of 51.
proc set_estimate_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
}

# CELL USE
# DFFHQx4 has no scan twin, so synthesis and repair never use it. Scan flops and clock gates come
# only from the scan swap and the clock gate wrapper, and repair may only resize the scan flops.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* *DFFASRHQN* DFFL* DHL* DLL*}
