set mode $::env(MODE)
set corner $::env(CORNER)
set signoff_root build/signoff
if {[info exists ::env(SIGNOFF_ROOT)]} {
  set signoff_root $::env(SIGNOFF_ROOT)
}
set output_dir build/flat_timing
if {[info exists ::env(OUTPUT_DIR)]} {
  set output_dir $::env(OUTPUT_DIR)
}
file mkdir $output_dir
set summary [open $output_dir/${mode}_$corner.txt w]
fconfigure $summary -buffering line
set failures 0

proc note {line} {
  global summary
  puts "FLAT $line"
  puts $summary $line
}

proc fail {line} {
  global failures
  note "FAIL $line"
  incr failures
}

proc finish {} {
  global summary failures mode corner
  if {$failures} {
    note "FLAT TIMING FAIL $mode $corner: $failures failed"
  } else {
    note "FLAT TIMING PASS $mode $corner"
  }
  close $summary
  exit [expr {$failures > 0}]
}

if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "mode $mode or corner $corner is unknown"
  finish
}

# LIBRARIES
# Every memory of both levels is timed by its Liberty, and the partitions by their netlists.
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set build_root build
set level_macros {fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64 fakeram7_256x34}
source flow/libraries.tcl
set spef_corner [dict get $corner_tag $corner]

foreach file [corner_libraries $corner] {
  if {![file readable $file]} {
    fail "Liberty $file is missing"
    continue
  }
  read_liberty $file
}

# NETLISTS
# Each level's sign-off folder is named after its configuration. After the late change the bank's
# is mre_bank_eco and the top's mre_top_eco (FLAT_BANK and FLAT_TOP), with the same module names.
set levels {mre_bank mre_repacker mre_top}
set run_of [dict create mre_bank mre_bank mre_repacker mre_repacker mre_top mre_top]
if {[info exists ::env(FLAT_BANK)]} {
  dict set run_of mre_bank $::env(FLAT_BANK)
}
if {[info exists ::env(FLAT_TOP)]} {
  dict set run_of mre_top $::env(FLAT_TOP)
}
note "sign-off folders: [join [lmap level $levels {dict get $run_of $level}] {, }] under $signoff_root"
foreach level $levels {
  set netlist $signoff_root/[dict get $run_of $level]/layout/final.v
  if {![file readable $netlist]} {
    fail "netlist $netlist is missing"
    continue
  }
  read_verilog $netlist
}
if {[catch {link_design mre_top} message]} {
  fail "mre_top does not link: $message"
  finish
}

set unlinked 0
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
    if {$unlinked < 10} {
      note "unlinked instance [get_full_name $inst] of [get_property $inst ref_name]"
    }
    incr unlinked
  }
}
if {$unlinked} {
  fail "$unlinked instances have no Liberty cell or netlist"
}

# PARTITION INSTANCES
set partitions {}
foreach inst [get_cells *] {
  set reference [get_property $inst ref_name]
  if {$reference in {mre_bank mre_repacker}} {
    lappend partitions [list [get_full_name $inst] $reference]
  }
}
set instance_names [lsort [lmap entry $partitions {lindex $entry 0}]]
if {$instance_names ne {u_bank0 u_bank1 u_bank2 u_bank3 u_repacker}} {
  fail "partition instances are {$instance_names}, expected u_bank0 to u_bank3 and u_repacker"
}

# PARASITICS
# The SPEF is read once before the constraints, so the reference registers of the port budgets are
# chosen on real loads, and again after them, because set_load in the SDC is timed wrongly until then.
set spef_files [list [list "" $signoff_root/[dict get $run_of mre_top]/parasitics/$spef_corner.spef]]
foreach entry $partitions {
  lassign $entry inst reference
  lappend spef_files [list $inst $signoff_root/[dict get $run_of $reference]/parasitics/$spef_corner.spef]
}
set spef_found {}
foreach entry $spef_files {
  lassign $entry inst file
  if {[file readable $file]} {
    lappend spef_found $entry
  } else {
    fail "SPEF $file for [expr {$inst eq "" ? "mre_top" : $inst}] is missing"
  }
}

proc read_parasitics {} {
  global spef_found
  foreach entry $spef_found {
    lassign $entry inst file
    if {$inst eq ""} {
      read_spef $file
    } else {
      read_spef -path $inst $file
    }
  }
}

read_parasitics

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/mre_top.sdc
set_propagated_clock [all_clocks]
read_parasitics

# ANNOTATION
# Macro outputs that drive nothing (unused register file bits) carry no parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    note "$partial drivers are partly annotated"
    break
  }
  if {!$in_list || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    if {$unannotated < 10} {
      note "unannotated driver [string trim $line]"
    }
    incr unannotated
  }
}
if {$unannotated} {
  fail "$unannotated loaded nets have no parasitics"
} else {
  note "every loaded net is annotated"
}

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set line [format "%s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $mode $corner $setup $setup_tns $hold $hold_tns]
if {$setup < 0 || $hold < 0} {
  fail $line
} else {
  note "PASS $line"
}
report_checks -path_delay max -group_path_count 5 -format end > $output_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $output_dir/${mode}_${corner}_hold.rpt
report_checks -path_delay max -fields {slew capacitance} -digits 1 >> $output_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -fields {slew capacitance} -digits 1 >> $output_dir/${mode}_${corner}_hold.rpt

# CLOCKED REGISTERS
# A register without a clock has no check into or out of it, so every scan flop must see a clock edge
# in both modes, behind a clock gate too.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set unclocked_flops 0
foreach flop $scan_flops {
  set arrival [get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    if {$unclocked_flops < 10} {
      note "no clock at [get_full_name $flop]/CLK"
    }
    incr unclocked_flops
  }
}
set clocked_flops [expr {[llength $scan_flops] - $unclocked_flops}]
set line "$clocked_flops of [llength $scan_flops] scan flops receive a clock"
if {[llength $scan_flops] == 0 || $unclocked_flops} {
  fail $line
} else {
  note "PASS $line"
}

# CLOCK TREE
# Insertion and skew are judged in func, where their limits apply.
if {$mode eq "func"} {
  set sinks [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [get_cells -hierarchical *] {
    if {![string match fake* [get_property $inst ref_name]]} {
      continue
    }
    foreach name {clk rclk wclk} {
      set pin [get_pins -quiet [get_full_name $inst]/$name]
      if {$pin ne ""} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  set latest ""
  set earliest ""
  set unclocked 0
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
  }
  if {$unclocked} {
    fail "$unclocked clock pins of clk receive no clock"
  }
  if {$latest eq ""} {
    fail "no clock pin of clk has an arrival"
  } else {
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set line [format "insertion %.1f ps at %s (limit 595), earliest %.1f ps at %s, over %d pins" \
      $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1] [dict size $sinks]]
    if {$insertion > 595.0} {
      fail $line
    } else {
      note "PASS $line"
    }
    set line [format "skew %.1f ps (limit 100)" $skew]
    if {$skew > 100.0} {
      fail $line
    } else {
      note "PASS $line"
    }
  }
}

# CLOCK SLEW
set sdc_file [open constraints/mre_top.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc_text]} {
  fail "the SDC limits clock-path slew, which this script does not measure yet"
} else {
  note "the SDC sets no clock-path transition limit, so clock slew is not judged here"
}

finish
