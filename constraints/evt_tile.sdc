# Evaluator tile constraints

# Mode: func, shift, or flow (functional clocks with scan_en left free for layout)
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set tile_mode $::env(SIGNOFF_MODE)
} elseif {![info exists tile_mode]} {
    set tile_mode flow
}
if {$tile_mode ni {func shift flow}} {
    error "evt_tile.sdc: unknown mode $tile_mode"
}

# Units: ps and fF
set_units -time ps -capacitance fF

# Clocks
if {$tile_mode eq "shift"} {
    set clk_period 10000
    set ring_period 10000
} else {
    set clk_period 909
    set ring_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable: held by case analysis in the sign-off modes. The flow leaves it
# free so that shift paths get hold repair and scan_en gets a buffer tree.
if {$tile_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$tile_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port drive and load: a BUFx4 at the top's side of the channel, and about
# 12 um of channel wire and one register pin on each output. The timing views
# are written without the driver, since the model would count it into every arc.
if {!([info exists ::env(TILE_VIEWS)] && $::env(TILE_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Operation, result and update links, registered at both ends. The top's
# register, its wire across the port slice and the channel take 60% of the
# period, and the tile keeps 40% (364 ps, 337 ps after uncertainty) for the
# pin-to-register and register-to-pin paths along its pin edge. The fastest
# arrival is the top register's clock-to-output at the fast corner.
set link_inputs [get_ports {op_valid op_data[*] op_ctl[*] res_credit upd_open}]
set link_outputs [get_ports {op_ready res_valid res_data[*] res_ctl[*] upd_idle}]
set link_delay [expr {0.6 * $clk_period}]
set_input_delay {*}$main_clock -max $link_delay $link_inputs
set_input_delay {*}$main_clock -min 40 $link_inputs
set_output_delay {*}$main_clock -max $link_delay $link_outputs
set_output_delay {*}$main_clock -min 0 $link_outputs

# Configuration ring
set_input_delay {*}$ring_clock -max 2500 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_clock -max 2500 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out]

# Scan chains: two on clk, one on ring_clk
set_input_delay {*}$main_clock -max [expr {0.6 * $clk_period}] [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$main_clock -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$main_clock -max [expr {0.6 * $clk_period}] [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$main_clock -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] [get_ports {scan_in[2]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_clock -max [expr {0.5 * $ring_period}] [get_ports {scan_out[2]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[2]}]
if {$tile_mode eq "flow"} {
    set_input_delay {*}$main_clock -max [expr {0.2 * $clk_period}] [get_ports scan_en]
    set_input_delay {*}$main_clock -min 0 [get_ports scan_en]
}

# Resets are asynchronous and enter only the reset synchronizers. Each gets a
# zero input delay on its own clock, naming no register, so that check_setup
# sees the first stage constrained while the bound counts the wire alone. The
# tile's share of the one-period reset bound is 150 ps from the pin to the
# first stage, the top's wire taking the other 759 ps. The hold check is
# skipped, since that stage may go metastable.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 150 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring and main domains are asynchronous and meet only in handshake-qualified
# registers behind two-stage synchronizers. Bound each crossing to one main period,
# well inside the two destination cycles the handshake allows, and skip hold.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
