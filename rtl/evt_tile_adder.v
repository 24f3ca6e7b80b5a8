// Tile add, subtract and magnitude compare

module evt_tile_adder (
    input  wire        subtract,
    input  wire        signed_compare,
    input  wire [63:0] width_mask,
    input  wire [63:0] a_value,
    input  wire [63:0] b_value,
    input  wire        a_sign,
    input  wire        b_sign,
    output wire [63:0] sum,
    output wire        less
);

    // Sign-extend and bias the operands of a signed compare
    wire [63:0] a_extended = a_value | ({64{a_sign}} & ~width_mask);
    wire [63:0] b_extended = b_value | ({64{b_sign}} & ~width_mask);
    wire [63:0] a_operand = signed_compare ? {~a_extended[63], a_extended[62:0]} : a_value;
    wire [63:0] b_source = signed_compare ? {~b_extended[63], b_extended[62:0]} : b_value;
    wire [63:0] b_operand = subtract ? ~b_source : b_source;

    wire [64:0] total = {1'b0, a_operand} + {1'b0, b_operand} + {64'd0, subtract};

    assign sum = total[63:0];
    assign less = ~total[64];

endmodule
