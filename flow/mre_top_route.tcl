# The top's global route stage is the common one (flow/route.tcl) with one change. Its slew repair
# (repair_design) legalizes the wire buffers that it places, with the legalizer's default reach of
# 500 sites and 100 rows (about 27 um), and on the top it stops there (DPL-0036): a buffer that it
# puts on a net along the core's north edge above bank 1 lies about 50 um from the nearest row (trial
# top-13t on the partitions' tree-stage views; runs/route.rst, Fourteenth pass). Legalizing first
# does not help, since the repair places that buffer again. So when the repair stops in its own
# legalization, the stage legalizes with the 100 um reach of every stage script and repairs again.
rename repair_design repair_design_once
proc repair_design {args} {
  global reach
  for {set tries 1} {1} {incr tries} {
    if {![catch {repair_design_once {*}$args} message]} {
      return
    }
    if {![string match *DPL-0036* $message] || $tries >= 3} {
      error $message
    }
    puts "ROUTE repair_design stopped in its legalization ($message), legalizing within $reach um and repairing again"
    detailed_placement -max_displacement $reach
  }
}

source flow/route.tcl
