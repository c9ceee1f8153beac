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
set build [file dirname $::env(OUTPUT)]

# GLOBAL ROUTE
# An overflow stops the run here, with the congestion report left for the picture.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists upper_routing_adjustment]} {
  set_global_routing_layer_adjustment $upper_routing_layers $upper_routing_adjustment
}
# Pin access is computed ahead of the global route, so that the router sees each pin's access
# points, at the partitions only. From then on the global router keeps the pin access current after
# every repair move, and at the top that update crashed the stage twice in repair_timing (run top-9:
# a segmentation fault in drt::FlexGCWorker::Impl::initDesign under FlexPA::updateDirtyInsts,
# called from Resizer::journalRestore). The detailed route stage computes pin access on its own.
if {$grid_kind eq "partition"} {
  pin_access
}
global_route -congestion_report_file $build/5_congestion.rpt -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR ON ROUTED ESTIMATES
# Each repair is followed by legalization inside an incremental global route, so only the nets
# that moved are routed again. Wire buffers on a net across a memory can land more than the
# legalizer's default reach (500 sites and 100 rows, about 27 um) from a row, so it reaches 100 um
# (the trial bank-16a stopped on two such buffers, DPL-0036).
set reach {100 100}
repair_design
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental -congestion_report_file $build/5_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
if {![info exists hold_margin]} {
  set hold_margin 10
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
global_route -start_incremental
detailed_placement -max_displacement $reach
global_route -end_incremental -congestion_report_file $build/5_congestion_timing.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ANTENNAS
# ASAP7's technology LEF carries no antenna rules, so the check finds nothing to repair there.
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement -max_displacement $reach
  check_placement
}

# FILL
# Fill and decap go in before detailed routing, so the router sees them and no decap lands
# against a finished wire.
set fillers {}
foreach tag $threshold_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5 FILLER} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement

# CHECKPOINT BEFORE DETAILED ROUTE
# Detailed routing is most of a level's run time, so it is a stage of its own (flow/drt.tcl) that
# starts from this globally routed, repaired and filled database.
write_db $::env(OUTPUT)
