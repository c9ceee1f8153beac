set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage place
source flow/$level.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
read_timing
set block [ord::get_db_block]

# CONSTRAINTS
# A constraint that names nothing stops the run, because sign-off would reject it later.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|matched no)} $sdc_log line]} {
  error "place: constraint matches nothing: $line"
}

set_estimate_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set step $::env(PLACE_STEP)
if {$step eq "global"} {
  # ENTRY CHECKS
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set setup_log [utl::teeStringEnd]
  if {[regexp -line {unconstrained endpoints?} $setup_log line]} {
    error "place: $line"
  }

  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "place: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "place: macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "place: macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }

  # GLOBAL PLACEMENT
  # Routability is judged at global route. With the routability mode on as well, the bank's
  # inflation and its timing buffers stalled the placer at 19% overflow.
  global_placement -timing_driven -density $place_density

  # OUTPUT REGISTERS
  # An output must leave within 150 ps of the clock, too little for a wire across the block, so a
  # register that drives an output port directly or through the port buffer and an inverter is
  # moved to its pin with them. Legalization after the scan stage settles them.
  set core [$block getCoreArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set cells {}
    foreach depth {0 1 2} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isBlock]} {
        set cells {}
        break
      }
      lappend cells $driver
      set master [[$driver getMaster] getName]
      if {[string match DFF* $master]} {
        break
      }
      if {![regexp {^(INV|BUF)} $master]} {
        set cells {}
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {![llength $cells] || ![string match DFF* [[[lindex $cells end] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach cell $cells {
      $cell setLocation $x $y
    }
    incr moved
  }
  puts "PLACE output registers moved to their pins: $moved"
}

if {$step eq "detail"} {
  # PORT BUFFERS
  # Every switching input gets a buffer of its own at its pin, so that a partition's input is one
  # known load (in runs bank-9, repacker-7 and top-4 most inputs went straight to flops). Outputs
  # already leave through buffers, and a second one cost the repacker's rq_data 25 ps of its
  # 150 ps budget. The clock ports are left to the tree, and scan_en, held by case analysis,
  # already drives only the scan stage's enable tree.
  buffer_ports -inputs
  # REPAIR
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  # A level may repair here with a margin (see flow/mre_repacker.tcl).
  if {![info exists place_setup_margin]} {
    set place_setup_margin 0
  }
  repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100

  # LEGALIZATION
  detailed_placement
  optimize_mirroring
  check_placement
}

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUTPUT)
