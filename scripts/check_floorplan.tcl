set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage check
source flow/$level.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# INSTANCES
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![$master isFiller]} {
    lappend cells $inst
  }
}

# UTILIZATION
# The specification's figure is standard-cell area over the core area that the macros leave free,
# taps excluded, for the cells of the synthesized netlist (flops as their scan twins). Buffers and
# resized cells that placement and repair add come on top: taps, repair and the tree are known to
# add 7 to 10 points once timing is met, so the placed figure may not exceed the target by more.
set inserted {^(place|load_slew|wire|rebuffer|split|clone|hold|input|output|max_length|fanout|clkbuf|clkload|delay)[0-9]}
set core [$block getCoreArea]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set netlist_area 0.0
set placed_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {![regexp $inserted [$inst getName]]} {
    set netlist_area [expr {$netlist_area + $area}]
  }
}
set free_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]] - $macro_area}]
set starting [expr {$netlist_area / $free_area}]
set placed [expr {$placed_area / $free_area}]
puts [format "utilization %.1f%% of netlist cells, %.1f%% placed, free area %.1f um2" \
  [expr {100 * $starting}] [expr {100 * $placed}] $free_area]
if {[info exists target_utilization]} {
  # The outlines are frozen, so a netlist that grows after the freeze can leave the target. Such a
  # miss counts as open only while signoff/pending lists it under floorplan_utilization.
  if {abs($starting - $target_utilization) > 0.01} {
    set message [format "netlist utilization %.1f%%, target %.0f%% within 1 point" [expr {100 * $starting}] [expr {100 * $target_utilization}]]
    set listed 0
    if {[file exists signoff/pending]} {
      set handle [open signoff/pending]
      foreach line [split [read $handle] \n] {
        if {[lindex [split [string trim $line]] 0] eq "floorplan_utilization"} {
          set listed 1
        }
      }
      close $handle
    }
    if {$listed} {
      puts "OPEN $message (signoff/pending, floorplan_utilization)"
    } else {
      fail $message
    }
  }
  if {$placed > $target_utilization + 0.10} {
    fail [format "placed utilization %.1f%% is more than 10 points over %.0f%%" [expr {100 * $placed}] [expr {100 * $target_utilization}]]
  }
}

# MACROS
foreach inst $macros {
  set name [$inst getName]
  set expected ""
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern $name]} {
      set expected $orientation
    }
  }
  if {$expected eq ""} {
    fail "macro $name has no planned orientation"
  } elseif {[$inst getOrient] ne $expected} {
    fail "macro $name is [$inst getOrient], planned $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
foreach {pattern orientation} $macro_orientations {
  set matched 0
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      incr matched
    }
  }
  if {!$matched} {
    fail "planned macro $pattern is missing"
  }
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keepout]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "$intruders cells inside the [format %.2f $macro_halo] um halo of [$inst getName]"
  }
}

# CHANNELS
# Partitions side by side leave at most the planned channel between them.
if {[info exists channel_limit]} {
  set partitions {}
  foreach inst $macros {
    if {![string match fake* [[$inst getMaster] getName]]} {
      lappend partitions $inst
    }
  }
  foreach a $partitions {
    set box [$a getBBox]
    set nearest ""
    foreach b $partitions {
      set other [$b getBBox]
      if {$a eq $b || [$other xMin] < [$box xMax] || [$other yMin] >= [$box yMax] || [$box yMin] >= [$other yMax]} {
        continue
      }
      set gap [um [expr {[$other xMin] - [$box xMax]}]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    if {$nearest ne "" && $nearest > $channel_limit} {
      fail [format "channel east of %s is %.2f um, limit %.1f" [$a getName] $nearest $channel_limit]
    }
  }
}

# PINS
set die [$block getDieArea]
set pin_layers [dict create left $pin_layers_horizontal right $pin_layers_horizontal bottom $pin_layers_vertical top $pin_layers_vertical]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin $name on $layer, planned $supply_pin_layer"
        }
        continue
      }
      set edge ""
      foreach {pattern side} $pin_edges {
        if {$edge eq "" && [string match $pattern $name]} {
          set edge $side
        }
      }
      set on [dict create \
        left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
      if {$edge eq ""} {
        fail "port $name has no planned edge"
      } elseif {![dict get $on $edge]} {
        fail "port $name is not on the $edge edge"
      } elseif {$layer ni [dict get $pin_layers $edge]} {
        fail "port $name on $layer, planned [dict get $pin_layers $edge]"
      }
    }
  }
}

# ROUTING LAYERS
# The flow's settings are held to the specification's limits, and nothing in the database may sit above them.
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits_text -> limit_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits_text -> limit_supply]} {
  fail "signoff/$level.limits.toml gives no routing layers"
} else {
  set signal_top [lindex [split $signal_layers -] 1]
  if {$signal_top ne $limit_layer || $top_routing_layer ne $limit_layer} {
    fail "signal layers $signal_layers and top layer $top_routing_layer, limit $limit_layer"
  }
  if {[layer_number [lindex [split $clock_layers -] 1]] > [layer_number $limit_layer]} {
    fail "clock layers $clock_layers reach above $limit_layer"
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [$wire getShapes]
    if {[llength $shapes]} {
      foreach shape $shapes {
        if {[$shape isVia]} {
          continue
        }
        if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $limit_layer]} {
          fail "net [$net getName] is routed above $limit_layer"
          break
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $limit_supply]} {
          fail "supply [$net getName] has a wire on [$layer getName], limit $limit_supply"
          break
        }
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through SI and QN, across buffers, and every
# flop of the level is on exactly one chain of its own clock domain.

# The input port that a pin reaches back through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set upstream [$inst findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$inst findITerm A]
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

set unstitched 0
set flops [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr unstitched
  } elseif {[string match SDF* $master]} {
    dict set flops [$inst getName] 0
  }
}
if {$unstitched} {
  fail "$unstitched flops are not scan flops"
}

# Scan enable may reach the flops through the buffers that repair puts on its net.
dict for {name seen} $flops {
  if {[clock_root [[$block findInst $name] findITerm SE]] ne "scan_en"} {
    fail "scan enable of $name does not come from scan_en"
    break
  }
}

# The next chain element on a net: a flop's SI, a partition's scan_in, or the chain's own output
# port, looked for through buffers that repair may have added.
proc next_element {net output depth} {
  if {$net eq $output} {
    return [list end ""]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $iterm]
    }
    if {[string match scan_in* $pin] && [[$inst getMaster] isBlock]} {
      return [list partition $iterm]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_element [[$inst findITerm Y] getNet] $output [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set partition_chain_length [dict create]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set chain_file $build_root/$master/scan_chains.txt
  if {[string match fake* $master] || [dict exists $partition_chain_length $master]} {
    continue
  }
  if {![file exists $chain_file]} {
    fail "no chain list for partition $master"
    continue
  }
  set file [open $chain_file]
  foreach line [split [string trim [read $file]] \n] {
    dict set partition_chain_length $master [lindex $line 0] [lindex $line 1]
  }
  close $file
}

# A synchronizer's second stage takes D from the first stage's QN through inverters and buffers
# alone.
proc follows_stage {first second} {
  set data [[$second findITerm D] getNet]
  set nets [list [[$first findITerm QN] getNet]]
  foreach depth {0 1 2 3 4} {
    set next {}
    foreach net $nets {
      if {$net eq $data} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

set lengths [dict create]
dict for {domain chains} $scan_domains {
  foreach chain $chains {
    set input [$block findBTerm scan_in\[$chain\]]
    set output [$block findBTerm scan_out\[$chain\]]
    if {$input eq "NULL" || $output eq "NULL"} {
      fail "chain $chain has no scan_in or scan_out port"
      continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set broken ""
    while {$net ne [$output getNet]} {
      set step [next_element $net [$output getNet] 0]
      if {$step eq ""} {
        set broken "chain breaks after [expr {$last eq {} ? {scan_in} : $last}]"
        break
      }
      lassign $step kind iterm
      if {$kind eq "end"} {
        break
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {$kind eq "flop"} {
        if {[dict get $flops $name]} {
          set broken "$name is on two chains"
          break
        }
        if {$synchronizer_first_stage ne "" && [string match $synchronizer_first_stage $last]
            && ![follows_stage [$block findInst $last] $inst]} {
          set broken "synchronizer stage $last is followed by $name, not by its second stage"
          break
        }
        dict set flops $name 1
        if {[clock_root [$inst findITerm CLK]] ne $domain} {
          set broken "$name is not clocked from $domain"
          break
        }
        set net [[$inst findITerm QN] getNet]
        set last $name
        incr length
      } else {
        set pin [[$iterm getMTerm] getName]
        regexp {\[([0-9]+)\]} $pin -> index
        set net [[$inst findITerm scan_out\[$index\]] getNet]
        set last $name/$pin
        incr length [dict get $partition_chain_length [[$inst getMaster] getName] $index]
      }
    }
    if {$broken ne ""} {
      fail "chain $chain: $broken"
      continue
    }
    if {$synchronizer_first_stage ne "" && [string match $synchronizer_first_stage $last]} {
      fail "chain $chain ends on synchronizer stage $last"
    }
    puts "chain $chain ($domain): $length flops"
    dict lappend lengths $domain $length
  }
}
dict for {name seen} $flops {
  if {!$seen} {
    fail "flop $name is on no chain"
    break
  }
}
# Chains are balanced within each clock domain, since the ring domain has a chain of its own.
dict for {domain list} $lengths {
  if {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] > 0.02 * [tcl::mathfunc::max {*}$list] + 1} {
    fail "$domain chain lengths $list differ by more than 2%"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
