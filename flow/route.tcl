set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage route
source flow/$level.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
read_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_estimate_rc
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set build [file dirname $::env(OUTPUT)]
global_route -congestion_report_file $build/5_congestion.rpt -congestion_iterations 50

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED ESTIMATES
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/5_route_drc.rpt -droute_end_iter 64 -verbose 0

# REPORT
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(OUTPUT)
