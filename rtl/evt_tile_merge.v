// Tile mux and X-merge

module evt_tile_merge (
    input  wire        select_mux,
    input  wire [63:0] a_value,
    input  wire [63:0] a_unknown,
    input  wire [63:0] b_value,
    input  wire [63:0] b_unknown,
    input  wire [63:0] c_value,
    input  wire [63:0] c_unknown,
    output wire [63:0] result_value,
    output wire [63:0] result_unknown
);

    // Pick the pair to merge: B and C for MUX, A and B for MERGE
    wire [63:0] first_value = select_mux ? b_value : a_value;
    wire [63:0] first_unknown = select_mux ? b_unknown : a_unknown;
    wire [63:0] second_value = select_mux ? c_value : b_value;
    wire [63:0] second_unknown = select_mux ? c_unknown : b_unknown;

    // Keep a bit where both hold the same known bit, else X
    wire [63:0] same = ~(first_value ^ second_value) & ~first_unknown & ~second_unknown;
    wire [63:0] merge_value = first_value | ~same;
    wire [63:0] merge_unknown = ~same;

    // Steer the mux on a known select bit
    wire select_one = select_mux & a_value[0] & ~a_unknown[0];
    wire select_zero = select_mux & ~a_value[0] & ~a_unknown[0];

    assign result_value = select_one ? b_value : (select_zero ? c_value : merge_value);
    assign result_unknown = select_one ? b_unknown : (select_zero ? c_unknown : merge_unknown);

endmodule
