# The bank's tree is the common one (flow/cts.tcl), with its memory clock buffers then moved onto
# the nearest M5 ground strap. Placed at the pin, the window register file's two BUFx12 ended up at
# the end of a row stub 4.5 um past the last strap, where the rails dropped 0.82% (run bank-18).
source flow/cts.tcl

# MEMORY CLOCK BUFFERS ON A STRAP
set dbu [$block getDbUnitsPerMicron]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
      continue
    }
    lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach buffer $memory_buffers {
  lassign [$buffer getLocation] bx by
  set width [[$buffer getMaster] getWidth]
  set centre [expr {$bx + $width / 2}]
  set best ""
  foreach strap $straps {
    lassign $strap sx sy0 sy1
    if {$by < $sy0 || $by > $sy1} {
      continue
    }
    set covered 0
    foreach area $keep_out {
      lassign $area x0 x1 y0 y1
      if {$sx >= $x0 && $sx <= $x1 && $by >= $y0 && $by <= $y1} {
        set covered 1
      }
    }
    if {!$covered && ($best eq "" || abs($sx - $centre) < abs($best - $centre))} {
      set best $sx
    }
  }
  if {$best eq ""} {
    error "cts: no ground strap for [$buffer getName]"
  }
  set x [expr {(($best - $width / 2) / $site_width) * $site_width}]
  puts [format "CLOCK memory buffer %s moved %.2f um onto the strap at x = %.2f um" \
    [$buffer getName] [expr {double($x - $bx) / $dbu}] [expr {double($best) / $dbu}]]
  $buffer setLocation $x $by
}
detailed_placement
check_placement

# HOLD AFTER THE MOVE
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
lassign [sink_latency] mean low high count
puts [format "CLOCK after the move, latency at slow mean %.1f, min %.1f, max %.1f ps" $mean $low $high]

write_db $::env(OUTPUT)
