# EARLY PARTITION VIEWS
# Views of a partition written from its tree-stage database, so that the top can be floorplanned,
# placed and routed while the partition is still being routed. The abstract is the one the routed
# partition gives (same outline, pins and grid); the timing is estimated from placement, so the top's
# timing against these views is an estimate, and the top is judged against the final views.
# EARLY_STEP is lef, or a corner (slow, typical, fast), one corner a session as for the final views.
set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage finish
source flow/$level.tcl
source flow/libraries.tcl
dict set corner_tag typical TT

set step $::env(EARLY_STEP)
read_db $::env(INPUT)

if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
} else {
  foreach file [corner_libraries $step] {
    read_liberty $file
  }
  set ::env(SIGNOFF_MODE) view
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_estimate_rc
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${level}_$step -cell_name $level $::env(OUTPUT)
}
