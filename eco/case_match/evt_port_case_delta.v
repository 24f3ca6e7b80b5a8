// Port issue case-match change

module evt_port_case_delta (
    input  wire [4:0] load_opcode,
    input  wire       desc_valid_n,
    input  wire       desc_valid_next,
    input  wire       rem_a_n,
    input  wire       rem_a_next,
    input  wire       rem_b_in,
    output wire       rem_b_out
);

    localparam [4:0] OP_CASEZ = 5'h19;
    localparam [4:0] OP_WNE = 5'h1C;

    // Recover the descriptor load, reset included, from the next states of
    // desc_valid and rem_a. A load shows in desc_valid's next state while
    // desc_valid is clear, and in rem_a's while rem_a is clear. While rem_a
    // is set the last step can't fire, so a load then needs desc_valid clear.
    wire load = (desc_valid_n & desc_valid_next) | (rem_a_n & rem_a_next);

    // Read B for the four case-match codes
    wire case_match = (load_opcode >= OP_CASEZ) & (load_opcode <= OP_WNE);

    assign rem_b_out = rem_b_in | (load & case_match);

endmodule
