# Port issue case-match change: budgets from the routed issue stage

# The queue's read data and the flags' next states settle with over 250 ps
# to spare at the slow corner
create_clock -name clk -period 909
set_input_delay 600 -clock clk [all_inputs]
set_output_delay 20 -clock clk [all_outputs]
