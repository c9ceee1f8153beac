set_units -time ps -capacitance fF

# Sign-off names the mode. Without it the flow gets functional periods with scan_en left free, so that
# shift paths are repaired for hold along with the rest. The flow writes the engine's timing views in
# mode view, which is func without a driving cell on the clock ports.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift view}} {
  error "mre_top.sdc: unknown mode $mode"
}

# CORE CLOCK
set clk_period 1041.6
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
if {$mode in {func view}} {
  # Scan enable is held low in functional operation, which selects the data input of every scan flop.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Scan enable is held high while chains shift, which selects the scan input of every scan flop. The
  # case goes on the flops' SE pins and not on scan_en, because the clock gate's Liberty passes no
  # rising edge while its own SE is constant, and every register behind a gate would have no clock.
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins [lmap flop $scan_flops {string cat [get_full_name $flop] /SE}]]
  }
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# The partition memories are loaded only when the levels are timed flat.
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_256x34} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# REFERENCE ARRIVALS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# BLOCK-ACK INGEST
set_input_delay {*}$core -max 470 [get_ports {ba_valid ba_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ba_valid ba_data[*]}]
set_output_delay {*}$core -max 470 [get_ports ba_ready]
set_output_delay {*}$core -min 0 [get_ports ba_ready]

# GROUP-FRAME ENQUEUE
set_input_delay {*}$core -max 570 [get_ports {gq_valid gq_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {gq_valid gq_data[*]}]
set_output_delay {*}$core -max 570 [get_ports gq_ready]
set_output_delay {*}$core -min 0 [get_ports gq_ready]

# SCHEDULER REQUEST
set_input_delay {*}$core -max 420 [get_ports {sr_valid sr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {sr_valid sr_data[*]}]
set_output_delay {*}$core -max 420 [get_ports sr_ready]
set_output_delay {*}$core -min 0 [get_ports sr_ready]

# DESCRIPTOR OUTPUT
set_output_delay {*}$core -max 520 [get_ports {ds_valid ds_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {ds_valid ds_data[*]}]
set_input_delay {*}$core -max 520 [get_ports ds_ready]
set_input_delay {*}$core -min 0 [get_ports ds_ready]

# REGISTER RING
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN
# Chain 7 holds the ring domain alone and is timed on ring_clk, chains 0 to 6 on clk. The tester
# side takes 40% of the period each way.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# In the flow mode scan_en is timed only so that shift paths get hold repair, and, as in the
# partitions, it gets the whole period for its fan-out tree to every scan flop of the top. Sign-off
# holds it low in func. In shift it takes the scan ports' budget, which times it only to the clock
# gates' SE pins inside the repacker when the levels are timed flat.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# SLEW MARGIN
# Routing grows the slews that the flow repairs on estimates: in run top-5b, repaired to Liberty's
# 320 ps at global route, 99 pins came out over it at SS after extraction (worst 461 ps). The flow
# mode repairs to 250 ps; sign-off's modes keep Liberty's limit.
if {$mode eq "flow"} {
  set_max_transition 250 [current_design]
}

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Each raw reset pin is asynchronous and feeds only the first stage of its own two-flop synchronizer.
# Bound it to 1000 ps instead of giving it a budget, so the pin stays within one core cycle of that stage.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold check on the raw reset pins, because their synchronizers sample them at any phase.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# A ring word crosses to clk as held data qualified by a request that two clk flops synchronize.
# Bound the request and the held word to 1000 ps, below one clk period, so the word has settled at
# its clk registers before the synchronized request can load them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The response and acknowledge return the same way, held in clk and qualified by an acknowledge that
# two ring_clk flops synchronize, so they take the same 1000 ps bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold across the asynchronous clocks has no meaning, because the synchronizers sample at any phase.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The flow times scan_en against clk (above), so its fan-out to the ring domain's 190 scan flops
# took the 1000 ps bound of the ring crossings, which is meant for the ring word. That path, to the
# ring reset synchronizer north of the repacker, was the worst after every global route stage's
# repair from top-9 on (top-9: -41.4 ps; top-11a and top-11b: -108.1 and -93.7 ps with about 300
# failing endpoints), and the stages of top-10b, top-10c and top-11b ended in congestion
# (GRT-0116). Sign-off holds scan_en low in func and reaches no ring_clk register with it in shift,
# and chain 7 shifts on ring_clk with scan_en settled, so in the flow that path keeps its hold repair
# only.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}
