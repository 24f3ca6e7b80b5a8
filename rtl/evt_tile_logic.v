// Tile logic, reduction and compare

module evt_tile_logic (
    input  wire [4:0]  opcode,
    input  wire [63:0] width_mask,
    input  wire [63:0] a_value,
    input  wire [63:0] a_unknown,
    input  wire [63:0] b_value,
    input  wire [63:0] b_unknown,
    input  wire        a_any_unknown,
    input  wire        b_any_unknown,
    output reg  [63:0] word_value,
    output reg  [63:0] word_unknown,
    output reg  [1:0]  bit_result
);

    localparam [4:0] OP_BUF = 5'h00;
    localparam [4:0] OP_NOT = 5'h01;
    localparam [4:0] OP_AND = 5'h02;
    localparam [4:0] OP_OR = 5'h03;
    localparam [4:0] OP_RAND = 5'h05;
    localparam [4:0] OP_ROR = 5'h06;
    localparam [4:0] OP_RXOR = 5'h07;
    localparam [4:0] OP_EQ = 5'h08;
    localparam [4:0] OP_NE = 5'h09;
    localparam [4:0] OP_CEQ = 5'h0A;
    localparam [4:0] OP_CASEZ = 5'h19;
    localparam [4:0] OP_CASEX = 5'h1A;
    localparam [4:0] OP_WEQ = 5'h1B;
    localparam [4:0] OP_WNE = 5'h1C;

    // Classify each bit
    wire [63:0] a_zero = ~a_value & ~a_unknown;
    wire [63:0] a_one = a_value & ~a_unknown;
    wire [63:0] b_zero = ~b_value & ~b_unknown;
    wire [63:0] b_one = b_value & ~b_unknown;

    // Form the bitwise results
    wire [63:0] and_zero = a_zero | b_zero;
    wire [63:0] and_one = a_one & b_one;
    wire [63:0] or_one = a_one | b_one;
    wire [63:0] or_zero = a_zero & b_zero;
    wire [63:0] xor_unknown = a_unknown | b_unknown;

    always @(*) begin
        case (opcode)
            OP_BUF: begin
                word_value = a_value;
                word_unknown = a_unknown;
            end
            OP_NOT: begin
                word_value = ~a_value | a_unknown;
                word_unknown = a_unknown;
            end
            OP_AND: begin
                word_value = ~and_zero;
                word_unknown = ~and_zero & ~and_one;
            end
            OP_OR: begin
                word_value = ~or_zero;
                word_unknown = ~or_zero & ~or_one;
            end
            default: begin
                word_value = (a_value ^ b_value) | xor_unknown;
                word_unknown = xor_unknown;
            end
        endcase
    end

    // Reduce over the width
    wire any_zero = |(a_zero & width_mask);
    wire all_one = ~|(~a_one & width_mask);
    wire any_one = |a_one;
    wire all_zero = ~|(a_value | a_unknown);
    wire parity = ^a_value;

    // Compare the two sources
    wire any_unknown = a_any_unknown | b_any_unknown;
    wire known_differ = |(~a_unknown & ~b_unknown & (a_value ^ b_value));
    wire case_equal = ~|((a_value ^ b_value) | (a_unknown ^ b_unknown));

    // Match with wildcards
    wire [63:0] a_high_z = a_unknown & ~a_value;
    wire [63:0] b_high_z = b_unknown & ~b_value;
    wire casez_equal = ~|(~a_high_z & ~b_high_z & ((a_value ^ b_value) | (a_unknown ^ b_unknown)));
    wire wild_unknown = |(a_unknown & ~b_unknown);

    // Encode one-bit results as {unknown, value}
    always @(*) begin
        case (opcode)
            OP_RAND: bit_result = any_zero ? 2'b00 : (all_one ? 2'b01 : 2'b11);
            OP_ROR: bit_result = any_one ? 2'b01 : (all_zero ? 2'b00 : 2'b11);
            OP_RXOR: bit_result = a_any_unknown ? 2'b11 : {1'b0, parity};
            OP_EQ: bit_result = known_differ ? 2'b00 : (any_unknown ? 2'b11 : 2'b01);
            OP_NE: bit_result = known_differ ? 2'b01 : (any_unknown ? 2'b11 : 2'b00);
            OP_CEQ: bit_result = {1'b0, case_equal};
            OP_CASEZ: bit_result = {1'b0, casez_equal};
            OP_CASEX: bit_result = {1'b0, ~known_differ};
            OP_WEQ: bit_result = known_differ ? 2'b00 : (wild_unknown ? 2'b11 : 2'b01);
            OP_WNE: bit_result = known_differ ? 2'b01 : (wild_unknown ? 2'b11 : 2'b00);
            default: bit_result = 2'b00;
        endcase
    end

endmodule
