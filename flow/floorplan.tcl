set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage setup
source flow/$level.tcl
source flow/libraries.tcl

# DESIGN
# Every partition abstract is named 6_final.lef, and read_lef names a library after its file, so
# the second one would be dropped with only a warning. The top reads each one through a copy
# named after its partition.
if {$grid_kind eq "top"} {
  set abstracts {}
  set kit_macros {}
  foreach macro $level_macros {
    if {[file exists $lef_dir/$macro.lef]} {
      lappend kit_macros $macro
    } else {
      lappend abstracts $macro
    }
  }
  set all_macros $level_macros
  set level_macros $kit_macros
  read_physical
  set level_macros $all_macros
  foreach macro $abstracts {
    set copy [file dirname $::env(OUTPUT)]/$macro.lef
    file copy -force [macro_lef $macro] $copy
    read_lef $copy
  }
} else {
  read_physical
}
read_timing
read_verilog $::env(INPUT)
link_design $top_module
read_sdc $::env(SDC_FILE)
set_estimate_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE CELLS
# Synthesis leaves a single tie cell for each constant of the level, so every load gets its own here.
foreach {cell pin} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# QUERIES
# Standard-cell area in um2, taps excluded, each flop counted as the scan flop that replaces it
# after placement.
proc standard_cell_area {} {
  global block dbu
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
  set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[string match DFFHQN* [$master getName]]} {
      set area [expr {$area + $scan_area}]
    } else {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

proc macro_instances {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {pattern} {
  set found {}
  foreach inst [macro_instances] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc total_macro_area {} {
  set area 0.0
  foreach inst [macro_instances] {
    lassign [macro_size $inst] width height
    set area [expr {$area + $width * $height}]
  }
  return $area
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Places a macro by the lower-left corner of its placed outline and fixes it.
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Constrains one interface's ports to a stretch of an edge, in the order given.
proc pin_stretch {edge from to ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "pin_stretch: no ports for $edge $from-$to"
  }
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
}

# LEVEL FLOORPLAN
set stage floorplan
source flow/$level.tcl

# TRACKS
source $platform/openRoad/make_tracks.tcl

# PINS
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# TAPS AND HALOS
# Rows are cut around every macro by the halo, so no cell lands against a macro edge.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# REPORT
set cells [standard_cell_area]
set macros [total_macro_area]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "FLOORPLAN core %.2f x %.2f um, macros %.1f um2, cells %.1f um2, utilization %.1f%%" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  $macros $cells [expr {100.0 * $cells / ($core_area - $macros)}]]

write_db $::env(OUTPUT)
