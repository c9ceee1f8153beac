set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage pdn
source flow/$level.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# Partitions bring both rails out as M6 pins over the whole outline, for the top's M7 straps to land on.
if {$grid_kind eq "partition"} {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP MESH
# M7 lands on the partitions' M6 pins and the top's own M6 straps. M8 and M9 carry the mesh to the
# bumps. The via pitches keep V6 and V8 arrays at the deck's cut spacing.
if {$grid_kind eq "top"} {
  # A stripe's offset runs from the core edge to the centre of its first strap.
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
  # A partition's current enters the top grid on its M6 pins, and with M7 every 10.8 um the current
  # ran up to 6 um along a 0.288 um M6 pin to the nearest M7 strap, which was half of the top's drop
  # at the banks (run top-6: 19.6 mV on VSS at u_bank3, 5 to 7 mV on the spine beside it).
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_first_centre - double([$core yMin]) / $dbu}] -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_first_centre - double([$core xMin]) / $dbu}] -starts_with POWER
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRIDS
# Kit memories have M4 supply stripes, which the core M5 straps cross over the macro. Grids are
# given by master, because pdngen reads instance names as patterns and the tie cells beside a
# memory carry its name.
# A memory narrower than two core strap pitches met only one or two M5 straps of each rail, so
# its whole current came down through one or two columns of V4 cuts: in run bank-9 the register
# file u_wstate (8.4 um wide) read 1.41% of drop against 0.8%, and every other cell at most 0.5%.
# Such memories get their own M5 straps at a fifth of the core pitch, tied to their M4 rails and
# to the core's M6 straps above.
set narrow_limit [expr {2 * 5.4}]
set memories {}
set narrow_memories {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match fake* $master]} {
    set width [expr {double([[$inst getMaster] getWidth]) / [$block getDbUnitsPerMicron]}]
    if {$width < $narrow_limit} {
      lappend narrow_memories $master
    } else {
      lappend memories $master
    }
  } else {
    lappend partitions $master
  }
}

set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
if {[llength $memories]} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
    -halo $halo
  add_pdn_connect -grid memories -layers {M4 M5}
}
if {[llength $narrow_memories]} {
  define_pdn_grid -name narrow_memories -voltage_domains CORE -macro \
    -cells [lsort -unique $narrow_memories] -halo $halo
  add_pdn_stripe -grid narrow_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
  add_pdn_connect -grid narrow_memories -layers {M4 M5}
  add_pdn_connect -grid narrow_memories -layers {M5 M6}
}

# The top's own M5 and M6 straps end a placement halo short of each partition. Without the halo
# they ran up to the repacker's east edge, whose link pins are on M6, and the detailed route left
# 33 violations and 16 shorts on those pins' tracks (run top-7).
# A level may stop them nearer above and below a partition (partition_strap_halo_y).
if {[llength $partitions]} {
  set partition_halo $halo
  if {[info exists partition_strap_halo_y]} {
    set partition_halo [list $macro_halo $partition_strap_halo_y $macro_halo $partition_strap_halo_y]
  }
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions] \
    -halo $partition_halo
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# BUMPS
# Each bump whose pad lies wholly on the die is a supply pin on each M9 strap of its rail under the
# pad, as long as the pad. The points of bump_feeds along each pin are written as source points
# for the sign-off configuration's power table, which must be refreshed from them whenever the
# outline or the mesh moves.
if {$grid_kind eq "top"} {
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set pin_layer [[[ord::get_db] getTech] findLayer $supply_pin_layer]
  set sources [open [file dirname $::env(OUTPUT)]/power_sources.toml w]
  foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set straps {}
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $pin_layer} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }

    set terminal [$block findBTerm $net]
    if {$terminal eq "NULL"} {
      set terminal [odb::dbBTerm_create $supply $net]
    }
    $terminal setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $terminal setIoType INOUT
    $terminal setSpecial

    lassign [dict get $bump_first $net] first_x first_y
    set points {}
    set bumps 0
    for {set x $first_x} {$x + $bump_pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      for {set y $first_y} {$y + $bump_pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        # The pad lands on every strap of its rail that lies wholly under it.
        set under {}
        foreach candidate $straps {
          lassign $candidate strap_x bottom top
          if {abs($strap_x - $x) <= ($bump_pad - $mesh_width) / 2
              && $bottom <= $y - $bump_pad / 2 && $top >= $y + $bump_pad / 2} {
            lappend under $strap_x
          }
        }
        if {![llength $under]} {
          error "pdn: no $net strap on $supply_pin_layer under the bump at ($x, $y)"
        }

        foreach strap [lsort -real -unique $under] {
          set pin [odb::dbBPin_create $terminal]
          odb::dbBox_create $pin $pin_layer \
            [expr {round(($strap - $mesh_width / 2) * $dbu)}] [expr {round(($y - $bump_pad / 2) * $dbu)}] \
            [expr {round(($strap + $mesh_width / 2) * $dbu)}] [expr {round(($y + $bump_pad / 2) * $dbu)}]
          $pin setPlacementStatus FIRM
          foreach feed $bump_feeds {
            lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $strap [expr {$y + $feed}]]
          }
        }
        incr bumps
      }
    }
    puts $sources "sources.$net = \[\n  [join $points {, }]\n\]"
    puts "PDN $net: $bumps bumps, [llength $points] source points on $supply_pin_layer"
  }
  close $sources
}

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
