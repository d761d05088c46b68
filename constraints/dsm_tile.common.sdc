# Channel tile constraints

# Leave the flow switches off unless set
if {![info exists ::scan_en_free]} {
  set ::scan_en_free 0
}
if {![info exists ::timing_view]} {
  set ::timing_view 0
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
if {!$::scan_en_free && !$::timing_view} {
  # Hold scan_en at the mode's value. It is static while the mode lasts.
  set_case_analysis $scan_shift [get_ports scan_en]
}

# Set drivers and loads
if {!$::timing_view} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Count budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Constrain the broadcast, run and reset inputs
set column_inputs [get_ports {bcast_* tile_run tile_rst}]
set_input_delay {*}$core -max 250 $column_inputs
set_input_delay {*}$core -min 0 $column_inputs

# Constrain the drive outputs
set_output_delay {*}$core -max 450 [get_ports drive_data*]
set_output_delay {*}$core -min 0 [get_ports drive_data*]

# Constrain the overload flag
set_output_delay {*}$core -max 250 [get_ports overload]
set_output_delay {*}$core -min 0 [get_ports overload]

# Constrain the ring node ports
set ring_inputs [get_ports {tile_ring_rst ring_in_*}]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Constrain scan chains 0 to 3 on clk
# A scan input changes no earlier than 50 ps after the tile's registers take the edge, in both modes. Its
# driver is a neighbour's lockup latch, which opens on the falling edge, or the top's repeated route from
# a west pin, which arrives 121 ps after the registers at FF. The budget is that arrival less the
# block's clk skew and a margin (doc/constraints.rst, Scan ports).
set scan_in_min 50
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max [expr {0.8 * $clk_period}] $scan_inputs
set_input_delay {*}$core -min $scan_in_min $scan_inputs
set_output_delay {*}$core -max [expr {0.25 * $clk_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Constrain scan chain 4 on ring_clk
set_input_delay {*}$ring -max [expr {0.8 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min $scan_in_min [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max [expr {0.25 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# Bound the weight commit crossing
# The active weight loads the ring-domain pending weight only on a commit that the top has passed
# through a two-flop synchronizer, many core cycles after the last write. Bound the word to one func core period.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $func_period
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
