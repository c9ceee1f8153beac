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

# Each memory clock pin joins the leaf net of the nearest clock buffer of its own clock, found by
# walking from the buffer's input back to a clock port.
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
      lappend leaves [list $inst [clock_port [[$inst findITerm A] getNet]]]
      break
    }
  }
}

foreach entry $memory_clock_pins {
  lassign $entry iterm root
  set domain [clock_port $root]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst port
    if {$port ne $domain} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$inst findITerm Y]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $domain for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect [$best getNet]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# CLOCK LEGALIZATION
detailed_placement

# PORT BUDGETS
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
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

write_db $::env(OUTPUT)
