// Tile case-match change

module evt_tile_case_delta (
    input  wire [4:0]  opcode_n,
    input  wire [63:0] a_value_n,
    input  wire [63:0] a_unknown_n,
    input  wire [63:0] b_value_n,
    input  wire [63:0] b_unknown_n,
    input  wire        value_in,
    input  wire        unknown_in,
    input  wire        all_x_in,
    input  wire        one_bit_in,
    output wire        value_out,
    output wire        unknown_out,
    output wire        all_x_out,
    output wire        one_bit_out
);

    // Read the operand registers' inverted outputs
    wire [4:0] opcode = ~opcode_n;
    wire [63:0] a_value = ~a_value_n;
    wire [63:0] a_unknown = ~a_unknown_n;
    wire [63:0] b_value = ~b_value_n;
    wire [63:0] b_unknown = ~b_unknown_n;

    localparam [4:0] OP_CASEZ = 5'h19;
    localparam [4:0] OP_CASEX = 5'h1A;
    localparam [4:0] OP_WEQ = 5'h1B;
    localparam [4:0] OP_WNE = 5'h1C;

    // Classify each bit
    wire [63:0] a_z = a_unknown & ~a_value;
    wire [63:0] b_z = b_unknown & ~b_value;
    wire [63:0] state_differ = (a_value ^ b_value) | (a_unknown ^ b_unknown);

    // Compare the two sources
    wire z_mismatch = |(~a_z & ~b_z & state_differ);
    wire known_differ = |(~a_unknown & ~b_unknown & (a_value ^ b_value));
    wire a_unknown_cared = |(a_unknown & ~b_unknown);

    // Encode the one-bit result as {unknown, value}
    reg [1:0] case_bit;

    always @(*) begin
        case (opcode)
            OP_CASEZ: case_bit = {1'b0, ~z_mismatch};
            OP_CASEX: case_bit = {1'b0, ~known_differ};
            OP_WEQ: case_bit = known_differ ? 2'b00 : (a_unknown_cared ? 2'b11 : 2'b01);
            OP_WNE: case_bit = known_differ ? 2'b01 : (a_unknown_cared ? 2'b11 : 2'b00);
            default: case_bit = 2'b00;
        endcase
    end

    // Take the first stage's bit 0 and flags for the four codes
    wire case_match = (opcode >= OP_CASEZ) & (opcode <= OP_WNE);

    assign value_out = case_match ? case_bit[0] : value_in;
    assign unknown_out = case_match ? case_bit[1] : unknown_in;
    assign all_x_out = all_x_in & ~case_match;
    assign one_bit_out = one_bit_in | case_match;

endmodule
