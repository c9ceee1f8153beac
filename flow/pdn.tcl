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
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRIDS
# Kit memories have M4 supply stripes, which the core M5 straps cross over the macro. Grids are
# given by master, because pdngen reads instance names as patterns and the tie cells beside a
# memory carry its name.
set memories {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match fake* $master]} {
    lappend memories $master
  } else {
    lappend partitions $master
  }
}

if {[llength $memories]} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
}

if {[llength $partitions]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partitions]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT)
