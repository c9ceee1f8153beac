# CHANGED MODULE
# The late change is confined to the kept module mre_bank_align. Its frozen cells stay in place,
# and the ECO logic takes the frozen outputs and drives the loads of those outputs that change.
set eco_module mre_bank_align
set eco_instance u_merge.u_align
set eco_logic_file eco/flow/mre_bank_align_eco.sv
set eco_logic_module mre_bank_align_eco
set eco_composed_module mre_bank_align_composed
set eco_prefix u_merge.u_align_eco

# ECO ROOM
# The half-density box that the bank's floorplan keeps below the window register file.
set eco_room_macro u_wstate.u_macro
