set_units -time ps -capacitance fF

# Sign-off names the mode. Without it the flow gets the functional period with scan_en left free, so
# that shift paths are repaired for hold along with the rest. The flow writes the block's timing views
# in mode view, which is func without a driving cell on the clock port.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift view}} {
  error "mre_repacker.sdc: unknown mode $mode"
}

# CORE CLOCK
set clk_period 1041.6
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# Every port faces a buffer of the top: a BUFx4 drives each input and the clock, and each output sees
# one spine repeater input with about 20 um of wire (4 fF).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The views leave the clock port undriven, because write_timing_model would count that cell into every
# arc and the top would read hold about 23 ps better than flat timing does.
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue memories have a typical view only, so they take 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# REFERENCE ARRIVAL
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# PARTITION PORTS
# Every port is registered on both sides of the top's spine. An output must leave within 150 ps of the
# clock and an input must reach its first flop within 250 ps, which leaves about 550 ps of the
# functional period for the top's wire. As delays against the mean clock arrival this is
# period - 250 ps on inputs and period - 150 ps on outputs (791.6 and 891.6 ps at 960 MHz).
set input_delay [expr {$clk_period - 250}]
set output_delay [expr {$clk_period - 150}]

# The flow repairs the ports against budgets 20 ps tighter, because run repacker-9 met them on the
# flow's estimates and missed them after extraction (inputs -54 ps, outputs -43 ps).
if {$mode eq "flow"} {
  set input_delay [expr {$input_delay + 20}]
  set output_delay [expr {$output_delay + 20}]
}

set_input_delay {*}$core -max $input_delay [all_inputs -no_clocks]
# The top guarantees each input a minimum delay of 50 ps after the mean clock arrival: its driving
# register's clock-to-output and the spine wire, which the top's own hold repair meets against the
# hold arcs of this level's timing view (Specification, Port budgets; design review row L2).
set input_hold 50
set_input_delay {*}$core -min $input_hold [all_inputs -no_clocks]
set_output_delay {*}$core -max $output_delay [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# In the flow mode scan_en is timed only so that shift paths get hold repair, and it gets the whole
# period for its fan-out tree to every scan flop. Sign-off holds it low in func. In shift it reaches
# only the clock gates' SE pins, and it has 30% of the shift period inside the partition: the top's own
# constraint gives the SoC 40% before the top's scan_en port, and the top's wire to the partition pins
# takes the other 30%. Scan enable changes only between shift and capture, and one port fans out to
# every scan flop and clock gate, so it has no share of the period like a registered port's.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  set_input_delay {*}$core -max [expr {0.7 * $clk_period}] [get_ports scan_en]
}

# SLEW
# The flow repairs slew to 250 ps, as the bank and the top do. Sign-off's modes keep Liberty's limit.
if {$mode eq "flow"} {
  set_max_transition 250 [current_design]
}
