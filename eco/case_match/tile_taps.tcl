# Tile case-match change: where its ports meet the routed tile

# The change reads the operand registers' QN nets, and its mapping folds
# the inversion into its first gates. Its outputs take over the next-state
# pins of the first stage's bit 0 and flags.
set delta_instances {
    {eco_case_ {
        opcode_n    {qn {u_operand.opcode[%d]$_DFF_P_}}
        a_value_n   {qn {u_operand.a_value[%d]$_DFF_P_}}
        a_unknown_n {qn {u_operand.a_unknown[%d]$_DFF_P_}}
        b_value_n   {qn {u_operand.b_value[%d]$_DFF_P_}}
        b_unknown_n {qn {u_operand.b_unknown[%d]$_DFF_P_}}
        value_in    {d {u_execute.first_value[0]$_DFF_P_}}
        unknown_in  {d {u_execute.first_unknown[0]$_DFF_P_}}
        all_x_in    {d {u_execute.first_all_x$_DFF_P_}}
        one_bit_in  {d {u_execute.first_one_bit$_DFF_P_}}
        value_out   {d_replace {u_execute.first_value[0]$_DFF_P_}}
        unknown_out {d_replace {u_execute.first_unknown[0]$_DFF_P_}}
        all_x_out   {d_replace {u_execute.first_all_x$_DFF_P_}}
        one_bit_out {d_replace {u_execute.first_one_bit$_DFF_P_}}
    }}
}
