package require json

set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage route
source flow/$level.tcl
source flow/libraries.tcl
source eco/flow/${level}_eco.tcl
source eco/flow/swap_paths.tcl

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
  return NULL
}

# CELLS OF THE MODULE
# Only the cells that synthesis gave the module count as inside it. Repair buffers placed later
# carry the module's prefix too, but belong to the nets they buffer.
set module_start [string first "module $eco_module\(" $netlist_text]
set module_end [string first "\nendmodule" $netlist_text $module_start]
if {$module_start < 0 || $module_end < 0} {
  error "eco: no module $eco_module in $::env(ECO_FROZEN_NETLIST)"
}
set module_text [string range $netlist_text $module_start $module_end]
set module_cells {}
foreach {match name} [regexp -all -inline -line {^  \S+ (\S+)\s+\($} $module_text] {
  dict set module_cells "$eco_instance/[string trimleft $name \\]" 1
}

proc inside {inst} {
  return [dict exists $::module_cells [$inst getName]]
}

# Synthesis joins two outputs of one function by a buffer (for example merge_mask from check_mask),
# and repair may later remove it and leave the loads of both on one net.
set output_buffers {}
foreach {match from to} [regexp -all -inline {BUF\w+ \S+ \(\s*\.A\(([^()]*)\),\s*\.Y\(([^()]*)\)\s*\);} $module_text] {
  dict set output_buffers $to $from
}

proc port_tokens {expression} {
  set tokens {}
  foreach token [split [string trim $expression " {}\n"] ,] {
    set token [string trim $token]
    if {$token ne ""} {
      lappend tokens $token
    }
  }
  return $tokens
}

set connections {}
foreach {match port expression} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $instance_text] {
  set tokens [port_tokens $expression]
  set width [llength $tokens]
  for {set position 0} {$position < $width} {incr position} {
    dict set connections $port [expr {$width - 1 - $position}] [lindex $tokens $position]
  }
}

set port_nets {}
dict for {port bits} $connections {
  dict for {index token} $bits {
    set net [find_net $token]
    if {$net eq "NULL"} {
      set bit [expr {[dict size $bits] > 1 ? "$port\[$index\]" : $port}]
      if {![dict exists $output_buffers $bit]
          || ![regexp {^(\w+)(?:\[(\d+)\])?$} [dict get $output_buffers $bit] -> source source_index]} {
        error "eco: net [string trimleft $token \\] of $eco_instance is not in the database"
      }
      set net [find_net [dict get $connections $source [expr {$source_index eq "" ? 0 : $source_index}]]]
      if {$net eq "NULL"} {
        error "eco: net [string trimleft $token \\] of $eco_instance is not in the database"
      }
    }
    dict set port_nets $port $index $net
  }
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

# TIMING BEFORE THE ECO
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# INCREMENTAL ROUTE
# The global router follows every edit, and reroutes only the nets that they touch. It runs with
# unlimited capacity:
# read from a routed database it saw the loaded guides as overflowed, and on a trial with 2,028
# touched nets its maze rounds had not ended after ten minutes. The detailed router resolves the
# few crossings that the ECO's nets add.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -infinite_cap

# CUTS
# Each changed output keeps its frozen driver and the loads inside the module. The loads outside
# move to a new net, which the ECO logic drives. Repair buffers on a frozen output can feed loads
# on both sides, so the search goes through them to the loads, and buffers left with no load are
# swept later.
set tree_buffers {}
proc outside_loads {net} {
  global touched tree_buffers
  dict set touched [$net getName] $net
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [inside $inst]} {
      continue
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend loads {*}[outside_loads [$output getNet]]
        }
      }
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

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
      set net [odb::dbNet_create $block "$eco_prefix.${port}_[expr {$index - 1}]"]
      dict set changed_nets $bit $net
      dict set bit_nets $bit $net
    }
    set changed_net [dict get $changed_nets $bit]
    foreach iterm [outside_loads $frozen_net] {
      $iterm disconnect
      $iterm connect $changed_net
    }
    lappend cuts $frozen_net $changed_net
    lappend cut_names [$frozen_net getName] $changed_net
  }
}
foreach net [dict values $changed_nets] {
  if {[llength [$net getITerms]] == 0} {
    error "eco: the frozen nets of [$net getName] have no load outside $eco_instance"
  }
}

# CELLS
set added {}
dict for {name cell} [dict get $logic cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "eco: no cell [dict get $cell type] in the libraries"
  }
  set inst [odb::dbInst_create $block $master "$eco_prefix.[string trimleft $name {\\$}]"]
  lappend added $inst
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "eco: $name/$pin is tied to a constant"
    }
    if {![dict exists $bit_nets $bit]} {
      set net [odb::dbNet_create $block "$eco_prefix._${bit}_"]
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
lappend queue {*}$tree_buffers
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
  if {[$block findNet $frozen_name] eq "NULL" && [string match "$eco_prefix.*" [$changed_net getName]]} {
    dict unset touched [$changed_net getName]
    $changed_net rename $frozen_name
    dict set touched $frozen_name $changed_net
  }
}
puts "ECO [llength $removed] frozen cells swept"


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
# A new cell starts at the centre of the cells that it connects to over nets of up to 16 pins,
# and the legalizer then moves only new cells. Synthesis kept the align module's cells together,
# but placement spread them over about 56 by 28 um, so each bit's gate goes beside its own driver
# and loads. Held inside the room on bank-15, the gates left the worst path 70 ps worse
# after a repair that resized 641 frozen cells; beside their bits they leave it as it was. The room
# takes the cells that connect to no placed cell.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc start_location {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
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
  return [list [expr {$x / $count}] [expr {$y / $count}]]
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

# Fill comes out only around the cells that the legalizer must place, 2.5 um each way and two rows
# up and down, so the frozen wires keep the fill that they were routed beside.
proc clear_fill {instances} {
  global block
  set reach_x 2500
  set reach_y 540
  set rows {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $reach_y}] [list $x $y]
  }
  set removed 0
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$fill getBBox]
    set row [expr {[$box yMin] / $reach_y}]
    set hit 0
    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
      if {![dict exists $rows $near]} {
        continue
      }
      foreach point [dict get $rows $near] {
        lassign $point x y
        if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x
            && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      odb::dbInst_destroy $fill
      incr removed
    }
  }
  puts "ECO $removed fill cells removed around [llength $instances] cells"
}

# Every frozen cell is LOCKED while the legalizer runs, and PLACED again after it.
proc legalize {} {
  global block frozen_instances
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_instances $name] && [$inst getPlacementStatus] eq "PLACED"} {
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
clear_fill $added
legalize

# FAN-OUT TREES
# An input that the ECO logic shares among more than fanout_limit new gates (the select, one net
# to all 256 gates, spread as wide as the module) gets a balanced buffer tree before repair. The
# loads are split in halves across the longer side of their box until each group is small enough,
# and each group's buffer starts at the group's centroid; the buffers are grouped the same way up
# to one root on the frozen net. Left to repair_design, the select was driven through a chain of
# four BUFx16f, about 270 ps.
proc split_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [concat [centre [$iterm getInst]] [list $iterm]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_groups [lrange $sorted $half end] $limit]]
}

proc group_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
foreach cell [list $fanout_buffer $fanout_upper_buffer] {
  if {[$db findMaster $cell] eq "NULL"} {
    error "eco: no cell $cell in the libraries"
  }
}
set tree_cells {}
foreach net [lsort -unique [dict values $bit_nets]] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [dict exists $added_names [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $fanout_limit} {
    continue
  }
  set load_count [llength $sinks]
  set levels 0
  while {[llength $sinks] > 1} {
    set next {}
    foreach group [split_groups $sinks $fanout_limit] {
      set index [llength $tree_cells]
      set cell [expr {$levels == 0 ? $fanout_buffer : $fanout_upper_buffer}]
      set buffer [odb::dbInst_create $block [$db findMaster $cell] "$eco_prefix.fanout_$index"]
      set group_net [odb::dbNet_create $block "$eco_prefix.fanout_net_$index"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      $buffer setLocation {*}[group_centroid $group]
      $buffer setPlacementStatus PLACED
      lappend tree_cells $buffer
      dict set touched [$group_net getName] $group_net
      lappend next [$buffer findITerm A]
    }
    set sinks $next
    incr levels
  }
  puts "ECO fan-out tree on [$net getName]: $load_count loads, $levels levels, at most $fanout_limit loads a buffer"
}
puts "ECO [llength $tree_cells] fan-out buffers added"
lappend added {*}$tree_cells
clear_fill $tree_cells
legalize

# SLEW MEND OF THE FROZEN BANK
# The signed-off bank breaks the slew limit on one net only, which a placement buffer (a BUFx24)
# drives to 146 gates at the block-ack entries (run bank-16: 45 pins at SS, worst 0.3295 ns; no
# Liberty or SDC limit bounded its fan-out). Since the detailed route runs again anyway, the ECO
# mends it: a frozen net with more than mend_fanout_limit loads keeps its driver for one group of
# loads, and each other group gets a copy of a mend_buffer driven from the driver's own input, at
# the group's centroid. The path keeps its number of stages. The mend buffers count as added cells.
set mend_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $mend_fanout_limit || $driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {![string match BUF* $driver_master] || [$driver_inst isDoNotTouch]} {
    error "eco: mend: net [$net getName] has [llength $loads] loads behind $driver_master, no buffer to copy"
  }
  set source [[$driver_inst findITerm A] getNet]
  set groups [split_groups $loads $mend_group_size]
  foreach group [lrange $groups 1 end] {
    set index [llength $mend_cells]
    set buffer [odb::dbInst_create $block [$db findMaster $mend_buffer] "$eco_prefix.mend_$index"]
    set group_net [odb::dbNet_create $block "$eco_prefix.mend_net_$index"]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $group_net
    # The buffer starts on the load nearest the group's centroid, in a row, since the centroid of a
    # group on both sides of a memory lies on the memory (DPL-0036 on the first trial).
    lassign [group_centroid $group] centre_x centre_y
    set best {}
    foreach iterm $group {
      lassign [centre [$iterm getInst]] load_x load_y
      set distance [expr {abs($load_x - $centre_x) + abs($load_y - $centre_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance {*}[[$iterm getInst] getLocation]]
      }
    }
    $buffer setLocation [lindex $best 1] [lindex $best 2]
    $buffer setPlacementStatus PLACED
    lappend mend_cells $buffer
    dict set touched [$group_net getName] $group_net
  }
  dict set touched [$net getName] $net
  dict set touched [$source getName] $source
  puts "ECO mend on [$net getName]: [llength $loads] loads behind $driver_master, [llength $groups] groups of at most $mend_group_size"
}
puts "ECO [llength $mend_cells] mend buffers added"
if {[llength $mend_cells] > 0} {
  lappend added {*}$mend_cells
  clear_fill $mend_cells
  legalize
}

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
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [string match "$eco_prefix.*" [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend kept_nets $net
}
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
# A frozen cell keeps its footprint, so that it can stay LOCKED: a new size is taken back, and
# only its threshold flavour, which has the same layout outline, is kept.
set repair_cells {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repair_cells $inst
    continue
  }
  set original [dict get $before $name]
  set master [$inst getMaster]
  if {$original eq [$master getName]} {
    continue
  }
  if {![dict exists $frozen_instances $name]} {
    continue
  }
  set frozen_master [$db findMaster $original]
  if {[$master getWidth] != [$frozen_master getWidth]} {
    regexp {^(.*_ASAP7_75t_)(?:R|L|SL)$} $original -> base
    regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
    set flavoured [$db findMaster $base$flavour]
    if {$flavoured eq "NULL" || [$flavoured getWidth] != [$frozen_master getWidth]} {
      set flavoured $frozen_master
    }
    $inst swapMaster $flavoured
  }
  if {[[$inst getMaster] getName] ne $original} {
    lappend resized "$name $original [[$inst getMaster] getName]"
  }
}

clear_fill $repair_cells
legalize

# Threshold swaps keep every pin shape, so only the nets of new cells are routed again.
set repair_nets {}
foreach inst $repair_cells {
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

# TIMING AT GLOBAL ROUTE
# The ECO is judged here, on the incremental global route's wires, and its own paths get the
# threshold swap.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set eco_names [lmap inst [concat $added $repair_cells] {$inst getName}]
set swapped [swap_eco_paths $eco_names $swap_margin $hold_guard $swap_passes]
dict for {name master} $swapped {
  if {[dict exists $frozen_instances $name]} {
    set resized [lsearch -all -inline -not -glob $resized "$name *"]
    lappend resized "$name $master [[[$block findInst $name] getMaster] getName]"
  }
}
puts "ECO [dict size $swapped] cells swapped on the ECO's paths, [llength $resized] frozen cells resized in all"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set eco_pins [get_pins -of_objects [get_cells $eco_names]]
report_checks -path_delay max -through $eco_pins -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -through $eco_pins -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -through $eco_pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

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

# CHANGES
set report [open $build/5_1_eco_changes.txt w]
foreach inst [concat $added $repair_cells] {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $report "removed $line"
}
foreach line $resized {
  puts $report "resized $line"
}
close $report

write_db $::env(OUTPUT)
