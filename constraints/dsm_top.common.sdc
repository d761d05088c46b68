# Macro top constraints

# Leave the flow switches off unless set
if {![info exists ::scan_en_free]} {
  set ::scan_en_free 0
}
set ring_period 10000

# Define the clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Fix the scan enable
if {!$::scan_en_free} {
  # Hold scan_en at the mode's value. It is static while the mode lasts.
  set_case_analysis $scan_shift [get_ports scan_en]
}

# Set drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports drive_data*]
set_load 10 [get_ports {stream_ready status_* ring_out_* scan_out*}]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Count budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Constrain the sample stream
set stream_inputs [get_ports {stream_valid stream_data*}]
set_input_delay {*}$core -max 500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 500 [get_ports stream_ready]
set_output_delay {*}$core -min 0 [get_ports stream_ready]

# Constrain the frame sync
set_input_delay {*}$core -max 610 [get_ports frame_sync]
set_input_delay {*}$core -min 0 [get_ports frame_sync]

# Constrain the drive outputs
set_output_delay {*}$core -max 390 [get_ports drive_data*]
set_output_delay {*}$core -min 0 [get_ports drive_data*]

# Constrain the status outputs
set_output_delay {*}$core -max 555 [get_ports status_*]
set_output_delay {*}$core -min 0 [get_ports status_*]

# Constrain the ring ports
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Constrain scan chains on clk
# Chains 0 to 3 and 5 to 8 run through the tiles and 10 and 11 through the top.
set core_chains {0 1 2 3 5 6 7 8 10 11}
set scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {$scan_output_share * $clk_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Constrain scan chains on ring_clk
set ring_chains {4 9 12}
set scan_inputs [get_ports [lmap chain $ring_chains { string cat "scan_in\[$chain\]" }]]
set scan_outputs [get_ports [lmap chain $ring_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] $scan_inputs
set_input_delay {*}$ring -min 0 $scan_inputs
set_output_delay {*}$ring -max [expr {$scan_output_share * $ring_period}] $scan_outputs
set_output_delay {*}$ring -min 0 $scan_outputs

# Bound the asynchronous resets
# Both resets are asserted asynchronously and released through a reset synchronizer beside the pins.
# Bound the release path to one func core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $func_period
# A reset released through a synchronizer has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Bound the ring to core crossings
# Each crossing ends in a two-flop synchronizer, or is a word that a synchronized request qualifies
# two core cycles later. Bound it to one func core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $func_period
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Bound the core to ring crossings
# Each crossing ends in a two-flop synchronizer in the ring domain. Bound it to one func core period to keep
# the bits of a word together.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $func_period
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
