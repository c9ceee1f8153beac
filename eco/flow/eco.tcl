package require json

set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage route
source flow/$level.tcl
source flow/libraries.tcl
source eco/flow/${level}_eco.tcl

read_db $::env(INPUT)
read_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_estimate_rc
set_dont_use $dont_use_cells
set db [ord::get_db]
set block [ord::get_db_block]
set build [file dirname $::env(OUTPUT)]

set frozen_instances {}
foreach inst [$block getInsts] {
  dict set frozen_instances [$inst getName] 1
}

# PORTS OF THE CHANGED MODULE
# The frozen synthesis netlist names the net on every port bit of the kept module. The router
# flattened the module, so these names are the only link between its ports and the database.
set handle [open $::env(ECO_FROZEN_NETLIST)]
set netlist_text [read $handle]
close $handle
set start [string first "$eco_module \\$eco_instance " $netlist_text]
if {$start < 0} {
  error "eco: no instance $eco_instance of $eco_module in $::env(ECO_FROZEN_NETLIST)"
}
set finish [string first ");\n" $netlist_text $start]
set instance_text [string range $netlist_text $start $finish]

proc find_net {token} {
  global block
  set escaped [string match "\\\\*" $token]
  set name [string trimleft $token \\]
  set quoted [string map {[ \\[ ] \\]} $name]
  set names [expr {$escaped ? [list $quoted $name] : [list $name $quoted]}]
  foreach candidate $names {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: net $name of $::eco_instance is not in the database"
}

set port_nets {}
foreach {match port expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $instance_text] {
  set tokens {}
  foreach token [split [string trim $expression " {}\n"] ,] {
    set token [string trim $token]
    if {$token ne ""} {
      lappend tokens $token
    }
  }
  set width [llength $tokens]
  for {set position 0} {$position < $width} {incr position} {
    dict set port_nets $port [expr {$width - 1 - $position}] [find_net [lindex $tokens $position]]
  }
}

proc inside {inst} {
  return [string match "$::eco_instance/*" [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# ECO LOGIC
set handle [open $::env(ECO_NETLIST)]
set eco_netlist [json::json2dict [read $handle]]
close $handle
set logic [dict get $eco_netlist modules $eco_logic_module]

set bit_nets {}
set touched {}
set cuts {}
set cut_names {}
set passed_through 0
dict for {port description} [dict get $logic ports] {
  if {[dict get $description direction] ne "input"} {
    continue
  }
  set source [regsub {^frozen_} $port {}]
  set index 0
  foreach bit [dict get $description bits] {
    if {![dict exists $port_nets $source $index]} {
      error "eco: $eco_logic_module input $port\[$index\] has no port $source\[$index\] on $eco_instance"
    }
    set net [dict get $port_nets $source $index]
    dict set bit_nets $bit $net
    dict set touched [$net getName] $net
    incr index
  }
}

# INCREMENTAL ROUTE
# Fill comes out first, so that the room's free sites are open again. The global router then
# follows every edit, and reroutes only the nets that they touch. It runs with unlimited capacity:
# read from a routed database it saw the loaded guides as overflowed, and on a trial with 2,028
# touched nets its maze rounds had not ended after ten minutes. The detailed router resolves the
# few crossings that the ECO's nets add.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -infinite_cap

# CUTS
# Each changed output keeps its frozen driver and the loads inside the module. The loads outside
# move to a new net, which the ECO logic drives.
set changed_nets {}
dict for {port description} [dict get $logic ports] {
  if {[dict get $description direction] ne "output"} {
    continue
  }
  set index 0
  foreach bit [dict get $description bits] {
    set frozen_net [dict get $port_nets $port $index]
    incr index
    if {[dict exists $bit_nets $bit] && ![dict exists $changed_nets $bit]} {
      if {[dict get $bit_nets $bit] ne $frozen_net} {
        error "eco: $eco_logic_module output [$frozen_net getName] is another port's net"
      }
      incr passed_through
      continue
    }
    set driver [driver_of $frozen_net]
    if {$driver eq "NULL" || ![inside [$driver getInst]]} {
      error "eco: [$frozen_net getName] is not driven from inside $eco_instance"
    }
    if {[llength [$frozen_net getBTerms]] > 0} {
      error "eco: [$frozen_net getName] reaches a port of the level"
    }
    # Two changed outputs with one function share the changed net.
    if {![dict exists $changed_nets $bit]} {
      set net [odb::dbNet_create $block "$eco_prefix/$port\[[expr {$index - 1}]\]"]
      dict set changed_nets $bit $net
      dict set bit_nets $bit $net
    }
    set changed_net [dict get $changed_nets $bit]
    foreach iterm [$frozen_net getITerms] {
      if {[inside [$iterm getInst]] || [$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      $iterm disconnect
      $iterm connect $changed_net
    }
    dict set touched [$frozen_net getName] $frozen_net
    lappend cuts $frozen_net $changed_net
    lappend cut_names [$frozen_net getName] $changed_net
  }
}
foreach net [dict values $changed_nets] {
  if {[llength [$net getITerms]] == 0} {
    error "eco: the frozen nets of [$net getName] have no load outside $eco_instance"
  }
}

# A buffer that repair put on a cut net must not carry the changed value back into the module.
proc check_buffers {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[inside $inst]} {
      error "eco: a load of [$net getName] inside $::eco_instance is behind a buffer"
    }
    if {$depth < 4 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          check_buffers [$output getNet] [expr {$depth + 1}]
        }
      }
    }
  }
}
foreach {frozen_net changed_net} $cuts {
  check_buffers $changed_net 0
}

# CELLS
set added {}
dict for {name cell} [dict get $logic cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "eco: no cell [dict get $cell type] in the libraries"
  }
  set inst [odb::dbInst_create $block $master "$eco_prefix/[string trimleft $name {\\$}]"]
  lappend added $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "eco: $name/$pin is tied to a constant"
    }
    if {![dict exists $bit_nets $bit]} {
      set net [odb::dbNet_create $block "$eco_prefix/_${bit}_"]
      dict set bit_nets $bit $net
    }
    set net [dict get $bit_nets $bit]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}
puts "ECO [llength $added] cells added, [expr {[llength $cuts] / 2}] outputs cut, $passed_through passed through"

# SWEEP
# A frozen cell whose outputs no longer reach a load is removed, and so in turn are the cells
# that fed only it.
set removed {}
set queue {}
foreach {frozen_net changed_net} $cuts {
  lappend queue [[driver_of $frozen_net] getInst]
}
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$inst getName} name] || ![dict exists $frozen_instances $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    continue
  }
  set dead 1
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend outputs $net
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set dead 0
      }
    } else {
      lappend inputs $net
    }
  }
  if {!$dead} {
    continue
  }
  lappend removed "$name [$master getName]"
  dict unset frozen_instances $name
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset touched [$net getName]
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    dict set touched [$net getName] $net
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend queue [$driver getInst]
    }
  }
}

# A changed net takes over the name of a frozen net that was swept.
foreach {frozen_name changed_net} $cut_names {
  if {[$block findNet $frozen_name] eq "NULL" && [string match "$eco_prefix/*" [$changed_net getName]]} {
    dict unset touched [$changed_net getName]
    $changed_net rename $frozen_name
    dict set touched $frozen_name $changed_net
  }
}
puts "ECO [llength $removed] frozen cells swept"

set report [open $build/5_1_eco_changes.txt w]
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $report "removed $line"
}
close $report

# ECO ROOM
# The soft blockage closest below the room's macro.
set anchor [[$block findInst $eco_room_macro] getBBox]
set room NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [$box yMax] > [$anchor yMin]} {
    continue
  }
  if {[$box xMax] <= [$anchor xMin] || [$box xMin] >= [$anchor xMax]} {
    continue
  }
  if {$room eq "NULL" || [$box yMax] > [$room yMax]} {
    set room $box
  }
}
if {$room eq "NULL"} {
  error "eco: no ECO room below $eco_room_macro"
}
set room_box [list [$room xMin] [$room yMin] [$room xMax] [$room yMax]]
puts "ECO room [lmap value $room_box {expr {$value / 1000.0}}] um"

# PLACEMENT
# A new cell starts at the centre of the frozen cells that it connects to, held inside the room,
# and the legalizer then moves only new cells.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc start_location {inst placed} {
  global room_box
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [centre $neighbour] neighbour_x neighbour_y
      incr x $neighbour_x
      incr y $neighbour_y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  lassign $room_box left bottom right top
  set x [expr {min(max($x / $count, $left), $right - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y / $count, $bottom), $top - [[$inst getMaster] getHeight])}]
  return [list $x $y]
}

proc place_new {instances} {
  global frozen_instances room_box
  set placed $frozen_instances
  set waiting $instances
  while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
      set location [start_location $inst $placed]
      if {$location eq {}} {
        lappend next $inst
        continue
      }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
    # Cells that reach only other waiting cells start at the room's centre.
    if {[llength $next] == [llength $waiting]} {
      lassign $room_box left bottom right top
      foreach inst $next {
        $inst setLocation [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
        $inst setPlacementStatus PLACED
      }
      break
    }
    set waiting $next
  }
}

# Every frozen cell but those named in free is LOCKED while the legalizer runs, and PLACED again
# after it.
proc legalize {{free {}}} {
  global block frozen_instances
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_instances $name] && ![dict exists $free $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

place_new $added
legalize

# ROUTES OF TOUCHED NETS
proc clear_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
clear_wires [dict values $touched]
global_route -end_incremental -infinite_cap -congestion_report_file $build/5_1_eco_congestion.rpt

# Timing and repair use placement estimates, because the incremental global route gives no
# complete tree for every frozen net (RSZ-0074 in repair_design on the trial).
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
# Repair may size and buffer the ECO's cells and nets and the frozen cells on the nets that the ECO
# touched. Every other frozen cell and net is dont_touch, since repair otherwise takes up any
# frozen net that the placement estimate shows over a limit.
set boundary {}
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    dict set boundary [[$iterm getInst] getName] 1
  }
}
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_instances $name] && ![dict exists $boundary $name]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [string match "$eco_prefix/*" [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend kept_nets $net
}
set resized_names {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental -infinite_cap
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set repair_cells {}
set changed_cells {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repair_cells $inst
    lappend changed_cells $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
    if {[dict exists $frozen_instances $name]} {
      lappend resized "$name [dict get $before $name] [[$inst getMaster] getName]"
      dict set resized_names $name 1
    }
  }
}
legalize $resized_names
set repair_nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend repair_nets [$iterm getNet]
    }
  }
}
clear_wires [lsort -unique $repair_nets]
global_route -end_incremental -infinite_cap -congestion_report_file $build/5_1_eco_congestion_repair.rpt
puts "ECO repair added [llength $repair_cells] cells and resized [llength $resized] frozen cells"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# FILL
set fillers {}
foreach tag $threshold_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5 FILLER} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement

set report [open $build/5_1_eco_changes.txt a]
foreach inst $repair_cells {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $resized {
  puts $report "resized $line"
}
close $report

write_db $::env(OUTPUT)
