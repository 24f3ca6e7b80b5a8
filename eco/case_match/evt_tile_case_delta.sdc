# Tile case-match change: budgets from the routed first stage

# Operand registers launch at 355 ps and the change reads their QN nets; the
# first stage's old next-state nets settle by 860 ps at the slow corner
create_clock -name clk -period 909
set_input_delay 400 -clock clk [get_ports {opcode* a_value* a_unknown* b_value* b_unknown*}]
set_input_delay 860 -clock clk [get_ports {value_in unknown_in all_x_in one_bit_in}]
set_output_delay 20 -clock clk [all_outputs]
