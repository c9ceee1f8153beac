set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage finish
source flow/$level.tcl
source flow/libraries.tcl
dict set corner_tag typical TT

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
  global_connect
  check_placement

  # HAND-OFF FILES
  # Extraction drops the router's patches from the database, so every file is written before it.
  write_db $output
  write_def $build/6_final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
  if {$grid_kind eq "partition"} {
    write_abstract_lef -bloat_occupied_layers $build/6_final.lef
  }

  # EXTRACTED TIMING
  # The kit has one set of extraction rules, so both corners read the same SPEF, each on its own.
  read_timing
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final.spef
  foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_clock_skew
  report_clock_latency
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# TIMING VIEW
# One corner a session: with both loaded, the fast view takes the slow clock-to-output. The mode
# view leaves the clock port undriven, or every arc would carry that driver's delay.
if {$step eq "view"} {
  set corner $::env(VIEW_CORNER)
  read_db $input
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  set ::env(SIGNOFF_MODE) view
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef [file rootname $input].spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${level}_$corner -cell_name $level $output
}

# GDS
# The DEF is streamed by KLayout with the platform's own layer map, taken from its technology file.
# Every LEF is named here with its full path, because the technology file finds its own LEFs from
# the DEF's folder and a GDS streamed without them loses its vias with only a warning.
if {$step eq "gds"} {
  set technology [open $platform/KLayout/asap7.lyt]
  set text [read $technology]
  close $technology
  if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $text -> entries]} {
    error "finish: no LEF/DEF layer map in the platform's technology file"
  }
  set layer_map [join [regexp -all -inline {[^';]+ : [0-9]+/[0-9]+} $entries] " // "]
  if {$layer_map eq ""} {
    error "finish: the platform's LEF/DEF layer map is empty"
  }

  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  set layouts {}
  foreach tag $threshold_tags {
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend layouts $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
  }
  foreach macro $level_macros {
    lappend lefs [macro_lef $macro]
    # A partition's layout is always its final GDS in the build folder, also where the top was
    # built on early views (PARTITION_VIEW_DIR).
    if {[file exists $::env(BUILD_ROOT)/$macro/6_final.gds]} {
      lappend layouts $::env(BUILD_ROOT)/$macro/6_final.gds
    }
  }

  exec strm2gds --layer-map $layer_map \
    --lefdef-no-implicit-lef \
    --lefdef-lefs [join $lefs ,] \
    --lefdef-lef-layouts [join $layouts ,] \
    [file rootname $input].def $output >@ stdout 2>@ stderr
}
