// Tile shift and part-select

module evt_tile_shift (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         load,
    input  wire [4:0]   opcode,
    input  wire [5:0]   width_m1,
    input  wire [5:0]   imm,
    input  wire [63:0]  width_mask,
    input  wire [63:0]  a_value,
    input  wire [63:0]  a_unknown,
    input  wire [1:0]   a_sign,
    input  wire [63:0]  b_value,
    output wire [63:0]  result_value,
    output wire [63:0]  result_unknown
);

    localparam [4:0] OP_SHL = 5'h10;
    localparam [4:0] OP_SRA = 5'h12;
    localparam [4:0] OP_SLICE = 5'h13;
    localparam [4:0] OP_CAT = 5'h14;

    // Decode direction, amount and fill
    wire left = (opcode == OP_SHL) | (opcode == OP_CAT);
    wire arithmetic = (opcode == OP_SRA);
    wire by_immediate = (opcode == OP_SLICE) | (opcode == OP_CAT);
    wire overshift = (|b_value[63:6]) | (b_value[5:0] > width_m1);
    wire clear = ~by_immediate & ~arithmetic & overshift;

    reg [5:0] amount;
    reg [1:0] fill;

    always @(*) begin
        if (by_immediate) begin
            amount = imm;
        end else if (overshift) begin
            amount = 6'd63;
        end else begin
            amount = b_value[5:0];
        end
    end

    always @(*) begin
        if (opcode == OP_SLICE) begin
            fill = 2'b11;
        end else if (arithmetic) begin
            fill = a_sign;
        end else begin
            fill = 2'b00;
        end
    end

    // Sign-extend A for SRA and clear it on a shift past the width
    wire [63:0] source_value = (a_value | ({64{arithmetic & a_sign[0]}} & ~width_mask)) & {64{~clear}};
    wire [63:0] source_unknown = (a_unknown | ({64{arithmetic & a_sign[1]}} & ~width_mask)) & {64{~clear}};

    // Reverse the word for a left shift
    reg [63:0] forward_value;
    reg [63:0] forward_unknown;
    integer k;

    always @(*) begin
        for (k = 0; k < 64; k = k + 1) begin
            forward_value[k] = left ? source_value[63 - k] : source_value[k];
            forward_unknown[k] = left ? source_unknown[63 - k] : source_unknown[k];
        end
    end

    // Shift right by whole bytes
    wire [119:0] extended_value = {{56{fill[0]}}, forward_value};
    wire [119:0] extended_unknown = {{56{fill[1]}}, forward_unknown};
    wire [63:0] coarse_value = extended_value[{1'b0, amount[5:3], 3'b000} +: 64];
    wire [63:0] coarse_unknown = extended_unknown[{1'b0, amount[5:3], 3'b000} +: 64];

    // Hold the first stage
    wire shift_clk;
    reg [63:0] stage_value;
    reg [63:0] stage_unknown;
    reg [1:0] stage_fill;
    reg [2:0] stage_amount;
    reg stage_left;

    evt_clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (shift_clk)
    );

    always @(posedge shift_clk) begin
        stage_value <= coarse_value;
        stage_unknown <= coarse_unknown;
        stage_fill <= fill & {2{~clear}};
        stage_amount <= amount[2:0];
        stage_left <= left;
    end

    // Shift right by the remaining bits
    wire [70:0] spread_value = {{7{stage_fill[0]}}, stage_value};
    wire [70:0] spread_unknown = {{7{stage_fill[1]}}, stage_unknown};
    wire [63:0] fine_value = spread_value[{4'd0, stage_amount} +: 64];
    wire [63:0] fine_unknown = spread_unknown[{4'd0, stage_amount} +: 64];

    // Undo the reversal
    reg [63:0] out_value;
    reg [63:0] out_unknown;

    always @(*) begin
        for (k = 0; k < 64; k = k + 1) begin
            out_value[k] = stage_left ? fine_value[63 - k] : fine_value[k];
            out_unknown[k] = stage_left ? fine_unknown[63 - k] : fine_unknown[k];
        end
    end

    assign result_value = out_value;
    assign result_unknown = out_unknown;

endmodule
