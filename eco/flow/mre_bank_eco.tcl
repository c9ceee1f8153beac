# CHANGED MODULE
# The late change is confined to the kept module mre_bank_align. Its frozen cells stay in place,
# and the ECO logic takes the frozen outputs and drives the loads of those outputs that change.
set eco_module mre_bank_align
set eco_instance u_merge.u_align
set eco_logic_file eco/flow/mre_bank_align_eco.sv
set eco_logic_module mre_bank_align_eco
set eco_composed_module mre_bank_align_composed
# New cells and nets are named with a dot after the prefix, as flattened names are. A slash would
# read as a level of hierarchy, and the ECO's nets then found no parasitics in a SPEF read back.
set eco_prefix u_merge.u_align_eco

# ECO ROOM
# The half-density box that the bank's floorplan keeps below the window register file.
set eco_room_macro u_wstate.u_macro

# FAN-OUT TREES
# A shared input of the ECO logic gets a tree whose last buffers drive at most fanout_limit gates
# each, and whose upper buffers drive the spread of the level below.
set fanout_limit 16
set fanout_buffer BUFx4f_ASAP7_75t_L
set fanout_upper_buffer BUFx12f_ASAP7_75t_L

# SLEW MEND
# A frozen net with more loads than this is split among copies of its driver (eco/flow/eco.tcl).
# The bank's only such net is the one of the signed-off bank's slew row (146 gates); the next
# largest has 120 loads and meets the limit.
set mend_fanout_limit 128
set mend_group_size 40
set mend_buffer BUFx12f_ASAP7_75t_L

# THRESHOLD SWAP
# Only on setup paths through the ECO's cells, before the detailed route on estimates and after it
# on extracted parasitics.
set swap_margin 10
set hold_guard 25
set swap_passes 4
