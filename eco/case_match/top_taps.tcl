# Top case-match change: where each port's copy meets the routed top

# Each port's issue stage gets its own copy beside its rem_b register. It
# reads the queue's read data and the flag registers' outputs and next
# states where they already run, since every one of those nets passes
# within a few micrometres of rem_b.
set delta_instances {}
for {set port 0} {$port < 8} {incr port} {
    set issue "u_port_${port}.u_issue"
    lappend delta_instances [list ${issue}.eco_case_ [list \
        load_opcode     [list pin "u_port_${port}.u_queue.u_macro" {rdata_out[%d]}] \
        desc_valid_n    [list qn "${issue}.desc_valid\$_DFF_P_"] \
        desc_valid_next [list d "${issue}.desc_valid\$_DFF_P_"] \
        rem_a_n         [list qn "${issue}.rem_a\$_DFF_P_"] \
        rem_a_next      [list d "${issue}.rem_a\$_DFF_P_"] \
        rem_b_in        [list d "${issue}.rem_b\$_DFF_P_"] \
        rem_b_out       [list d_replace "${issue}.rem_b\$_DFF_P_"]]]
}
