# RETRY AFTER DRT-1231
# The detailed route of a patched, routed database can stop on DRT-1231 (a pin without an access
# point) at a pin whose net the ECO did not touch, where the net's old wires block the access that
# its new neighbours leave. This script reads the stopped route's log, takes the wires off the net
# of each pin that the log names, and writes the database again for a second route. It fails when
# the log names no pin or a pin that the database lacks, so that a retry never runs unchanged.
set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage drt
source flow/$level.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set handle [open $::env(ROUTE_LOG)]
set text [read $handle]
close $handle
set names {}
foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
  lappend names $pin
}
set names [lsort -unique $names]
if {[llength $names] == 0} {
  error "unroute: $::env(ROUTE_LOG) names no pin under DRT-1231"
}
set cleared 0
foreach name $names {
  # The log escapes the brackets of a flattened name; the database may hold it either way.
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "unroute: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "unroute: no pin for $name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "unroute: pin $name has no net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
    puts "unroute: wires of [$net getName] taken off (pin $name)"
  }
}
puts "unroute: [llength $names] pins named, wires of $cleared nets taken off"
write_db $::env(OUTPUT)
