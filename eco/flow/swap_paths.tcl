# THRESHOLD SWAP ON THE ECO'S PATHS
# Only the drivers on setup paths through the ECO's own cells are exchanged for their faster
# threshold flavour (R to L to SL), whose layout has the same outline and pins, so no wire moves.
# The level's whole-block swap resized 1,164 frozen cells in the first ECO run and left 22 instances
# under the 3% limit. Cells on hold paths within hold_guard are left alone, and a swap that still
# ends in a hold miss is undone.
proc swap_eco_paths {eco_names setup_margin hold_guard passes} {
  set block [ord::get_db_block]
  set next_flavour {R L L SL}
  set eco_pins [get_pins -of_objects [get_cells $eco_names]]

  set guarded {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_guard -group_path_count 100000 -endpoint_path_count 1] {
    foreach name [path_driver_cells $path_end] {
      dict set guarded $name 1
    }
  }

  set original {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set swapped 0
    set path_ends [find_timing_paths -path_delay max -through $eco_pins -slack_max $setup_margin \
      -group_path_count 5000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      foreach name [path_driver_cells $path_end] {
        if {[dict exists $guarded $name]} {
          continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
          continue
        }
        set faster [get_lib_cells -quiet */$base[dict get $next_flavour $flavour]]
        if {[llength $faster] == 0} {
          continue
        }
        if {![dict exists $original $name]} {
          dict set original $name $master
        }
        replace_cell [get_cells $name] [lindex $faster 0]
        incr swapped
      }
    }
    puts "SWAP pass $pass: [llength $path_ends] paths through the ECO within $setup_margin ps, $swapped cells swapped"
    if {$swapped == 0} {
      break
    }
  }

  # Hold restore
  for {set round 1} {$round <= 3} {incr round} {
    set restored 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      foreach name [path_driver_cells $path_end] {
        if {[dict exists $original $name]} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $original $name]] 0]
          dict unset original $name
          incr restored
        }
      }
    }
    if {$restored == 0} {
      break
    }
    puts "SWAP $restored cells restored for hold"
  }
  puts "SWAP [dict size $original] cells faster"
  return $original
}

proc path_driver_cells {path_end} {
  set names {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set pin_name [get_property $pin full_name]
    lappend names [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  }
  return $names
}
