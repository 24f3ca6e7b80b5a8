# Jarvis-EVT top constraints

# Times are in ps and capacitances in fF. The sign-off run names its mode in
# SIGNOFF_MODE, and a session may set mode itself. The flow reads the
# functional clocks and leaves scan_en free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
  set mode func
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Main clock
set clk_period [expr {$mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
set ring_period [expr {$mode eq "shift" ? 10000 : 5000}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Uncertainty and tree
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Hold the scan enable at its mode's value: shift mode shifts every chain and
  # the functional mode never does. Either mode is judged alone.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

source /opt/signoff/sdc.tcl

# Host port
set outside [at_mean_arrival clk]
set host_inputs [get_ports {host_in_valid host_in_data* host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data*}]
set_input_delay {*}$outside -max 410 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 410 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Scan ports
# The scan ports carry data only while the chains shift at 100 MHz. In the
# functional mode nothing outside samples or drives them, so they keep a
# budget of 10% of the period there, which still bounds every path to and
# from them, and 40% in the shift mode. Chain 8 holds the ring registers and
# is timed against the ring clock, every other chain and the enable against
# the main clock.
set scan_share [expr {$mode eq "shift" ? 0.4 : 0.1}]
set scan_budget [expr {$scan_share * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[9] scan_in[10] scan_in[11]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

set ring_outside [at_mean_arrival ring_clk]
set ring_scan_budget [expr {$scan_share * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Configuration ring
set outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$outside -max 2500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 2500 [get_ports ring_out]
set_output_delay {*}$outside -min 0 [get_ports ring_out]

# Resets
# Both resets are asynchronous inputs, synchronized by two flops in their own
# domain at the top and inside each tile. Their wire from the port to the
# first stage of every synchronizer is bounded to one main clock period, in
# place of a port budget and without a hold check. The input delay names no
# register, so the bound counts the wire alone, and the top takes 759 ps of
# it up to the tile pins, leaving 150 ps to the tile's own constraints. The
# tile view's setup arc on each reset pin folds in the tile's clock
# insertion, so here the pins are judged with that credit, and the flat
# check across the hierarchy judges the whole wire against 909 ps.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_bound 909
set tile_reset_share 150
set tile_cells [get_cells -hierarchical -filter "ref_name == evt_tile"]
set tile_resets [get_pins -of_objects $tile_cells -filter "name == rst_n || name == ring_rst_n"]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_max_delay [expr {$reset_bound - $tile_reset_share}] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $tile_resets
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -to $tile_resets

# Clock domain crossings
# The main and ring clocks are asynchronous. Configuration and status cross in
# registers qualified by a synchronized handshake, so each direction is bounded
# to one main clock period and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
