set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage swap
source flow/$level.tcl
source flow/libraries.tcl
source eco/flow/${level}_eco.tcl
source eco/flow/swap_paths.tcl

read_db $::env(INPUT)
read_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_estimate_rc
set block [ord::get_db_block]
set build [file dirname $::env(OUTPUT)]

# EXTRACTED PARASITICS
# Extraction runs in a session of its own, as in the level's swap, because it drops the router's
# patches from the database that it runs on.
estimate_parasitics -placement
exec env OUTPUT=$build/5_2_swap_input.spef openroad -no_init -no_splash -threads [thread_count] \
  -exit flow/extract.tcl -log $build/logs/5_2_swap_extract.log > /dev/null
foreach corner $corners {
  read_spef -corner $corner $build/5_2_swap_input.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ECO CELLS
set eco_names {}
set handle [open $build/5_1_eco_changes.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "added"} {
    lappend eco_names [lindex $line 1]
  }
}
close $handle
if {[llength $eco_names] == 0} {
  error "swap: no added cell in $build/5_1_eco_changes.txt"
}

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed_before [routed_nets $block]

set swapped [swap_eco_paths $eco_names $swap_margin $hold_guard $swap_passes]

if {[routed_nets $block] != $routed_before} {
  error "swap: $routed_before nets had wires before the swaps and [routed_nets $block] after"
}
set report [open $build/5_2_swap_changes.txt w]
dict for {name master} $swapped {
  puts $report "swapped $name $master [[[$block findInst $name] getMaster] getName]"
}
close $report

# REPORT
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
file delete $build/5_2_swap_input.spef

write_db $::env(OUTPUT)
