# ROUTE MEND
# A stage on the routed, swapped database of any level, before finish. It reroutes two kinds of
# sites that the detailed route leaves and that the router's own rules do not see or could not
# clear:
# - V1 corner spacing. The technology LEF gives V1 one spacing, 18 nm, and the router keeps it to
#   every cut, a cell's own V1 inside its pins included. The kit's layout rules ask 23 nm corner to
#   corner between two V1 cuts with M2 end caps (V1.S.2), so a routed VIA12 in line with a flop's
#   scan-enable V1 and 18 nm from its corner breaks the rule (run bank-16: the marker at
#   (95.08, 2.10) um; flow/v1_space.py finds 16 such cuts in that bank, 4 in repacker-10 and 1 at
#   top-9, where sign-off's deck ran only some of its windows). The nets at each site and around it
#   are routed again. A routed VIA12 stands only on a cell's pin, so while they are routed every V1
#   shape of every cell on those nets is a V1 obstruction grown by v1_keepout: the router keeps its
#   18 nm to that, which is 23 nm or more from the cell's own cut at a corner. (On bank-eco-3 the
#   first version obstructed only the 16 sites' own cuts, grown by 23 nm; it routed clean but its
#   rerouted scan-enable nets made 5 new sites at other flops.) The obstructions are removed before
#   the database is written, since they are no layout.
# - Violations that the route stage's passes left (5_route_drc.rpt): the nets that each names, and
#   the nets around it, are routed again (run repacker-10: two 3 nm shorts of signal wires to VDD on
#   M3 beside the west pins).
# The nets around a site are those of every placed cell within mend_reach_x and mend_reach_y of it,
# as in the probe on bank-eco-3 that moved the flagged cut 90 nm away and routed clean (runs,
# bank-eco-3 V1 probe). Power nets are never touched, and clock nets only where a site names them.
# A level with no site passes its database through unchanged.
set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage drt
source flow/$level.tcl
source flow/libraries.tcl

set v1_corner_spacing 23    ;# nm, the corner rule that sign-off's deck flags (V1.S.2)
set v1_keepout 5            ;# nm, the obstruction's growth around a cell's cut (18 + 5 nm)
set mend_reach_x 0.4        ;# um
set mend_reach_y 0.3        ;# um
# The repacker's sites lie in the band of its 888 link pins on the west edge, where the nets of the
# cells around a site were the load that kept its first two trials from converging (1,302 and 1,316
# violations after the first pass, with 89 nets): there only the nets that a site names are routed
# again.
if {$level eq "mre_repacker"} {
  set mend_reach_x 0.0
  set mend_reach_y 0.0
}
# Output paths (below) are mended on the repacker only: its outputs miss their budget because of
# where its inverters stand, and the ECO'd bank, which also runs this stage, must keep its cells.
set mend_outputs [expr {$level eq "mre_repacker"}]
# Slew (below) is repaired on the top only, where long wires between the partitions come out of
# extraction over Liberty's limit although the route stage repaired them on estimates.
set mend_slew [expr {$level eq "mre_top"}]
set mend_slew_limit 300     ;# ps, Liberty's 320 ps at SS less a margin
set mend_slew_buffer BUFx6f_ASAP7_75t_L
set mend_slew_nudge 3.0      ;# um, how far a buffer site on a block may move out across its edge
# Fan-out (below) is split on the bank only: the bank's flow leaves one placement buffer driving
# 146 gates at the block-ack entries (bank-16: 45 pins over Liberty's slew limit at SS), since
# neither Liberty nor the SDC bounds fan-out. The ECO stage splits the same net in the ECO'd bank
# (eco/flow/eco.tcl) with the same figures.
set mend_fanout [expr {$level eq "mre_bank"}]
set mend_fanout_limit 128     ;# loads; the bank's next largest net has 120
set mend_group_size 40
set mend_fanout_buffer BUFx12f_ASAP7_75t_L
set move_min 2.0            ;# um, a path cell nearer than this to its place is left
set hold_guard 25           ;# ps, an output with less hold slack is left, as in the swap stage
set mend_passes 14

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set build [file dirname $::env(OUTPUT)]
set route_report [expr {[info exists ::env(ROUTE_DRC)] ? $::env(ROUTE_DRC) : "$build/5_route_drc.rpt"}]
set db_per_um [$tech getDbUnitsPerMicron]
set def_per_um [$block getDefUnits]
proc from_def {value} {
  global db_per_um def_per_um
  return [expr {int(round($value * double($db_per_um) / $def_per_um))}]
}
proc um {value} {
  global db_per_um
  return [expr {int(round($value * $db_per_um))}]
}

# V1 SITES
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag $threshold_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
write_def $build/5_3_mend_in.def
exec python3 flow/v1_space.py --shapes $build/5_3_mend_shapes.txt $build/5_3_mend_in.def {*}$lefs \
  > $build/5_3_mend_v1.txt 2>@ stderr
file delete $build/5_3_mend_in.def
set handle [open $build/5_3_mend_v1.txt]
set v1_lines [split [string trim [read $handle]] \n]
close $handle
if {![string match "cuts * checked*" [lindex $v1_lines end]]} {
  error "mend: flow/v1_space.py gave no summary line"
}
puts "MEND V1 [lindex $v1_lines end]"

# Every placed cell's V1 shapes, by instance name without escapes, in database units.
set cell_cuts {}
set handle [open $build/5_3_mend_shapes.txt]
foreach line [split [string trim [read $handle]] \n] {
  if {[llength $line] != 5} {
    error "mend: unread shape line from flow/v1_space.py: $line"
  }
  lassign $line name x1 y1 x2 y2
  dict lappend cell_cuts [string map {\\ {}} $name] [list [from_def $x1] [from_def $y1] [from_def $x2] [from_def $y2]]
}
close $handle

# Each site: {x y net_name} in database units.
set sites {}
set v1 [$tech findLayer V1]
foreach line [lrange $v1_lines 0 end-1] {
  if {[llength $line] != 10} {
    error "mend: unread line from flow/v1_space.py: $line"
  }
  lassign $line net_name x y inst_name master x1 y1 x2 y2 distance
  if {$distance >= $v1_corner_spacing} {
    continue
  }
  lappend sites [list [from_def $x] [from_def $y] $net_name]
  puts "MEND V1 site: $net_name cut at ([expr {$x / double($def_per_um)}], [expr {$y / double($def_per_um)}]) um, $distance nm from a cut of $inst_name ($master)"
}
set v1_sites [llength $sites]

# ROUTE VIOLATIONS LEFT BY THE ROUTE STAGE
if {![file exists $route_report]} {
  error "mend: no route violation report at $route_report"
}
set handle [open $route_report]
set report_text [read $handle]
close $handle
set route_sites 0
foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report_text] {
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
    lappend names $name
  }
  set x [um [expr {($x1 + $x2) / 2.0}]]
  set y [um [expr {($y1 + $y2) / 2.0}]]
  foreach name [concat $names [list {}]] {
    lappend sites [list $x $y $name]
  }
  incr route_sites
  puts "MEND route site: ($x1, $y1) um, [join $names {, }]"
}
if {$route_sites != [regexp -all -line {^\s*violation type:} $report_text]} {
  error "mend: $route_report has violations that this stage could not read"
}

# NETS ROUTED AGAIN
proc find_net_named {name} {
  global block
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}
set unroute {}
set reach_x [um $mend_reach_x]
set reach_y [um $mend_reach_y]
foreach site $sites {
  lassign $site x y name
  if {$name ne ""} {
    set net [find_net_named $name]
    if {$net eq "NULL"} {
      error "mend: no net $name in the database"
    }
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set unroute [$net getName] $net
    }
    continue
  }
}
foreach site $sites {
  lassign $site x y
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $x + $reach_x || [$box xMax] < $x - $reach_x
        || [$box yMin] > $y + $reach_y || [$box yMax] < $y - $reach_y} {
      continue
    }
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set unroute [$net getName] $net
    }
  }
}

# RETRY AFTER DRT-1231
# The detailed route of a mended database can stop on DRT-1231 (a pin without an access point) at
# a pin next to the rerouted nets, as the ECO's route did (review row L26): on bank-eco-3 the first
# mend stopped so at lane_valid[3]_reg/SI. With MEND_RETRY_LOG naming the stopped run's log, the
# stage starts again from its input and also takes the wires off the nets of the pins that the log
# names. A log that names no pin stops the stage, so a retry never runs unchanged.
if {[info exists ::env(MEND_RETRY_LOG)]} {
  set handle [open $::env(MEND_RETRY_LOG)]
  set retry_text [read $handle]
  close $handle
  set retry_pins [lsort -unique [regexp -all -inline {DRT-1231\] Pin \S+ does not have access point} $retry_text]]
  if {[llength $retry_pins] == 0} {
    error "mend: $::env(MEND_RETRY_LOG) names no pin under DRT-1231"
  }
  foreach line $retry_pins {
    regexp {Pin (\S+) does not} $line -> name
    set slash [string last / $name]
    # The log escapes the brackets of a flattened name; the database may hold it either way.
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "mend: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "mend: no net on pin $name"
    }
    dict set unroute [[$iterm getNet] getName] [$iterm getNet]
    puts "MEND retry: wires of [[$iterm getNet] getName] taken off too (pin $name)"
  }
}

# CHANGED CELLS
# A cell that this stage moves, adds or resizes is legalised with every other cell locked: fill is
# taken out first and put back after, so that only the changed cells move. The nets on each of
# them are routed again, and their own V1 cuts move with them for the obstructions below.
# origins gives the location that a moved cell had before the stage placed it anew.
proc legalise_changed {names {origins {}}} {
  global block threshold_tags cell_cuts unroute
  if {[llength $names] == 0} {
    return
  }
  set before {}
  foreach name $names {
    if {[dict exists $origins $name]} {
      dict set before $name [dict get $origins $name]
    } else {
      dict set before $name [[$block findInst $name] getLocation]
    }
  }
  remove_fillers
  set status {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    }
  }
  set fillers {}
  foreach tag $threshold_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5 FILLER} {
      lappend fillers ${cell}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
  global_connect
  check_placement
  foreach name $names {
    set inst [$block findInst $name]
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x y
    set key [string map {\\ {}} $name]
    if {[dict exists $cell_cuts $key]} {
      set boxes {}
      foreach cut [dict get $cell_cuts $key] {
        lassign $cut x1 y1 x2 y2
        lappend boxes [list [expr {$x1 + $x - $x0}] [expr {$y1 + $y - $y0}] [expr {$x2 + $x - $x0}] [expr {$y2 + $y - $y0}]]
      }
      dict set cell_cuts $key $boxes
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set unroute [$net getName] $net
    }
  }
}

read_timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set input_spef $build/5_3_mend_input.spef
if {$mend_outputs || $mend_slew} {
  exec env INPUT=$::env(INPUT) OUTPUT=$input_spef openroad -no_init -no_splash -threads [thread_count] \
    -exit flow/extract.tcl -log $build/logs/5_3_mend_extract.log > /dev/null
  foreach corner $corners {
    read_spef -corner $corner $input_spef
  }
}

# OUTPUT PATHS OVER THEIR BUDGET
# On repacker-10 the rq_data outputs that miss their budget (sign-off: -7.3 ps at rq_data[79]) run
# from a register beside the west pins through an inverter and a port buffer, and the placer left
# the inverter up to 24 um from both (rq_data[79]: register at y = 105.8 um, inverter at 129.9,
# buffer at 108.3), in the crowded band of the link pins. Each inverter or buffer on such a path,
# other than the port's own buffer, is moved to the midpoint of the cell that drives it and the cell
# that it drives, legalised with every other cell locked, and its nets are routed again. The paths
# are read in the flow's own constraints, which ask more than sign-off's, on the extracted input.
# A moved cell keeps its nets, and the detailed router routes them again along their old global
# route guides (repacker-11: no violation, and every net routed).
# Where the path ends in an inverter that drives only the port's buffer, the pair is one inverter:
# the buffer is removed and the inverter takes its place beside the port and drives the port's net.
# The legaliser, with every other cell locked, could not bring such an inverter near its register
# in the band of the link pins (repacker-13: rq_data[12]'s inverter stood 14 um from its register
# and 11 um from the buffer after the move, and sign-off read the output at -1.6 ps).
set moved {}
set incremental 0
if {$mend_outputs} {
  # The paths are read whole before any other timing query, which would free them.
  set output_paths {}
  foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    # The cells of the path in order, from the register to the port's driver.
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    lappend output_paths [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $cells]
  }
  set targets {}
  set collapsed {}
  foreach output_path $output_paths {
    lassign $output_path port slack cells
    set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_ports $port]] 0] slack]
    if {$hold < $hold_guard} {
      puts "MEND output $port: hold slack [format %.1f $hold] ps under $hold_guard, left"
      continue
    }
    set count [llength $cells]
    if {$count >= 3} {
      set buffer [lindex $cells end]
      set inverter [lindex $cells end-1]
      set between [[$inverter findITerm Y] getNet]
      set port_net [[$buffer findITerm Y] getNet]
      if {[regexp {^BUF} [[$buffer getMaster] getName]] && [regexp {^INV} [[$inverter getMaster] getName]]
          && [llength [$between getITerms]] == 2 && [llength [$between getBTerms]] == 0
          && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 1} {
        dict set collapsed [$inverter getName] [list $inverter $buffer $between $port_net]
        puts "MEND output $port: [$inverter getName] ([[$inverter getMaster] getName]) takes the place of\
          [$buffer getName] ([[$buffer getMaster] getName]), slack [format %.1f $slack] ps"
        continue
      }
    }
    for {set i 1} {$i < [llength $cells] - 1} {incr i} {
      set inst [lindex $cells $i]
      if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set from [[lindex $cells [expr {$i - 1}]] getBBox]
      set to [[lindex $cells [expr {$i + 1}]] getBBox]
      set box [$inst getBBox]
      set x [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4 - [$box getDX] / 2}]
      set y [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4 - [$box getDY] / 2}]
      set distance [expr {hypot($x - [$box xMin], $y - [$box yMin]) / double($db_per_um)}]
      if {$distance < $move_min} {
        continue
      }
      dict set targets [$inst getName] [list $inst $x $y]
      puts "MEND output $port: [$inst getName] ([[$inst getMaster] getName]) [format %.1f $distance] um from its place, slack [format %.1f $slack] ps"
    }
  }
  set origins {}
  foreach {name entry} $collapsed {
    lassign $entry inverter buffer between port_net
    if {[dict exists $targets $name]} {
      dict unset targets $name
    }
    dict set moved $name [list $inverter {*}[$inverter getLocation]]
    dict set origins $name [$inverter getLocation]
    lassign [$buffer getLocation] x y
    set orient [$buffer getOrient]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    set output [$inverter findITerm Y]
    $output disconnect
    odb::dbNet_destroy $between
    $output connect $port_net
    $inverter setPlacementStatus PLACED
    $inverter setOrient $orient
    $inverter setLocation $x $y
  }
  foreach {name target} $targets {
    lassign $target inst x y
    dict set moved $name [list $inst {*}[$inst getLocation]]
    dict set origins $name [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
  }
  legalise_changed [dict keys $moved] $origins
  foreach {name entry} $moved {
    lassign $entry inst x0 y0
    lassign [$inst getLocation] x y
    puts "MEND output cell $name moved by ([expr {($x - $x0) / double($db_per_um)}], [expr {($y - $y0) / double($db_per_um)}]) um"
  }
  puts "MEND output paths: [dict size $moved] cells moved, [dict size $collapsed] of them into the place of a port buffer that was removed"
}

# ROUTE OF A NET
# The route of a net from a point at its driver to the farthest of some load pins, as a list of
# points in database units, read from the net's global route guides (see the slew mend below).
proc point_box_distance {x y box} {
  lassign $box level x1 y1 x2 y2
  set ddx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
  set ddy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
  return [expr {$ddx + $ddy}]
}

proc nearest_guide {x y boxes} {
  set best -1
  set best_distance 0
  set index 0
  foreach box $boxes {
    set distance [point_box_distance $x $y $box]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc box_centre {box} {
  lassign $box level x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

proc polyline_length {points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

# The shortest paths along a net's guides from the guide nearest its driver: a list of the guide
# boxes ({level x1 y1 x2 y2}), the distance of each from the driver's, and the guide before each.
proc net_paths {net driver} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [llength $boxes]
  if {$count == 0} {
    return {}
  }
  lassign $driver dx dy
  set source [nearest_guide $dx $dy $boxes]
  set distance [lrepeat $count Inf]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset distance $source 0.0
  for {set round 0} {$round < $count} {incr round} {
    set node -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && [lindex $distance $i] ne "Inf" &&
          ($node < 0 || [lindex $distance $i] < [lindex $distance $node])} {
        set node $i
      }
    }
    if {$node < 0} {
      break
    }
    lset done $node 1
    lassign [lindex $boxes $node] level x1 y1 x2 y2
    lassign [box_centre [lindex $boxes $node]] cx cy
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} {
        continue
      }
      lassign [lindex $boxes $i] other ox1 oy1 ox2 oy2
      if {abs($other - $level) > 1 || $ox1 > $x2 || $x1 > $ox2 || $oy1 > $y2 || $y1 > $oy2} {
        continue
      }
      lassign [box_centre [lindex $boxes $i]] ox oy
      set through [expr {[lindex $distance $node] + abs($ox - $cx) + abs($oy - $cy)}]
      if {[lindex $distance $i] eq "Inf" || $through < [lindex $distance $i]} {
        lset distance $i $through
        lset previous $i $node
      }
    }
  }
  return [list $boxes $distance $previous $source]
}

proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The distance of a pin along the guides from the driver, or Inf if the guides do not reach it.
proc pin_route_distance {paths pin} {
  lassign $paths boxes distance
  lassign [pin_centre $pin] x y
  return [lindex $distance [nearest_guide $x $y $boxes]]
}

# The route from the driver to the farthest of the pins, through the middle of each overlap of
# consecutive guides on the shortest path, as a list of points.
proc net_route {paths driver pins} {
  lassign $paths boxes distance previous source
  set target -1
  set target_point {}
  foreach pin $pins {
    lassign [pin_centre $pin] lx ly
    set node [nearest_guide $lx $ly $boxes]
    if {[lindex $distance $node] eq "Inf"} {
      continue
    }
    if {$target < 0 || [lindex $distance $node] > [lindex $distance $target]} {
      set target $node
      set target_point [list $lx $ly]
    }
  }
  if {$target < 0} {
    return {}
  }
  set path [list $target]
  while {[lindex $path 0] != $source} {
    set path [linsert $path 0 [lindex $previous [lindex $path 0]]]
  }
  set points [list $driver]
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $boxes [lindex $path [expr {$i - 1}]]] l1 ax1 ay1 ax2 ay2
    lassign [lindex $boxes [lindex $path $i]] l2 bx1 by1 bx2 by2
    set x [expr {(max($ax1, $bx1) + min($ax2, $bx2)) / 2.0}]
    set y [expr {(max($ay1, $by1) + min($ay2, $by2)) / 2.0}]
    lappend points [list $x $y]
  }
  lappend points $target_point
  return $points
}

# The point halfway along a route, or the nearest point to it along the route that lies off every
# block, searched in steps of a micron. A point on a block within mend_slew_nudge of its edge is
# moved out across that edge by a micron: the guides run along a partition's edge in the rows that
# its outline touches (top-11: net5020 along u_repacker's south edge, 0.2 um inside its outline).
proc containing_block {x y block_boxes} {
  foreach block_box $block_boxes {
    lassign $block_box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $block_box
    }
  }
  return {}
}

proc off_blocks {x y block_boxes} {
  global db_per_um mend_slew_nudge
  set box [containing_block $x $y $block_boxes]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x1 y1 x2 y2
  set reach [expr {$mend_slew_nudge * $db_per_um}]
  set candidates {}
  foreach {edge_distance nx ny} [list \
      [expr {$x - $x1}] [expr {$x1 - $db_per_um}] $y \
      [expr {$x2 - $x}] [expr {$x2 + $db_per_um}] $y \
      [expr {$y - $y1}] $x [expr {$y1 - $db_per_um}] \
      [expr {$y2 - $y}] $x [expr {$y2 + $db_per_um}]] {
    if {$edge_distance <= $reach} {
      lappend candidates [list $edge_distance $nx $ny]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate edge_distance nx ny
    if {[containing_block $nx $ny $block_boxes] eq ""} {
      return [list $nx $ny]
    }
  }
  return {}
}

proc route_point {points at} {
  set walked 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$walked + $step >= $at && $step > 0} {
      # Along x first, then y, as the Manhattan length counts them.
      set left [expr {$at - $walked}]
      if {$left <= abs($x2 - $x1)} {
        return [list [expr {$x1 + ($x2 > $x1 ? $left : -$left)}] $y1]
      }
      set left [expr {$left - abs($x2 - $x1)}]
      return [list $x2 [expr {$y1 + ($y2 > $y1 ? $left : -$left)}]]
    }
    set walked [expr {$walked + $step}]
  }
  return [lindex $points end]
}

proc route_site {points block_boxes} {
  global db_per_um
  set length [polyline_length $points]
  set half [expr {$length / 2.0}]
  for {set offset 0.0} {$offset <= $half} {set offset [expr {$offset + $db_per_um}]} {
    foreach at [list [expr {$half - $offset}] [expr {$half + $offset}]] {
      set site [off_blocks {*}[route_point $points $at] $block_boxes]
      if {$site ne ""} {
        return [list {*}$site $at]
      }
    }
  }
  return {}
}

# SLEW ON EXTRACTED WIRES
# At top-9 three pins came out of extraction over Liberty's 320 ps at SS (transfer_pulse_reg/D at
# 441 ps, the end of a 155 um wire from a BUFx12f), although the route stage repairs slew to 250 ps
# on global-route estimates. The resizer cannot repair them here: it buffers on its own estimates,
# which see no violation (on top-9 repair_design found 7 slew violations on the extracted wires and
# added nothing). So each net with load pins over mend_slew_limit on the extracted input gets one
# buffer on its route, halfway between its driver and the middle of those loads, driving them; the
# buffer is legalised as above and both nets routed again.
if {$mend_slew} {
  set_max_transition $mend_slew_limit [current_design]
  set report $build/5_3_mend_slew.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set over {}
  foreach line [split [read $handle] \n] {
    if {[llength $line] < 2 || [lindex $line end] ne "(VIOLATED)"} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    # A partition's pin is left: on top-9 the buffer's new net to u_repacker/fc_data[313] (307.7 ps)
    # could only reach the pin through the partition's blockage, and the route kept 6 shorts there.
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      puts "MEND slew: [lindex $line 0] is a partition's pin, left: $line"
      continue
    }
    dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    puts "MEND slew: [lindex $line 0] over $mend_slew_limit ps: $line"
  }
  close $handle
  # The new nets have no global route guide, which the detailed router needs: the global router
  # follows the edits from here and routes the touched nets once their wires are off (below), with
  # unlimited capacity, as in the ECO stage.
  if {[dict size $over] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental -infinite_cap
    set incremental 1
  }
  set block_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added {}
  set index 0
  dict for {net_name pins} $over {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "mend: net $net_name has [llength $driver] drivers"
    }
    set driver_box [[sta::sta_to_db_pin $driver] getBBox]
    set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
    set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]
    # The buffer goes halfway along the net's own route from its driver to the farthest of those
    # loads, off every block. The route is read from the net's global route guides as a graph: two
    # guides on the same or adjacent layers are joined where their boxes touch, the shortest path
    # runs from the guide nearest the driver to the guide nearest each load (distances between box
    # centres), and the route is the line through the middles of the overlaps of consecutive guides
    # on that path. (At the midpoint of driver and loads, a net that ran round u_repacker got its
    # buffer on the partition; at the guide centre whose Manhattan distances to driver and loads
    # were most nearly equal, top-11's buffer on net5020 stood 28 um beyond the driver, 78 um from
    # its loads on the far side, and their slew rose from 324 to 433 ps at sign-off.)
    set paths [net_paths [sta::sta_to_db_net [get_nets $net_name]] [list $dx $dy]]
    set route {}
    if {$paths ne ""} {
      set route [net_route $paths [list $dx $dy] $pins]
    }
    if {[llength $route] < 2} {
      puts "MEND slew: $net_name has no global route from its driver to its loads, left"
      continue
    }
    set site [route_site $route $block_boxes]
    if {$site eq ""} {
      puts "MEND slew: $net_name has no point on its route off the blocks, left"
      continue
    }
    lassign $site x y at
    # The buffer drives every load beyond it on the route, not only those over the limit: on top-11
    # net5085's buffer took two of nine loads at the end of its 210 um route, and the seven left on
    # the driver's net rose from under 0.30 to 0.35 ns at sign-off. A partition's pin stays on the
    # driver's net, as above.
    set beyond {}
    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      if {$load in $pins} {
        continue
      }
      if {[[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock]} {
        continue
      }
      set distance [pin_route_distance $paths $load]
      if {$distance ne "Inf" && $distance >= $at} {
        lappend beyond $load
      }
    }
    puts [format "MEND slew: %s route %.1f um from its driver at (%.1f, %.1f) to its farthest load at (%.1f, %.1f), %d more loads beyond its middle" \
      $net_name [expr {[polyline_length $route] / double($db_per_um)}] [expr {$dx / $db_per_um}] \
      [expr {$dy / $db_per_um}] [expr {[lindex $route end 0] / double($db_per_um)}] \
      [expr {[lindex $route end 1] / double($db_per_um)}] [llength $beyond]]
    set pins [concat $pins $beyond]
    set x [expr {$x / $db_per_um}]
    set y [expr {$y / $db_per_um}]
    set name mend_slew_buffer_$index
    insert_buffer -buffer_cell $mend_slew_buffer -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name mend_slew_net_$index
    # The tool may rename the buffer: it is the new driver of the first load.
    set new_driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    set name [get_full_name [get_cells -of_objects $new_driver]]
    lappend added $name
    puts [format "MEND slew: %s on %s at (%.1f, %.1f) um, driving %d pins" $name $net_name $x $y [llength $pins]]
    incr index
  }
  legalise_changed $added
  puts "MEND slew: [llength $added] buffers added"
}

# FAN-OUT
# A net with more than mend_fanout_limit loads, driven by a buffer, keeps its driver for one group
# of loads; each other group, split in halves along the longer side of the loads' spread down to
# mend_group_size, gets a mend_fanout_buffer driven from the driver's own input and placed on the
# group's load nearest its centroid (a group's centroid can lie on a memory), then legalised with
# every other cell locked. The path keeps its number of stages, as in the ECO stage.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [concat [inst_centre [$iterm getInst]] [list $iterm]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_groups [lrange $sorted $half end] $limit]]
}

if {$mend_fanout} {
  set split_added {}
  set db [ord::get_db]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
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
    if {[llength $loads] <= $mend_fanout_limit || $driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {![string match BUF* $driver_master]} {
      error "mend: net [$net getName] has [llength $loads] loads behind $driver_master, no buffer to copy"
    }
    if {!$incremental} {
      set_routing_layers -signal $signal_layers -clock $clock_layers
      global_route -start_incremental -infinite_cap
      set incremental 1
    }
    set source [[$driver_inst findITerm A] getNet]
    set groups [split_groups $loads $mend_group_size]
    foreach group [lrange $groups 1 end] {
      set index [llength $split_added]
      set name mend_fanout_buffer_$index
      set buffer [odb::dbInst_create $block [$db findMaster $mend_fanout_buffer] $name]
      set group_net [odb::dbNet_create $block mend_fanout_net_$index]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $group_net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [inst_centre [$iterm getInst]] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      set best {}
      foreach iterm $group {
        lassign [inst_centre [$iterm getInst]] load_x load_y
        set distance [expr {abs($load_x - $centre_x) + abs($load_y - $centre_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance {*}[[$iterm getInst] getLocation]]
        }
      }
      $buffer setLocation [lindex $best 1] [lindex $best 2]
      $buffer setPlacementStatus PLACED
      lappend split_added $name
    }
    # The driver's net loses its far loads: its wires are taken off and routed again.
    dict set unroute [$net getName] $net
    puts "MEND fanout: [$net getName] [llength $loads] loads behind $driver_master, [llength $groups] groups of at most $mend_group_size"
  }
  if {[llength $split_added] > 0} {
    global_connect
    legalise_changed $split_added
  }
  puts "MEND fanout: [llength $split_added] buffers added"
}
file delete $input_spef

# V1 obstructions over the cuts of every cell on a net that is routed again.
set keepout_cells {}
foreach net [dict values $unroute] {
  foreach iterm [$net getITerms] {
    dict set keepout_cells [string map {\\ {}} [[$iterm getInst] getName]] 1
  }
}
set grow [um [expr {$v1_keepout / 1000.0}]]
set obstructions {}
foreach name [dict keys $keepout_cells] {
  if {![dict exists $cell_cuts $name]} {
    continue
  }
  foreach box [dict get $cell_cuts $name] {
    lassign $box x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $v1 [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
      [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  }
}
set cleared 0
foreach net [dict values $unroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "MEND $v1_sites V1 sites, $route_sites route sites, [llength $obstructions] V1 obstructions on [dict size $keepout_cells] cells, wires of $cleared nets taken off"
if {$incremental} {
  global_route -end_incremental -infinite_cap -congestion_report_file $build/5_3_mend_congestion.rpt
}

set count_file [open $build/5_3_mend_violations.txt w]
if {$cleared == 0} {
  puts $count_file "no site to mend: the database is passed through"
  close $count_file
  write_db $::env(OUTPUT)
  exit
}

# DETAILED ROUTE
set_estimate_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/5_3_mend_drc.rpt -droute_end_iter $mend_passes -verbose 1
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

set drc_count 0
if {[file exists $build/5_3_mend_drc.rpt]} {
  set handle [open $build/5_3_mend_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
} else {
  error "mend: no violation report at $build/5_3_mend_drc.rpt"
}
puts $count_file "$drc_count detailed routing violations after the mend's route ($v1_sites V1 sites, $route_sites route sites, $cleared nets)"
close $count_file
puts "MEND route violations $drc_count"
if {$drc_count > 0} {
  puts "WARNING: mend: $drc_count detailed routing violations remain, see $build/5_3_mend_drc.rpt"
}
if {![design_is_routed]} {
  error "mend: the design has unrouted nets"
}
write_db $::env(OUTPUT)

# The V1 sites left after the mend, for the log; sign-off judges the layout.
write_def $build/5_3_mend_out.def
exec python3 flow/v1_space.py $build/5_3_mend_out.def {*}$lefs > $build/5_3_mend_v1_after.txt 2>@ stderr
file delete $build/5_3_mend_out.def
set handle [open $build/5_3_mend_v1_after.txt]
set after [split [string trim [read $handle]] \n]
close $handle
set left 0
foreach line [lrange $after 0 end-1] {
  if {[lindex $line 9] < $v1_corner_spacing} {
    incr left
    puts "WARNING: mend: V1 site left: $line"
  }
}
puts "MEND V1 sites left under $v1_corner_spacing nm: $left"
# Timing is read on the extracted layout by the finish stage. (A global-route estimate here read
# the moved cells' nets as unrouted, EST-0026, and on repacker-11 the session then ended with a
# non-zero status and no message after its last report.)
