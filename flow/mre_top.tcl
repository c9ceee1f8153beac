# DESIGN
set top_module mre_top
set level_macros {fakeram7_2048x39 mre_bank mre_repacker}
set synth_blackboxes {mre_bank mre_repacker}
set partition_memories {fakeram7_64x256 fakeregfile_64x64 fakeram7_256x34}
set map_arrays_first 1     ;# the descriptor stage's slot arrays keep one register per slot

# PARTITION VIEWS
# The partitions' LEF, Liberty and chain lists are read from build/LEVEL/6_final.* by default.
# PARTITION_VIEW_DIR names another folder of the same layout, such as views written from the
# placed blocks, so that the top can be floorplanned before the partitions are routed. Timing
# read from such views is an estimate.
if {[info exists ::env(PARTITION_VIEW_DIR)] && $::env(PARTITION_VIEW_DIR) ne ""} {
  set build_root $::env(PARTITION_VIEW_DIR)
}

# FLOORPLAN
set core_margin 2.16
set macro_halo 1.08
# The core's straps stop short of each partition by the partition grid's halo. With 1.08 um, the
# rows' halo, the M5 ground straps ended at the last ground rail below it, and the ground rail on the
# rows' edge (y = 139.86 um under the north banks) met no strap: one row of cells drew its ground
# current along that rail from the channels' ends, and sign-off read 2.39% of VSS drop at
# clkbuf_5_26__f_clk (250.18, 139.86) um on top-13. Above and below a partition the straps stop one
# row nearer (partition_strap_halo_y), so that both rails of every row meet them.
set partition_strap_halo_y [expr {$macro_halo - 0.27}]
set hold_room_width 5.0
set spine_width 40.5
set bank_channel 5.4
set repacker_channel 10.8
set west_strip 8.64     ;# ingest and enqueue registers, pins beside the spine
set descriptor_strip 12.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set macro_orientations {u_bank0 R0 u_bank1 R0 u_bank2 MX u_bank3 MX u_repacker R0 u_gft.u_macro R0}
set pin_edges {ba_* left gq_* left sr_* right ds_* right ring_in_* top ring_out_* top * bottom}
set channel_limit 12.0

# POWER GRID
# M8 and M9 alternate VDD and VSS every 2.5 um, so each rail has a strap every 5 um, with the
# first VDD strap centred 7.5 um from the die's origin. Each rail's bumps stand on a 50 um grid, VSS
# offset from VDD by 25 um both ways, and each 16 um pad feeds the straps of its rail under it at
# three points each. A VSS pad is centred on a VSS strap and lands on three, a VDD pad on two,
# since VSS has 28 bumps against 40. With 1.6 um straps every 10 um a rail, the mesh was most of
# the top's drop: halving the M8 and M9 resistance in an IR probe of top-7 took VSS from 16.6 to
# 12.0 mV. The deck allows M8 and M9 at most 2 um wide, and 1 um apart where both edges are long.
set grid_kind top
set supply_pin_layer M9
set mesh_width 1.4
set mesh_pitch 5.0
set mesh_first_centre 7.5
set bump_pitch 50.0
set bump_first {VDD {25.0 25.0} VSS {50.0 50.0}}
set bump_pad 16.0
set bump_feeds {-6.0 0.0 6.0}

# PLACEMENT
set place_density 0.55

# CLOCK TREE
# The tree is built by flow/mre_top_cts.tcl. The partitions' clock pins get a branch of their own
# from the clock pin, and the top's register tree is padded until its sinks arrive with the
# partitions' sinks: the latency at the partition pins plus the partitions' own mean sink latency,
# which their timing views give.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_padding_buffer BUFx4_ASAP7_75t_L
set clock_padding_limit 30
set partition_masters {mre_bank mre_repacker}
set partition_branch_buffer BUFx12_ASAP7_75t_L
set partition_trunk_step 50.0
set partition_group_width 30.0

# TIMING REPAIR
# Hold is repaired with 20 ps in hand. The top's paths into a partition end at the hold arcs of its
# timing view, and in flat timing the same paths read up to 9 ps worse (run top-6: -1.0 ps at a
# repacker input pin, -8.4 ps at u_repacker/u_requests.request[23] in flat timing at FF).
set hold_margin 20

# ROUTING
set routing_adjustment 0.25
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# SCAN
# Seven chains on the core clock thread the partitions' chains, and the ring domain has a chain of
# its own, so no chain crosses clocks.
set scan_domains {clk {0 1 2 3 4 5 6} ring_clk {7}}
set synchronizer_first_stage {*sync.stage*0*_reg}

# LEGALIZATION REACH
# Repair buffers on a long net can land on a partition, up to half its width (66 um in a bank) from
# the nearest row. The legalizer looks 500 sites and 100 rows (27 um) around a cell, so in run top-6
# two wire buffers of the global route stage's repair found no site (DPL-0036). At the top its
# reach is 100 um; the stage scripts call it as they are.
if {[info procs detailed_placement] ne "" && [info procs stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {100 100}
    }
    stock_detailed_placement {*}$args
  }
}

if {$stage ne "floorplan"} {
  return
}

# OUTLINE
# The outline is frozen at run top-6 (Specification, Floorplan). The columns from west to east (the
# west strip, two banks, the repacker, the descriptor strip and u_gft) and the two bank rows with
# the spine between them must still fit, so a change to a partition's outline stops here.
set bank0 [find_macro u_bank0]
lassign [macro_size $bank0] bank_width bank_height
lassign [macro_size [find_macro u_repacker]] repacker_width repacker_height
lassign [macro_size [find_macro u_gft.*]] table_width table_height
set die_width 392.256
set die_height 241.38
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set columns [expr {$west_strip + 2 * $bank_width + $bank_channel + $repacker_channel \
  + $repacker_width + $descriptor_strip + $table_width + 2 * $core_margin + 2.0}]
set rows [expr {2 * $bank_height + $spine_width + 2 * $core_margin}]
if {$columns > $die_width + 0.001 || $rows > $die_height + 0.001} {
  error [format "TOP partitions need %.2f x %.2f um, outline is %.2f x %.2f um" $columns $rows $die_width $die_height]
}
puts [format "TOP die %.2f x %.2f um, aspect %.2f, columns need %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $columns]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# PARTITIONS
# Banks 0 and 1 sit north of the spine as drawn, banks 2 and 3 south of it mirrored, so every bank
# has its pins on the spine and its memories on the die edge. Origins are on the 0.432 um grid, so
# the pins of every copy stay on the M5 tracks.
set column_1 [snap_up [expr {$core_left + $west_strip}] 0.432]
set column_2 [snap_up [expr {$column_1 + $bank_width + $bank_channel}] 0.432]
set north_row [snap_down [expr {$core_top - $bank_height}] 0.054]
set south_row [snap_up $core_bottom 0.054]
set spine_bottom [expr {$south_row + $bank_height}]
set spine_top $north_row
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

put_macro $bank0 $column_1 $north_row R0
put_macro [find_macro u_bank1] $column_2 $north_row R0
put_macro [find_macro u_bank2] $column_1 $south_row MX
put_macro [find_macro u_bank3] $column_2 $south_row MX

set repacker [find_macro u_repacker]
set repacker_x [snap_up [expr {$column_2 + $bank_width + $repacker_channel}] 0.432]
set repacker_y [snap_down [expr {$spine_middle - $repacker_height / 2}] 0.192]
put_macro $repacker $repacker_x $repacker_y R0

# GROUP-FRAME TABLE
# The table stands in the north-east corner with its pins west, toward the descriptor stage, so
# the scheduler and descriptor pins have the east edge below it.
set table [find_macro u_gft.*]
set table_x [snap_down [expr {$core_right - $table_width}] 0.054]
set table_y [snap_down [expr {$core_top - $table_height}] 0.048]
put_macro $table $table_x $table_y R0
set band [expr {$macro_halo + $hold_room_width}]
[create_blockage -region [list [expr {$table_x - $band}] $table_y $table_x $core_top] -max_density 50] setSoft

# PINS
# Ingest and enqueue pins stand beside the west end of the spine, which carries both words east,
# with the enqueue word on the north side toward u_gft.
set west_from [expr {$spine_bottom + 1.0}]
set west_split [expr {$spine_top - 9.0}]
set west_to [expr {$spine_top - 1.0}]
pin_stretch left [format %.3f $west_from] [format %.3f $west_split] [get_ports {ba_*}]
pin_stretch left [format %.3f $west_split] [format %.3f $west_to] [get_ports {gq_*}]

set east_top [expr {$table_y - $macro_halo - 2.0}]
set east_split [expr {$core_bottom + ($east_top - $core_bottom) / 2}]
pin_stretch right [format %.3f [expr {$core_bottom + 4.0}]] [format %.3f $east_split] [get_ports {ds_*}]
pin_stretch right [format %.3f $east_split] [format %.3f $east_top] [get_ports {sr_*}]

set east_column [expr {$repacker_x - 2.0}]
pin_stretch top [format %.3f $east_column] [format %.3f [expr {$table_x - 2.0}]] [get_ports {ring_in_* ring_out_*}]

# Clock, resets and scan enter at the south end of the channel between the bank columns, midway
# between the banks' clock pins, so the tree reaches all four banks over equal distances.
set channel_left [expr {$column_1 + $bank_width}]
pin_stretch bottom [format %.3f [expr {$channel_left + 0.5}]] [format %.3f [expr {$column_2 - 0.5}]] \
  [get_ports {clk rst_n ring_clk ring_rst_n scan_en scan_in* scan_out*}]
