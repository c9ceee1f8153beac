set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage drt
source flow/$level.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
read_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_estimate_rc
set build [file dirname $::env(OUTPUT)]

# DETAILED ROUTE
# The routing guides come with the globally routed database; the layer range is set again as the
# global route stage set it. This release stops with DRT-0509 when detailed_route is given its own bottom and top layers.
# The number of search-and-repair passes is capped at 14. In the bank's first full route (run
# bank-8) the violations fell from 28,116 to 375 in the first 12 passes, which took most of the
# stage's time; after that each pass worked on a few tens of markers on one thread, and 43 passes
# had not ended the route. What the cap leaves is counted below and judged by sign-off.
set route_passes 14
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/5_route_drc.rpt -output_maze $build/5_route_maze.log \
  -droute_end_iter $route_passes -verbose 1

write_db $::env(OUTPUT)

# ROUTE CHECKS
# The database is written first, so a route that ends with violations can still be finished,
# looked at and judged by sign-off, whose routing and DRC checks then fail. The count is kept in a
# file beside the database, and the stage says plainly that the route is not clean.
check_antennas -report_file $build/5_route_antennas.rpt
set drc_count 0
if {[file exists $build/5_route_drc.rpt]} {
  set report [open $build/5_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
} else {
  error "drt: no violation report at $build/5_route_drc.rpt"
}
set count_file [open $build/5_route_violations.txt w]
puts $count_file "$drc_count detailed routing violations after $route_passes passes at most"
close $count_file
puts "ROUTE violations $drc_count"
if {$drc_count > 0} {
  puts "WARNING: route: $drc_count detailed routing violations remain, see $build/5_route_drc.rpt"
}
if {![design_is_routed]} {
  error "drt: the design has unrouted nets"
}

# REPORT
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
