set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage finish
source flow/$level.tcl
source flow/libraries.tcl

# PARTITION VIEWS
# The top takes each hardened partition's Liberty from the folder that PARTITION_FOLDERS pairs it
# with, so that the top after the ECO is read with the patched bank.
set partition_folders {}
if {[info exists ::env(PARTITION_FOLDERS)]} {
  set partition_folders $::env(PARTITION_FOLDERS)
}
set level_macros [lmap macro $level_macros {
  if {[dict exists $partition_folders $macro]} continue
  set macro
}]

# LAYOUT
# Both corners are loaded with their parasitics, so that the register taken as the mean clock
# arrival is the one nearest it at both.
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  dict for {macro folder} $partition_folders {
    read_liberty -corner $corner $folder/6_final_$corner.lib
  }
}
read_verilog $::env(NETLIST)
link_design $level
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS OF ONE MODE
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -no_timestamp -digits 4 $::env(OUTPUT).body

# write_sdc gives times and loads in the session's units without naming them, so the units of
# the source SDC are put first.
set body [open $::env(OUTPUT).body]
set output [open $::env(OUTPUT) w]
puts $output "set_units -time ps -capacitance fF"
fcopy $body $output
close $body
close $output
file delete $::env(OUTPUT).body
