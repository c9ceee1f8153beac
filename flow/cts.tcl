set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage cts
source flow/$level.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
read_timing
read_sdc $::env(SDC_FILE)
set_estimate_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MEMORY CLOCK PINS
# The tree builder gives memories a macro tree of their own, which arrives well before the
# registers. Their clock pins are taken off the root net here and hung on the register tree below.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# The tree builder stopped with CTS-0118, finding no physical master for its CKINVDC dummy load,
# although the LEF has one. It builds without dummy loads.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load

# Walks from a clock net back through buffers and gates to the clock port that drives it.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [[$iterm getInst] findITerm A]
        if {$upstream eq "NULL"} {
          set upstream [[$iterm getInst] findITerm CLK]
        }
      }
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}

# Walks from a clock net back through buffers alone to the net that a clock gate, a port or other
# logic drives: the clock that the net carries, gated or not.
proc clock_source {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# REGISTER LEAVES
# A memory is hung only on a leaf that carries its own clock. The nearest leaf of the same port
# can sit behind a clock gate, and a memory clocked there loses every cycle in which that gate is
# off (run repacker-7).
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      lappend leaves [list $inst [clock_port $input] [[clock_source $input] getId]]
      break
    }
  }
}

# MEMORY CLOCK BUFFERS
# A memory clock pin loads about 25 fF, as much as a whole leaf of registers, so it is not added to
# a leaf net. It gets a buffer of its own beside the macro, driven from the net that feeds the
# nearest register leaf buffer, so it arrives with that leaf.
set memory_buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set memory_buffers {}
foreach entry $memory_clock_pins {
  lassign $entry iterm root
  set domain [clock_port $root]
  set source [[clock_source $root] getId]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign $leaf inst port leaf_source
    if {$port ne $domain || $leaf_source != $source} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "cts: no register leaf of $domain for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  set name clkbuf_memory_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $memory_buffer_master $name]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  lappend memory_buffers $buffer
}
global_connect

# CLOCK LEGALIZATION
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency to every register and memory clock pin at the slow corner, with the late derate, in ps.
proc sink_latency {} {
  global memory_clock_pins
  set sinks [all_registers -edge_triggered -clock_pins]
  foreach entry $memory_clock_pins {
    set iterm [lindex $entry 0]
    lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set count 0
  set sum 0.0
  set low 1e9
  set high 0.0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  return [list [expr {$sum / $count}] $low $high $count]
}

# LATENCY TARGET
# Every partition is built to the same mean sink latency, so the top sees one figure at all of them
# and balances its own flops to it. A tree that comes out shorter is padded with buffers at its root.
if {[info exists clock_latency_target]} {
  set clock_net [[[$block findBTerm clk] getNet] getName]
  set clock_bbox [[$block findBTerm clk] getBBox]
  set clock_x [expr {([$clock_bbox xMin] + [$clock_bbox xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set clock_y [expr {([$clock_bbox yMin] + [$clock_bbox yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set padding 0
  while {1} {
    lassign [sink_latency] mean low high count
    puts [format "CLOCK padding %d buffers, mean latency %.1f ps (%.1f to %.1f), target %.1f ps" \
      $padding $mean $low $high $clock_latency_target]
    if {$padding == 0} {
      set step 0.0
    } else {
      set step [expr {($mean - $first_mean) / $padding}]
    }
    if {$padding == 0} {
      set first_mean $mean
    }
    if {$mean + $step / 2 >= $clock_latency_target || $padding >= 20} {
      break
    }
    insert_buffer -buffer_cell $clock_padding_buffer -net $clock_net \
      -location [list $clock_x $clock_y] -buffer_name clock_pad_$padding -net_name clock_pad_net
    incr padding
    estimate_parasitics -placement
  }
  if {$mean > $clock_latency_target + 10} {
    puts [format "WARNING cts: mean latency %.1f ps exceeds the target of %.1f ps" $mean $clock_latency_target]
  }
  detailed_placement
  estimate_parasitics -placement
}

# CLOCK REPORT
lassign [sink_latency] mean low high count
puts [format "CLOCK sinks %d, latency at slow mean %.1f, min %.1f, max %.1f, spread %.1f ps" \
  $count $mean $low $high [expr {$high - $low}]]
report_clock_skew
report_clock_latency

# PORT BUDGETS
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at the fast corner while setup holds at the slow one.
# Hold keeps 10 ps in hand, because hold inside a block reads 4 to 6 ps worse in flat timing.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
lassign [sink_latency] mean low high count
puts [format "CLOCK after repair, latency at slow mean %.1f, min %.1f, max %.1f ps" $mean $low $high]

write_db $::env(OUTPUT)
