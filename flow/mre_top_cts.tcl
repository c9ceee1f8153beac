# Clock tree of the top. It follows the partitions' tree script (cts.tcl) step for step, and adds
# what only the top has: the partitions' clock pins, whose sinks lie a whole partition tree behind
# them. They are taken off the root net with the memory pins, fed by a branch of their own from the
# clock pin, and the top's own register tree is then padded at its root until its mean sink latency
# equals the latency at the partition pins plus the partitions' own mean latency.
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
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_masters} {
    set iterm [$inst findITerm clk]
    lappend partition_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
    continue
  }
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

# SCAN OUTPUT BUFFERS
# The chains are stitched after placement, behind the placement's port buffering, so a scan_out port
# can leave straight from a chain's last flop or a partition's scan_out pin (sign-off's
# port_buffers, run top-5b: scan_out[0] and scan_out[6]). Each such port gets a buffer beside its
# pin, legalized with the synchronizer below.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core_box [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set scan_out_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  set port_net [odb::dbNet_create $block port_buffer_${name}_net]
  [$buffer findITerm A] connect $net
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr scan_out_buffers
}
puts "CTS scan_out ports given a buffer: $scan_out_buffers"

# RING RESET SYNCHRONIZER
# The ring domain's registers stand north of the repacker, beside the ring pins, while ring_rst_n
# enters at the south centre. Placed by its input, the synchronizer's first stage sat beside that
# pin, a whole ring_clk tree and 370 um of wire from its second stage (run top-5). Both stages are
# moved here to the middle of the other ring registers and legalized, before the tree is built.
# Synthesis names the second stage after its output, ring_reset_n. (A placement region
# for them stopped the global placer, GPL-0304.)
set ring_sync {}
foreach inst [$block getInsts] {
  if {[string match u_ring_reset.* [$inst getName]] || [$inst getName] eq "ring_reset_n_reg"} {
    lappend ring_sync $inst
  }
}
if {[llength $ring_sync] != 2} {
  error "cts: the ring reset synchronizer has [llength $ring_sync] cells"
}
set sum_x 0
set sum_y 0
set count 0
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $ring_sync} {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
foreach inst $ring_sync {
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# GEOMETRY
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc centre_um {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set bank_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  lappend macro_boxes $box
  switch [[$inst getMaster] getName] {
    mre_repacker {lassign $box repacker_x0 repacker_y0 repacker_x1 repacker_y1}
    mre_bank {lappend bank_boxes $box}
  }
}
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
# The channel between the bank columns, the spine between the bank rows, the channel west of the
# repacker, the passage south of it and the strip east of it, each by its middle.
set west_column_x1 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 2}]]
set east_column_x0 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 0}]]
set east_column_x1 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
set south_row_y1 [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 3}]]
set north_row_y0 [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 1}]]
set bank_channel_x [expr {($west_column_x1 + $east_column_x0) / 2}]
set spine_y [expr {($south_row_y1 + $north_row_y0) / 2}]
set repacker_channel_x [expr {($east_column_x1 + $repacker_x0) / 2}]
set south_passage_y [expr {($core_y0 + $repacker_y0) / 2}]
set east_limit $core_x1
foreach box $macro_boxes {
  if {[lindex $box 0] >= $repacker_x1 - 0.01} {
    set east_limit [expr {min($east_limit, [lindex $box 0])}]
  }
}
set east_strip_x [expr {($repacker_x1 + $east_limit) / 2}]
puts [format "CLOCK channels: banks x %.1f, spine y %.1f, repacker west x %.1f, south y %.1f, east x %.1f" \
  $bank_channel_x $spine_y $repacker_channel_x $south_passage_y $east_strip_x]

# EAST OF THE REPACKER
# The repacker stands across most of the die's height, and no horizontal layer of the top runs over
# a partition, so a tree with sinks on both sides of it branches over it and each such branch is
# routed round it: the descriptor stage's leaves came about 100 ps a level late at FF after global
# routing (run top-5). The top's own sinks east of the repacker get a tree of their own below a
# buffer in the east strip. The tree builder builds that tree, and reaches the buffer's input as
# one more sink of the clk tree; once the trees are built, that branch is taken off and the buffer
# is fed by a trunk through the channels round the repacker's south end. (Marked as one of the
# builder's own buffers, it stopped the builder on both nets, CTS-0105.)
set clock_port_net [[$block findBTerm clk] getNet]
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set east_sinks {}
set sum_y 0.0
foreach iterm [$clock_port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [centre_um [$iterm getBBox]] x y
  if {$x > $repacker_x1} {
    lappend east_sinks $iterm
    set sum_y [expr {$sum_y + $y}]
  }
}
if {[llength $east_sinks] < 2} {
  error "cts: [llength $east_sinks] sinks east of the repacker"
}
set east_root [odb::dbInst_create $block $root_master clkbuf_east_root]
set east_net [odb::dbNet_create $block clknet_east]
$east_net setSigType CLOCK
[$east_root findITerm Y] connect $east_net
foreach iterm $east_sinks {
  $iterm disconnect
  $iterm connect $east_net
}
[$east_root findITerm A] connect $clock_port_net
set east_root_y [expr {$sum_y / [llength $east_sinks]}]
$east_root setLocation [expr {round($east_strip_x * $dbu)}] [expr {round($east_root_y * $dbu)}]
$east_root setPlacementStatus PLACED
set east_pin_names [lmap iterm $east_sinks {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
puts [format "CLOCK %d sinks east of the repacker, root at %.1f %.1f" [llength $east_sinks] $east_strip_x $east_root_y]

# CLOCK TREE
# The tree builder stopped with CTS-0118, finding no physical master for its CKINVDC dummy load,
# although the LEF has one. It builds without dummy loads. It takes the east root's input for a
# sink with an insertion delay, and would put the registers behind a buffer of their own, a level
# deeper (42 ps at SS, run top-5b); it builds without insertion delays.
# It also builds without its obstruction handling. That moved each branch point that fell on
# u_repacker to the partition's west edge, and the branch below it along with it, so the descriptor
# stage's leaves hung on nets of 90 to 150 um across the partition (run top-4). The legalization
# below now moves a buffer off a partition alone.
# The clock net repair took SLVT repeaters (two on the clk root, six on ring_clk, run top-4), so
# only LVT cells are offered to it.
set other_flavours [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]
set_dont_use $other_flavours
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware \
  -no_insertion_delay
unset_dont_use $other_flavours
set_dont_use $dont_use_cells

# CLOCK TRUNKS
set branch_master [[ord::get_db] findMaster $partition_branch_buffer]

# Places a clock buffer at x y (um), driven by net driver_net; returns its output net.
proc branch_buffer {name x y driver_net} {
  global block branch_master dbu
  set buffer [odb::dbInst_create $block $branch_master $name]
  [$buffer findITerm A] connect $driver_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A chain of repeaters along a path of points (um) from driver_net, one every step um and the first
# at the path's start; returns the last repeater's output net.
proc clock_trunk {prefix points driver_net step} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set net $driver_net
  for {set k 0} {$k < $stages} {incr k} {
    set left [expr {$length * $k / $stages}]
    lassign [lindex $points 0] x y
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $segment} {
        set fraction [expr {$segment > 0 ? $left / $segment : 0.0}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        break
      }
      set left [expr {$left - $segment}]
      set x $x1
      set y $y1
    }
    set net [branch_buffer ${prefix}_$k $x $y $net]
  }
  puts [format "CLOCK trunk %s: %.1f um, %d repeaters" $prefix $length $stages]
  return $net
}

# Removes clock buffers that drive nothing, such as the repeaters that the tree builder put on a
# net whose load has since moved, until none is left.
proc remove_dead_clock_buffers {} {
  global block
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      set output [$inst findITerm Y]
      if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        lappend dead $inst
        continue
      }
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      return $removed
    }
    foreach inst $dead {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# The east and ring trunks run 380 to 480 um; a repeater every 50 um took 33 ps a stage at SS
# (run top-5b), so they have one every 100 um.
set long_trunk_step 100.0

# The east root is fed by a trunk up the bank channel, along the spine, down the repacker's west
# channel, east through the passage south of it and up the east strip.
set clock_bterm [$block findBTerm clk]
lassign [centre_um [$clock_bterm getBBox]] clock_x clock_y
set east_input [$east_root findITerm A]
if {[$east_input getNet] ne "NULL"} {
  $east_input disconnect
}
lassign [centre_um [$east_root getBBox]] east_root_x east_root_y
set east_last [clock_trunk clkbuf_east_trunk [list [list $clock_x $clock_y] [list $bank_channel_x $clock_y] \
  [list $bank_channel_x $spine_y] [list $repacker_channel_x $spine_y] [list $repacker_channel_x $south_passage_y] \
  [list $east_strip_x $south_passage_y] [list $east_strip_x $east_root_y]] $clock_port_net $long_trunk_step]
$east_input connect $east_last

# The ring domain's registers stand north of the repacker's west channel. The tree builder's root
# buffer there is fed by a trunk up the bank channel, along the spine and up that channel, and the
# repeaters that the builder put on the straight way are removed.
set ring_bterm [$block findBTerm ring_clk]
lassign [centre_um [$ring_bterm getBBox]] ring_x ring_y
set ring_root [$block findInst clkbuf_0_[[$ring_bterm getNet] getName]]
if {$ring_root eq "NULL"} {
  error "cts: no root buffer of the ring_clk tree"
}
set ring_input [$ring_root findITerm A]
$ring_input disconnect
lassign [centre_um [$ring_root getBBox]] ring_root_x ring_root_y
set ring_last [clock_trunk clkbuf_ring_trunk [list [list $ring_x $ring_y] [list $bank_channel_x $ring_y] \
  [list $bank_channel_x $spine_y] [list $repacker_channel_x $spine_y] [list $repacker_channel_x $ring_root_y] \
  [list $ring_root_x $ring_root_y]] [$ring_bterm getNet] $long_trunk_step]
$ring_input connect $ring_last
puts "CLOCK removed [remove_dead_clock_buffers] clock buffers left without loads"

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

# EAST BALANCE
# The east tree and the rest of the top's register tree are padded at their roots, beside the clock
# pin, until their mean sink latencies at the slow corner meet: padding stops when the gap is
# under 10 ps or the later side changes.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set east_pins [get_pins $east_pin_names]
set main_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {$name ni $east_pin_names && [get_property [get_cells -of_objects $pin] ref_name] ni $partition_masters} {
    lappend main_pins $pin
  }
}
set east_inputs [list clkbuf_east_trunk_0/A]
set main_inputs {}
foreach iterm [$clock_port_net getITerms] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$name ni $east_inputs} {
    lappend main_inputs $name
  }
}
set previous ""
for {set padding 0} {$padding <= $clock_padding_limit} {incr padding} {
  set east_mean [mean_arrival $east_pins]
  set main_mean [mean_arrival $main_pins]
  puts [format "CLOCK east balance %d: east sinks mean %.1f ps, other top sinks mean %.1f ps" \
    $padding $east_mean $main_mean]
  set early [expr {$east_mean < $main_mean ? "east" : "main"}]
  if {abs($east_mean - $main_mean) < 10 || ($previous ne "" && $early ne $previous) \
      || $padding == $clock_padding_limit} {
    break
  }
  set previous $early
  set loads [get_pins [set ${early}_inputs]]
  insert_buffer -buffer_cell $clock_padding_buffer -net [get_nets -of_objects [lindex $loads 0]] \
    -load_pins $loads -location [list $clock_x [expr {$clock_y + 2.0}]] \
    -buffer_name clock_${early}_pad_$padding -net_name clock_${early}_pad_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  set ${early}_inputs [list [get_full_name [get_cells -of_objects $driver]]/A]
  detailed_placement
  estimate_parasitics -placement
}

# PARTITION BRANCH
# The partitions' clock pins lie along the spine. A chain of repeaters carries the clock from the
# pin to the centre of those pins, and from there one buffer drives each group of pins that lie
# within a group width of each other in x (a bank above and the bank below the spine share one).
set clock_port_net [$clock_bterm getNet]
set register_tree_inputs {}
foreach iterm [$clock_port_net getITerms] {
  lappend register_tree_inputs [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set pins {}
set sum_x 0.0
set sum_y 0.0
foreach entry $partition_clock_pins {
  set iterm [lindex $entry 0]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend pins [list $iterm $px $py]
  set sum_x [expr {$sum_x + $px}]
  set sum_y [expr {$sum_y + $py}]
}
set centre_x [expr {$sum_x / [llength $pins]}]
set centre_y [expr {$sum_y / [llength $pins]}]

# Trunk: straight up from the pin, then across, with a repeater every trunk step.
set net [clock_trunk clkbuf_partition_trunk [list [list $clock_x $clock_y] [list $clock_x $centre_y] \
  [list $centre_x $centre_y]] $clock_port_net $partition_trunk_step]
set trunk_net $net

# Groups of pins by x, each with one buffer at its centre.
set groups {}
foreach pin [lsort -real -index 1 $pins] {
  lassign $pin iterm px py
  if {[llength $groups] > 0 && $px - [lindex $groups end 0] <= $partition_group_width} {
    lset groups end 2 [concat [lindex $groups end 2] [list $pin]]
  } else {
    lappend groups [list $px 0 [list $pin]]
  }
}
set group_index 0
foreach group $groups {
  set members [lindex $group 2]
  set gx 0.0
  set gy 0.0
  foreach pin $members {
    set gx [expr {$gx + [lindex $pin 1] / [llength $members]}]
    set gy [expr {$gy + [lindex $pin 2] / [llength $members]}]
  }
  set net [branch_buffer clkbuf_partition_group_$group_index $gx $gy $trunk_net]
  foreach pin $members {
    [lindex $pin 0] connect $net
  }
  incr group_index
}
set branch_root_input clkbuf_partition_trunk_0/A
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION SINK LATENCY
# A partition's sinks arrive between the minimum and maximum clock tree paths of its slow timing
# view, counted from its clock pin, and the middle of the two is taken as their mean. The views are
# written without the driving cell that the partitions' own constraints put on the clock port, so
# they give less than the partitions' own tree stage reports.
set partition_sink_latency {}
foreach master $partition_masters {
  set file [open [macro_liberty $master slow]]
  set view [read $file]
  close $file
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> earliest]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> latest]} {
    error "cts: no clock tree path in the slow view of $master"
  }
  dict set partition_sink_latency $master [expr {($earliest + $latest) / 2.0}]
  puts [format "CLOCK %s sinks %.1f to %.1f ps behind its clock pin" $master $earliest $latest]
}

# Latency at the partitions' clock pins at the slow corner, with the late derate, and the mean
# latency of their sinks, in ps.
proc partition_pin_latency {} {
  global partition_clock_pins partition_sink_latency
  set sum 0.0
  set sink_sum 0.0
  set low 1e9
  set high 0.0
  foreach entry $partition_clock_pins {
    set inst [[lindex $entry 0] getInst]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set sink_sum [expr {$sink_sum + $arrival + [dict get $partition_sink_latency [[$inst getMaster] getName]]}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  set count [llength $partition_clock_pins]
  return [list [expr {$sum / $count}] $low $high [expr {$sink_sum / $count}]]
}

# The top's own core-clock register clock pins; the partitions' timing views count as registers too.
proc own_sinks {} {
  global partition_masters
  set sinks {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $partition_masters} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Latency to the top's own core-clock registers and memory clock pins, as in the partitions.
proc sink_latency {} {
  global memory_clock_pins
  set sinks [own_sinks]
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

# PADDING
# The side that arrives early is padded at its root: the top's register tree while its sinks
# arrive before the partitions' sinks, or else the partition branch until the partitions' sinks
# arrive with the top's.
lassign [partition_pin_latency] pin_mean pin_low pin_high partition_mean
lassign [sink_latency] mean low high count
puts [format "CLOCK partition pins mean %.1f ps (%.1f to %.1f), partition sinks mean %.1f ps, top sinks mean %.1f ps (%.1f to %.1f)" \
  $pin_mean $pin_low $pin_high $partition_mean $mean $low $high]
set padding 0
if {$mean < $partition_mean} {
  set padded_side "top register tree"
  set padded_inputs $register_tree_inputs
} else {
  set padded_side "partition branch"
  set padded_inputs [list $branch_root_input]
}
while {1} {
  lassign [partition_pin_latency] pin_mean pin_low pin_high partition_mean
  lassign [sink_latency] mean low high count
  set gap [expr {$partition_mean - $mean}]
  if {$padded_side ne "top register tree"} {
    set gap [expr {-$gap}]
  }
  puts [format "CLOCK padding %d buffers on the %s, top sinks mean %.1f ps, partition sinks mean %.1f ps" \
    $padding $padded_side $mean $partition_mean]
  if {$padding == 0} {
    set step 0.0
    set first_gap $gap
  } else {
    set step [expr {($first_gap - $gap) / $padding}]
  }
  if {$gap <= $step / 2 || $padding >= $clock_padding_limit} {
    break
  }
  set loads [get_pins $padded_inputs]
  insert_buffer -buffer_cell $clock_padding_buffer -net [get_nets -of_objects [lindex $loads 0]] \
    -load_pins $loads -location [list $clock_x [expr {$clock_y + 2.0}]] \
    -buffer_name clock_pad_$padding -net_name clock_pad_net
  # The tool may rename the buffer, so the next padding goes before whatever now drives the load.
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  set padded_inputs [list [get_full_name [get_cells -of_objects $driver]]/A]
  incr padding
  detailed_placement
  estimate_parasitics -placement
}
if {abs($mean - $partition_mean) > 10} {
  puts [format "WARNING cts: top sinks mean %.1f ps against the partitions' sinks at %.1f ps" $mean $partition_mean]
}
detailed_placement
estimate_parasitics -placement

# CLOCK REPORT
lassign [sink_latency] mean low high count
puts [format "CLOCK sinks %d, latency at slow mean %.1f, min %.1f, max %.1f, spread %.1f ps" \
  $count $mean $low $high [expr {$high - $low}]]
lassign [partition_pin_latency] pin_mean pin_low pin_high
puts [format "CLOCK partition pins, latency at slow mean %.1f, min %.1f, max %.1f ps" $pin_mean $pin_low $pin_high]
# The earliest and latest of the top's own sinks, for the record.
set arrivals {}
foreach pin [own_sinks] {
  lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set arrivals [lsort -real -index 1 $arrivals]
foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
  puts [format "CLOCK sink %s %.1f ps" {*}$entry]
}
report_clock_skew
report_clock_latency

# LEAF PADDING
# The builder's leaves spread the top's own sinks over 79 ps (run top-6), and in flat timing the
# earliest of them, the descriptor outputs beside the east pins, were clocked 90 ps before the mean
# that their input budgets count from. Each leaf whose sinks arrive more than leaf_window ps before
# the mean of all sinks gets a buffer ahead of its sinks, a round at a time. The buffer stands at the
# centre of its sinks, so that the leaf's own driver keeps the wire to them: placed at the driver, the
# pad of u_core_reset.u_sync.stage[0]_reg drove 67 um of wire, and sign-off read a clock slew of
# 61.5 ps at TT against 60 ps at that flop (top-13).
set leaf_window 15.0
set leaf_padding_limit 5
lassign [sink_latency] target low high count
set leaf_pads [dict create]
for {set round 0} {$round < $leaf_padding_limit} {incr round} {
  set leaves [dict create]
  foreach pin [own_sinks] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set padded 0
  dict for {net pins} $leaves {
    if {[mean_arrival $pins] >= $target - $leaf_window} {
      continue
    }
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count_pins [llength $pins]
    insert_buffer -buffer_cell $clock_padding_buffer -net [get_nets $net] -load_pins $pins \
      -location [list [expr {$sum_x / $count_pins / $dbu}] [expr {$sum_y / $count_pins / $dbu}]] \
      -buffer_name clock_leaf_pad_${round}_$padded -net_name clock_leaf_pad_net
    incr padded
  }
  puts [format "CLOCK leaf padding round %d: %d leaves padded" $round $padded]
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
lassign [sink_latency] mean low high count
puts [format "CLOCK sinks after leaf padding, latency at slow mean %.1f, min %.1f, max %.1f, spread %.1f ps" \
  $mean $low $high [expr {$high - $low}]]

# PORT BUDGETS
# Port delays count from the mean clock arrival, which exists only once the tree is built, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at the fast corner while setup holds at the slow one.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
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
