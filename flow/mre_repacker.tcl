# DESIGN
set top_module mre_repacker
set level_macros {fakeram7_256x34}
set synth_blackboxes {}

# SYNTHESIS
# ABC's default script sweeps and rewrites the whole logic for area (fraig, scorr, dc2) before it
# maps, and that turns the reader's 12-bit window compares into ripple chains of MAJ cells on the path
# from a queue memory's read data to the head buffers. Mapping from structural choices alone keeps the
# adders' prefix structure there at almost the same cell area. The delay target is what is left of the
# period after a memory read (240 ps), the uncertainty, the setup time and the tree's skew.
set synth_abc_delay 600
set synth_abc_script {+strash;&get,-n;&dch,-f;&nf,{D};&put}

# FLOORPLAN
# Tall and narrow, so the west edge faces the east end of the spine and of banks 1 and 3. The
# starting utilization is what the floorplan check holds the frozen outline to.
set target_utilization 0.56
set core_margin 1.08
set macro_halo 2.16
set hold_room_width 5.0
set queue_channel 12.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical M5
set macro_orientations {u_queue0.u_macro MY u_queue1.u_macro R0 u_queue2.u_macro MY u_queue3.u_macro R0}
set pin_edges {sr_* right cd_* right tx_* right gft_head* right * left}
set west_pin_span 110.0

# POWER GRID
set grid_kind partition
set supply_pin_layer M6

# PLACEMENT
set place_density 0.70
# Placement repairs setup with ideal clocks against 30 ps more than the period gives, since the tree
# adds 30 to 60 ps to the worst paths (skew, and the derates below the common clock path), and the
# tree stage's repair of thousands of such endpoints takes hours where placement's takes minutes.
set place_setup_margin 30

# CLOCK TREE
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_padding_buffer BUFx4_ASAP7_75t_L
# Mean sink latency at SS with the late derate, the same in every partition. It leaves the bank's
# latest sink below 280 ps, which is the share of the insertion budget inside a partition.
set clock_latency_target 240

# ROUTING
set routing_adjustment 0.25
# The queue memories block M1 to M4 as the bank's do, and at 0.25 on M5 and M6 global route
# overflowed and did not converge in its extra iterations.
set upper_routing_layers M5-M6
set upper_routing_adjustment 0.10
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# SCAN
set scan_domains {clk {0 1 2 3}}
set synchronizer_first_stage {}

if {$stage ne "floorplan"} {
  return
}

# OUTLINE
# The outline is frozen at run repacker-9 (Specification, Floorplan), so a new synthesis cannot move it.
set core_width 61.344
set core_height 162.0
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# MACROS
# Two queue memories on the north edge and two on the south edge, each pair facing across a
# channel with its pin edges, flush with the east edge. Intake writes from the west pins and the
# stripe read feeds the head buffer and the candidate outputs on the east edge.
lassign [macro_size [find_macro u_queue0.*]] queue_width queue_height
set east_x [snap_down [expr {$core_right - $queue_width}] 0.054]
set west_x [snap_down [expr {$east_x - $queue_channel - $queue_width}] 0.054]
set north_y [snap_down [expr {$core_top - $queue_height}] 0.048]
set south_y [snap_up $core_bottom 0.048]

put_macro [find_macro u_queue0.*] $west_x $north_y MY
put_macro [find_macro u_queue1.*] $east_x $north_y R0
put_macro [find_macro u_queue2.*] $west_x $south_y MY
put_macro [find_macro u_queue3.*] $east_x $south_y R0

# HOLD ROOM
set band [expr {$macro_halo + $hold_room_width}]
foreach y [list $north_y $south_y] {
  set x [expr {$west_x + $queue_width}]
  [create_blockage -region [list $x $y [expr {$x + $band}] [expr {$y + $queue_height}]] -max_density 50] setSoft
  [create_blockage -region [list [expr {$east_x - $band}] $y $east_x [expr {$y + $queue_height}]] -max_density 50] setSoft
}

# PINS
# Bank links take the west edge within the span of the spine and its fan-out.
# The descriptor-stage links take the east edge between the queue memories.
set middle [expr {($core_bottom + $core_top) / 2}]
set west_groups [list \
  [get_ports {fc_valid* fc_credit* fc_data*}] \
  [get_ports {clk rst_n scan_en scan_in* scan_out*}] \
  [get_ports {rq_valid* rq_credit* rq_data*}] \
  [get_ports {wr_valid* wr_data*}]]

# Each port gets a stretch of its own, an equal share of the span, in its group's order. With one
# stretch a group, the pin placer packed the 888 link pins at its minimum distance, and the detailed
# router left 31 violations in that band (run repacker-9), as it did at the bank's outputs (run
# bank-13). The top fans the spine's buses out to the span in the channel west of the repacker.
set total 0
foreach ports $west_groups {
  incr total [llength $ports]
}
set share [expr {$west_pin_span / $total}]
set position [expr {$middle - $west_pin_span / 2}]
foreach ports $west_groups {
  foreach port $ports {
    pin_stretch left [format %.3f $position] [format %.3f [expr {$position + $share}]] $port
    set position [expr {$position + $share}]
  }
}

set east_from [expr {$south_y + $queue_height + $macro_halo + 1.0}]
set east_to [expr {$north_y - $macro_halo - 1.0}]
pin_stretch right [format %.3f $east_from] [format %.3f $east_to] [get_ports {sr_* cd_* tx_* gft_head*}]
