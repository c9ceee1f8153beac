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

  # Each failing endpoint, worst first, is mended one cell at a time: the driver with the largest
  # stage delay on its current worst path through the ECO is exchanged, and the path is timed again,
  # until it meets the margin or has nothing left to exchange. On bank-16 (run bank-eco-3) the swap
  # of every driver on every path within the margin exchanged 1,561 cells, which with the ECO's 277
  # added cells took the change past 3% of the bank.
  set original {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set swapped 0
    set path_ends [find_timing_paths -path_delay max -through $eco_pins -slack_max $setup_margin \
      -group_path_count 5000 -endpoint_path_count 1]
    set endpoints [lmap path_end $path_ends {get_property $path_end endpoint}]
    foreach endpoint $endpoints {
      while {1} {
        set current [find_timing_paths -path_delay max -through $eco_pins -to $endpoint \
          -slack_max $setup_margin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $current] == 0} {
          break
        }
        set choice {}
        set choice_delay -1
        set choice_faster {}
        set previous_arrival {}
        foreach point [get_property [lindex $current 0] points] {
          set pin [get_property $point pin]
          set arrival [get_property $point arrival]
          set delay [expr {$previous_arrival eq {} ? 0 : $arrival - $previous_arrival}]
          set previous_arrival $arrival
          if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
          }
          set pin_name [get_property $pin full_name]
          set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
          set faster [faster_flavour $block $name $guarded $next_flavour]
          if {$faster ne {} && $delay > $choice_delay} {
            set choice $name
            set choice_delay $delay
            set choice_faster $faster
          }
        }
        if {$choice eq {}} {
          break
        }
        set inst [$block findInst $choice]
        if {![dict exists $original $choice]} {
          dict set original $choice [[$inst getMaster] getName]
        }
        replace_cell [get_cells $choice] $choice_faster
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

# The next faster flavour of a cell that may be exchanged, or nothing: a cell on a guarded hold
# path, a macro, a clock gate or a cell already at SLVT is kept.
proc faster_flavour {block name guarded next_flavour} {
  if {[dict exists $guarded $name]} {
    return {}
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    return {}
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavour]} {
    return {}
  }
  set faster [get_lib_cells -quiet */$base[dict get $next_flavour $flavour]]
  if {[llength $faster] == 0} {
    return {}
  }
  return [lindex $faster 0]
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
