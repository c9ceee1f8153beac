package require json

# LIMIT
# The ECO may change at most 3% of the signed-off bank's instances (Specification, ECO).
set limit_pct 3.0

proc read_report {path} {
  if {![file readable $path]} {
    error "eco_instances: cannot read $path"
  }
  set handle [open $path]
  set report [json::json2dict [read $handle]]
  close $handle
  return $report
}

proc figure {report name path} {
  if {![dict exists $report figures $name]} {
    error "eco_instances: $path has no figure $name"
  }
  set value [dict get $report figures $name]
  if {![string is integer -strict $value]} {
    error "eco_instances: figure $name in $path is not a count ($value)"
  }
  return $value
}

# SIGN-OFF FIGURES
# The bank's instances are its placed_cells, which leave out fill, decap and taps. The ECO's
# changes are the [frozen] figures of its own run against the signed-off database, which leave
# out fill.
set frozen_report [read_report $::env(FROZEN_REPORT)]
set eco_report [read_report $::env(ECO_REPORT)]
set instances [figure $frozen_report placed_cells $::env(FROZEN_REPORT)]
if {$instances <= 0} {
  error "eco_instances: the signed-off bank has no placed cells"
}
set counted {}
foreach name {cells_added cells_removed cells_resized} {
  dict set counted $name [figure $eco_report $name $::env(ECO_REPORT)]
}
set moved [figure $eco_report cells_moved $::env(ECO_REPORT)]

# DATABASES
# The same changes are found by instance name in both databases and sorted by kind, so that
# fill and taps are shown apart and the sign-off figures are checked against them.
proc kind {master} {
  switch -glob [$master getType] {
    CORE_SPACER {return fill}
    CORE_WELLTAP -
    ENDCAP* {return tap}
    default {return logic}
  }
}

proc instances_of {path} {
  if {![file readable $path]} {
    error "eco_instances: cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set result [$inst getName] [list [$master getName] [kind $master]]
  }
  odb::dbDatabase_destroy $db
  return $result
}

set frozen_instances [instances_of $::env(FROZEN_ODB)]
set eco_instances [instances_of $::env(ECO_ODB)]

proc count {kind change} {
  global found
  dict set found $kind $change [expr {[dict get $found $kind $change] + 1}]
}

set found {}
foreach kind {logic fill tap} {
  foreach change {added removed resized} {
    dict set found $kind $change 0
  }
}
dict for {name entry} $eco_instances {
  lassign $entry master kind
  if {![dict exists $frozen_instances $name]} {
    count $kind added
  } elseif {[lindex [dict get $frozen_instances $name] 0] ne $master} {
    count $kind resized
  }
}
dict for {name entry} $frozen_instances {
  if {![dict exists $eco_instances $name]} {
    count [lindex $entry 1] removed
  }
}

# REPORT
puts [format "%-10s %10s %10s %10s" kind added removed resized]
foreach kind {logic fill tap} {
  puts [format "%-10s %10d %10d %10d" $kind {*}[dict values [dict get $found $kind]]]
}
puts [format "%-10s %10d %10d %10d" sign-off {*}[dict values $counted]]
puts "frozen cells moved $moved"

set total [tcl::mathop::+ {*}[dict values $counted]]
set share [expr {100.0 * $total / $instances}]
set allowed [expr {int(floor($instances * $limit_pct / 100.0))}]
puts [format "ECO instances %d (added, removed and resized cells, fill and taps left out) of %d in the signed-off bank: %.2f%%, limit %.1f%% (%d)" \
  $total $instances $share $limit_pct $allowed]

set failed 0
foreach change {added removed resized} {
  set own [dict get $found logic $change]
  set reported [dict get $counted cells_$change]
  if {$own != $reported} {
    puts "FAIL cells $change: sign-off counts $reported and the databases show $own logic cells"
    set failed 1
  }
}
if {[dict get $found tap added] + [dict get $found tap removed] + [dict get $found tap resized] > 0} {
  puts "FAIL the ECO changed taps"
  set failed 1
}
if {$total > $allowed} {
  puts "FAIL the ECO changes $total instances, over the limit of $allowed"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS"
