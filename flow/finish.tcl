set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage finish
source flow/$level.tcl
source flow/libraries.tcl

set step final
if {[info exists ::env(FINISH_STEP)]} {
  set step $::env(FINISH_STEP)
}
set input $::env(INPUT)
set output $::env(OUTPUT)
set build [file dirname $output]

if {$step eq "final"} {
  read_db $input
  set block [ord::get_db_block]

  # FILL
  set fillers {}
  foreach tag $threshold_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5 FILLER} {
      lappend fillers ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
  global_connect
  check_placement

  # HAND-OFF FILES
  write_db $output
  write_def $build/6_final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
  if {$grid_kind eq "partition"} {
    write_abstract_lef -bloat_occupied_layers $build/6_final.lef
  }
}

# TIMING VIEW
# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
if {$step eq "view"} {
  set corner $::env(VIEW_CORNER)
  read_db $input
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_timing_model -library_name ${level}_$corner -cell_name $level $output
}

# GDS
# The DEF is streamed by KLayout with the platform's own layer map, taken from its technology file.
if {$step eq "gds"} {
  set technology [open $platform/KLayout/asap7.lyt]
  set text [read $technology]
  close $technology
  if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $text -> entries]} {
    error "finish: no LEF/DEF layer map in the platform's technology file"
  }
  set layer_map [join [regexp -all -inline {[^';]+ : [0-9]+/[0-9]+} $entries] " // "]

  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  set layouts {}
  foreach tag $threshold_tags {
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend layouts $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
  }
  foreach macro $level_macros {
    lappend lefs [macro_lef $macro]
    if {[file exists $build_root/$macro/6_final.gds]} {
      lappend layouts $build_root/$macro/6_final.gds
    }
  }

  exec strm2gds --layer-map $layer_map \
    --lefdef-no-implicit-lef \
    --lefdef-lefs [join $lefs ,] \
    --lefdef-lef-layouts [join $layouts ,] \
    [file rootname $input].def $output >@ stdout 2>@ stderr
}
