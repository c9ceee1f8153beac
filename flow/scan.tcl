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

# SYNCHRONIZERS
# The two stages of a synchronizer go on a chain as one element, first stage then second, so the
# crossing check still sees a clean pair and no chain ends on a first stage. The second stage is
# the flop whose D the first stage's QN reaches through inverters and buffers alone.
proc stage_after {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  foreach depth {0 1 2 3 4 5 6 7} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(INV|BUF)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "scan: no second stage after synchronizer flop [$flop getName]"
}

set paired [dict create]
if {$synchronizer_first_stage ne ""} {
  foreach inst $flops {
    if {[string match $synchronizer_first_stage [$inst getName]]} {
      set second [stage_after $inst]
      [$second findITerm SI] connect [[$inst findITerm QN] getNet]
      dict set paired [$inst getName] $second
      dict set paired [$second getName] ""
    }
  }
}

foreach inst $flops {
  set name [$inst getName]
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_domains $domain]} {
    error "scan: $name is clocked from '$domain', which has no chains"
  }
  lassign [$inst getLocation] x y
  if {![dict exists $paired $name]} {
    dict lappend elements $domain [list 1 $x $y [$inst findITerm SI] [$inst findITerm QN] $name]
  } elseif {[dict get $paired $name] ne ""} {
    set second [dict get $paired $name]
    dict lappend elements $domain [list 2 $x $y [$inst findITerm SI] [$second findITerm QN] [$second getName]]
  }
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
# A net left with no load and no port loses its drivers: tie cells, and the buffers or inverters
# that synthesis put between a tie and an output port, whose input nets are then dropped in turn.
# Left in place, such a buffer keeps a net of the port's name, which write_verilog gives as a
# second driver of the port.
proc drop_dangling_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      lappend inputs $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    drop_dangling_ties $input
  }
}

set scan_out_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_box [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]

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
  set members [dict create]
  set heavy {}
  foreach element $ordered {
    if {[lindex $element 0] > 2} {
      lappend heavy $element
    }
  }

  if {![llength $heavy]} {
    # CHAIN ENDS
    # scan_out is timed in the functional mode too, 150 ps from the clock, so each chain ends on
    # the flop nearest to its own scan_out pin, taken out of the list before it is cut.
    set closers [dict create]
    foreach chain $chains {
      set box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
      set nearest ""
      set distance ""
      set index 0
      foreach element $ordered {
        lassign $element weight x y
        set gap [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$weight == 1 && ![string match $synchronizer_first_stage [lindex $element 5]] && ($distance eq "" || $gap < $distance)} {
          set nearest $index
          set distance $gap
        }
        incr index
      }
      dict set closers $chain [lindex $ordered $nearest]
      set ordered [lreplace $ordered $nearest $nearest]
    }

    set chain_index 0
    set filled 0
    foreach element $ordered {
      set share [expr {double($total) * ($chain_index + 1) / $count}]
      if {$filled >= $share && $chain_index < $count - 1} {
        incr chain_index
      }
      dict lappend members [lindex $chains $chain_index] $element
      incr filled [lindex $element 0]
    }
    dict for {chain element} $closers {
      dict lappend members $chain $element
    }
  } else {
    # Partition chains are far longer than a flop, so cutting one list by weight would leave chains
    # hundreds of flops apart. Partition chains are dealt out first in location order, as many to a
    # chain as its share holds, and the top's own flops then fill every chain up to its share.
    set share [expr {double($total) / $count}]
    set chain_index 0
    set loads [lrepeat $count 0]
    foreach element $heavy {
      set weight [lindex $element 0]
      if {[lindex $loads $chain_index] + $weight > $share && [lindex $loads $chain_index] > 0 && $chain_index < $count - 1} {
        incr chain_index
      }
      lset loads $chain_index [expr {[lindex $loads $chain_index] + $weight}]
      dict lappend members [lindex $chains $chain_index] $element
    }
    set chain_index 0
    set filled 0
    foreach element $ordered {
      set weight [lindex $element 0]
      if {$weight > 2} {
        continue
      }
      while {$chain_index < $count - 1 && [lindex $loads $chain_index] + $weight > round($share * ($chain_index + 1)) - $filled} {
        set filled [expr {$filled + [lindex $loads $chain_index]}]
        incr chain_index
      }
      lset loads $chain_index [expr {[lindex $loads $chain_index] + $weight}]
      dict lappend members [lindex $chains $chain_index] $element
    }

    # Each chain is threaded in location order through its own elements. The top's flops nearest
    # to the chain's scan ports then open and close it, because the ports are timed in the
    # functional mode too and a partition's chain ends far from them.
    foreach chain [dict keys $members] {
      set list [snake_order [dict get $members $chain] $band]
      foreach {port end} {scan_out end scan_in start} {
        set box [[lindex [[$block findBTerm $port\[$chain\]] getBPins] 0] getBBox]
        set nearest ""
        set distance ""
        set index 0
        foreach element $list {
          lassign $element weight x y
          set gap [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
          if {$weight <= 2 && ($end eq "end" || $index < [llength $list] - 1) && ($distance eq "" || $gap < $distance)} {
            set nearest $index
            set distance $gap
          }
          incr index
        }
        if {$nearest ne ""} {
          set element [lindex $list $nearest]
          set list [lreplace $list $nearest $nearest]
          set list [expr {$end eq "end" ? [linsert $list end $element] : [linsert $list 0 $element]}]
        }
      }
      dict set members $chain $list
    }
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

    # The output port leaves its tie cell for a buffer beside its pin, which the last element of
    # the chain drives, so the port never leaves straight from a flop (sign-off's port_buffers).
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    drop_dangling_ties $old
    set buffer [odb::dbInst_create $block $scan_out_master scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_buffer_${chain}_net]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $port connect $port_net
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $report "$chain $length"
    puts "SCAN chain $chain ($domain): $length flops"
  }
}
close $report

# SCAN ENABLE TREE
# scan_en reaches every flop of the level (and at the top the partitions' scan_en pins). Repair
# buffers such a net as one long chain, which came to a microsecond, so every level builds a tree
# here: loads in location order, a group of them to each buffer at the group's centre, level by level.
proc buffer_level {net loads fanout band level} {
  global block db
  set master [$db findMaster BUFx4f_ASAP7_75t_R]
  set ordered [snake_order $loads $band]
  set drivers {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set index [llength $drivers]
    # A Verilog module has one scope for instances and nets, so the buffer and its output net
    # must not share a name.
    set buffer [odb::dbInst_create $block $master scan_enable_buf_${level}_$index]
    set output [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load weight x y iterm
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list 1 $x $y [$buffer findITerm A]]
  }
  return $drivers
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    lappend loads [list 1 [$box xMin] [$box yMin] $iterm]
  }
}
set level 0
set fanout 16
set tree_band $band
while {[llength $loads] > $fanout} {
  set loads [buffer_level $enable_net $loads $fanout $tree_band $level]
  incr level
  set fanout 8
  set tree_band [expr {$tree_band * 4}]
}
puts "SCAN enable tree: $level levels, [llength $loads] buffers at the root"
global_connect

write_db $::env(OUTPUT)
