# DESIGN
set top_module mre_bank
set level_macros {fakeram7_64x256 fakeregfile_64x64}
set synth_blackboxes {}
# The mask generation is kept whole for the late change to the coverage rule.
set keep_modules {mre_bank_align}

# FLOORPLAN
# Starting utilization, which the floorplan check holds the frozen outline to.
set target_utilization 0.54
set core_margin 1.08
set macro_halo 2.16
set hold_room_width 5.0
set pin_layers_horizontal M4
set pin_layers_vertical M5
set macro_orientations {u_sent.u_macro MY u_acked.u_macro R0 u_wstate.u_macro R0}
set pin_edges {* bottom}

# POWER GRID
set grid_kind partition
set supply_pin_layer M6

# PLACEMENT
set place_density 0.70

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_padding_buffer BUFx4_ASAP7_75t_L
# Mean sink latency at SS with the late derate, the same in every partition. It leaves the bank's
# latest sink below 280 ps, which is the share of the insertion budget inside a partition.
set clock_latency_target 240

# ROUTING
set routing_adjustment 0.25
# M5 and M6 carry few pin accesses and run at about a quarter of their tracks. The wires that cross
# the register file can use only M6 there, and at 0.25 global route overflowed along its pin edge.
set upper_routing_layers M5-M6
set upper_routing_adjustment 0.10
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# SCAN
# One domain, four chains on scan_in[3:0] and scan_out[3:0]. The bank has no synchronizer.
set scan_domains {clk {0 1 2 3}}
set synchronizer_first_stage {}

if {$stage ne "floorplan"} {
  return
}

# OUTLINE
# The outline is frozen at run bank-13 (Specification, Floorplan), so a new synthesis cannot move it.
set core_width 130.464
set core_height 96.12
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# MACROS
# The bitmap memories sit in the north corners with their pin edges facing, u_sent mirrored.
# The window register file sits at the north end of the channel between them, next to the
# mask logic that reads it. Each macro's bottom is on the M4 track grid, so its pins are on track.
set sent [find_macro u_sent.*]
set acked [find_macro u_acked.*]
set window [find_macro u_wstate.*]

lassign [macro_size $sent] bitmap_width bitmap_height
set bitmap_y [snap_down [expr {$core_top - $bitmap_height}] 0.048]
put_macro $sent $core_left $bitmap_y MY
set acked_x [snap_down [expr {$core_right - $bitmap_width}] 0.054]
put_macro $acked $acked_x $bitmap_y R0

lassign [macro_size $window] window_width window_height
set channel_left [expr {$core_left + $bitmap_width}]
set channel_centre [expr {($channel_left + $acked_x) / 2}]
set window_x [snap_down [expr {$channel_centre - $window_width / 2}] 0.054]
set window_y [snap_down [expr {$core_top - $window_height}] 0.048]
put_macro $window $window_x $window_y R0

# HOLD ROOM
# Every macro input needs about five hold buffers at every corner, so the band beyond each pin
# edge's halo is held to half density for them. The blockages are made soft after creation,
# because the legalizer counts a hard partial blockage as no row at all.
set band [expr {$macro_halo + $hold_room_width}]
[create_blockage -region [list $channel_left $bitmap_y [expr {$channel_left + $band}] $core_top] -max_density 50] setSoft
[create_blockage -region [list [expr {$acked_x - $band}] $bitmap_y $acked_x $core_top] -max_density 50] setSoft
[create_blockage -region [list [expr {$window_x - $band}] $window_y $window_x $core_top] -max_density 50] setSoft

# ECO ROOM
# The coverage rule can change late as an ECO inside mre_bank_align, whose cells sit in the channel
# below the window register file, next to the masks' loads. A box there is held to half density, so
# the ECO's cells find free rows beside the module with every other cell left in place.
set room_width 24.0
set room_height 14.0
set room_left [expr {$channel_centre - $room_width / 2}]
set room_top [expr {$window_y - $macro_halo}]
[create_blockage -region [list $room_left [expr {$room_top - $room_height}] [expr {$room_left + $room_width}] $room_top] -max_density 50] setSoft

# PINS
# Every pin is on the south (spine) edge, block-ack and set-up inputs toward the west strip,
# links to the repacker toward the east, clock, reset and scan at the centre.
set groups [list \
  [get_ports {ba_valid ba_data* ba_credit}] \
  [get_ports {su_valid su_data* su_ack}] \
  [get_ports {clk rst_n scan_en scan_in* scan_out*}] \
  [get_ports {rq_valid rq_data* rq_credit}] \
  [get_ports {wr_valid wr_data*}] \
  [get_ports {fc_valid fc_data* fc_credit drop}]]

set total 0
foreach ports $groups {
  incr total [llength $ports]
}

# Each port gets a stretch of its own, an equal share of the edge, in its group's order. With one
# stretch a group, the pin placer packed each group at its minimum distance of two tracks, so the
# 545 pins took 70 um of the 128 um edge, and the output group (fc_data, 138 pins in 13 um) left
# the detailed router 528 violations in that band (run bank-13).
set edge_start [expr {$core_left + 2.0}]
set edge_length [expr {$core_width - 4.0}]
set share [expr {$edge_length / $total}]
set position $edge_start
foreach ports $groups {
  foreach port $ports {
    pin_stretch bottom [format %.3f $position] [format %.3f [expr {$position + $share}]] $port
    set position [expr {$position + $share}]
  }
}

# PIN BAND
# A band in front of the block-ack pins is held to half density, so that the entry registers and
# their input muxes leave tracks for the pins' wires. Bank-15 left 121 route violations at (7 to 20,
# 2 to 18) um, in front of these pins; the band is as deep as that.
set band_right [expr {$edge_start + $share * [llength [lindex $groups 0]]}]
set pin_band_depth 16.0
set band_top [expr {$core_margin + $pin_band_depth}]
[create_blockage -region [list $core_left $core_margin $band_right $band_top] -max_density 50] setSoft
