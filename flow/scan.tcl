set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set stage scan
source flow/$level.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# SDFH has CLK, D and QN like DFFHQN, plus SE and SI, so odb cannot swap the master in place. Each
# flop is rebuilt as its scan twin at the same spot and under the same name. Both have only QN, so
# every chain inverts from one flop to the next.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive flavour]} {
    continue
  }
  set instance_name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${instance_name}_scan]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  lassign [$inst getLocation] x y
  $scan setLocation $x $y
  $scan setOrient [$inst getOrient]
  $scan setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan rename $instance_name
  lappend flops $scan
}

# Supply pins of the new cells join the grid's nets.
global_connect

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin reaches back through buffers and clock gates.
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
      break
    }
    set inst [$driver getInst]
    set upstream [$inst findITerm CLK]
    if {$upstream eq "NULL"} {
      set upstream [$inst findITerm A]
    }
    if {$upstream eq "NULL"} {
      break
    }
    set net [$upstream getNet]
  }
  return ""
}

# CHAIN ELEMENTS
# An element is a flop or a stitched chain of a hardened partition: {weight x y input output name}.
# Partitions have core-clock chains only.
set elements [dict create]
foreach inst $flops {
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_domains $domain]} {
    error "scan: [$inst getName] is clocked from '$domain', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend elements $domain [list 1 $x $y [$inst findITerm SI] [$inst findITerm QN] [$inst getName]]
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set chain_file $build_root/$master/scan_chains.txt
  if {![[$inst getMaster] isBlock] || ![file exists $chain_file]} {
    continue
  }
  set file [open $chain_file]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line index length
    set input [$inst findITerm scan_in\[$index\]]
    set x [[$input getBBox] xMin]
    set y [[$input getBBox] yMin]
    dict lappend elements clk [list $length $x $y $input [$inst findITerm scan_out\[$index\]] [$inst getName]/$index]
  }
  close $file
}

# STITCHING BY LOCATION
# Elements are taken in horizontal bands, alternating west and east, and cut into chains of equal
# weight, so every chain covers one compact region.
set band [expr {20 * 270}]
proc snake_order {list band} {
  set keyed {}
  foreach element $list {
    lassign $element weight x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $element]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A tie cell left driving nothing once a chain takes over its net is removed with the net.
proc drop_dangling_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set report [open [file dirname $::env(OUTPUT)]/scan_chains.txt w]
dict for {domain chains} $scan_domains {
  if {![dict exists $elements $domain]} {
    error "scan: no flops in domain $domain"
  }
  set ordered [snake_order [dict get $elements $domain] $band]
  set total 0
  foreach element $ordered {
    incr total [lindex $element 0]
  }

  set count [llength $chains]
  set chain_index 0
  set filled 0
  set members [dict create]
  foreach element $ordered {
    set share [expr {double($total) * ($chain_index + 1) / $count}]
    if {$filled >= $share && $chain_index < $count - 1} {
      incr chain_index
    }
    dict lappend members [lindex $chains $chain_index] $element
    incr filled [lindex $element 0]
  }

  dict for {chain list} $members {
    # A synchronizer's first stage must not end a chain, or the crossing check sees the scan path
    # as an unsynchronized capture.
    set last [lindex $list end]
    if {[string match $synchronizer_first_stage [lindex $last 5]]} {
      set list [linsert [lrange $list 0 end-1] end-1 $last]
    }

    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    foreach element $list {
      lassign $element weight x y input output
      set old [$input getNet]
      $input connect $previous
      drop_dangling_ties $old
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_link_${chain}_$length]
        $output connect $previous
      }
      incr length $weight
    }

    # The output port leaves its tie cell for the last element of the chain.
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    drop_dangling_ties $old
    puts $report "$chain $length"
    puts "SCAN chain $chain ($domain): $length flops"
  }
}
close $report

write_db $::env(OUTPUT)
