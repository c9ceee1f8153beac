set level $::env(LEVEL)
set build_root build
if {[info exists ::env(BUILD_ROOT)]} {
  set build_root $::env(BUILD_ROOT)
}
set floorplan_db $build_root/$level/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_db $::env(FLOORPLAN_DB)
}
set final_db $build_root/$level/6_final.odb
if {[info exists ::env(FINAL_DB)]} {
  set final_db $::env(FINAL_DB)
}

# TARGETS
# Starting utilization of each partition, in percent, with the tolerance allowed at the floorplan.
set targets {mre_bank 54.0 mre_repacker 56.0}
set tolerance 1.0
if {![dict exists $targets $level]} {
  puts "UTILIZATION FAIL $level has no utilization target"
  exit 1
}
set target [dict get $targets $level]
set failures 0

# Standard-cell area over the core area left free by the macro footprints. Taps, fillers and decaps
# are left out, and a plain flop counts as the scan flop that replaces it after placement.
proc utilization {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
      continue
    }
    if {[$master isFiller] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] - $macro_area}]
  set result [list [expr {100.0 * $cell_area / $free}] $cells [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
  odb::dbDatabase_destroy $db
  return $result
}

# FLOORPLAN
if {![file readable $floorplan_db]} {
  puts "UTILIZATION FAIL $level floorplan database $floorplan_db is missing"
  incr failures
} else {
  lassign [utilization $floorplan_db] percent cells cell_area free_area
  set verdict PASS
  if {abs($percent - $target) > $tolerance} {
    set verdict FAIL
    incr failures
  }
  puts [format "UTILIZATION %s %s floorplan %.1f%% (target %.0f%% +/- %.0f), %d cells, %.1f of %.1f um2, %s" \
    $verdict $level $percent $target $tolerance $cells $cell_area $free_area $floorplan_db]
}

# FINAL DATABASE
# Reported only, because timing repair and the clock tree raise the figure after the floorplan.
if {![file readable $final_db]} {
  puts "UTILIZATION FAIL $level final database $final_db is missing"
  incr failures
} else {
  lassign [utilization $final_db] percent cells cell_area free_area
  puts [format "UTILIZATION REPORT %s final %.1f%%, %d cells, %.1f of %.1f um2, %s" \
    $level $percent $cells $cell_area $free_area $final_db]
}

exit [expr {$failures > 0}]
