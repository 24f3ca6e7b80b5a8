// Tile operand stage

module evt_tile_operand (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         op_valid,
    input  wire [255:0] op_data,
    input  wire [44:0]  op_ctl,
    input  wire         room,
    output wire         in_valid,
    output wire         in_beat0,
    output wire         in_multiply,
    output wire         accept,
    output wire         beat_error,
    output reg  [63:0]  a_value,
    output reg  [63:0]  a_unknown,
    output reg  [63:0]  b_value,
    output reg  [63:0]  b_unknown,
    output reg  [1:0]   a_sign,
    output reg          b_sign,
    output reg          a_any_unknown,
    output reg          b_any_unknown,
    output reg  [4:0]   opcode,
    output reg  [5:0]   width_m1,
    output reg          nb,
    output reg  [8:0]   dst,
    output reg  [9:0]   sens,
    output reg  [5:0]   imm,
    output reg  [6:0]   slot,
    output wire [63:0]  width_mask,
    output wire [63:0]  c_value,
    output wire [63:0]  c_unknown,
    output wire [63:0]  old_value,
    output wire [63:0]  old_unknown
);

    localparam [4:0] OP_MUL = 5'h0F;
    localparam [4:0] OP_SHL = 5'h10;
    localparam [4:0] OP_SHR = 5'h11;
    localparam [4:0] OP_SRA = 5'h12;
    localparam [4:0] OP_SLICE = 5'h13;
    reg         in_valid_q;
    reg [255:0] in_data;
    reg [44:0]  in_ctl;
    reg         pending;

    wire in_clk;
    wire beat_clk;

    // Register the link on entry
    evt_clock_gate u_in_gate (
        .clk       (clk),
        .enable    (op_valid),
        .scan_en   (scan_en),
        .gated_clk (in_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= op_valid;
        end
    end

    always @(posedge in_clk) begin
        in_data <= op_data;
        in_ctl <= op_ctl;
    end

    assign in_valid = in_valid_q;

    // Pair beat 0 with the beat 1 that follows it
    wire in_beat1 = in_valid_q & in_ctl[0];

    assign in_beat0 = in_valid_q & ~in_ctl[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= in_beat0;
        end
    end

    wire pair = pending & in_beat1;
    assign accept = pair & room;

    // Flag a lone beat and a beat that finds no room
    assign beat_error = (in_beat1 & ~pending) | (pending & ~in_beat1) | (pair & ~room);

    // Decode the width of the arriving beat
    wire [4:0] in_opcode = in_ctl[5:1];
    wire [5:0] in_width_m1 = in_ctl[11:6];
    wire [63:0] in_mask = {64{1'b1}} >> (6'd63 - in_width_m1);
    wire [63:0] raw_a_value = in_data[63:0];
    wire [63:0] raw_a_unknown = in_data[127:64];
    wire [63:0] raw_b_value = in_data[191:128];

    // Keep all of a for SLICE and all of b for the shift amount
    assign in_multiply = in_beat0 & (in_opcode == OP_MUL);

    wire in_shift = (in_opcode == OP_SHL) | (in_opcode == OP_SHR) | (in_opcode == OP_SRA);
    wire [63:0] a_mask = (in_opcode == OP_SLICE) ? {64{1'b1}} : in_mask;
    wire [63:0] b_mask = in_shift ? {64{1'b1}} : in_mask;

    wire [63:0] in_a_value = in_data[63:0] & a_mask;
    wire [63:0] in_a_unknown = in_data[127:64] & a_mask;
    wire [63:0] in_b_value = in_data[191:128] & b_mask;
    wire [63:0] in_b_unknown = in_data[255:192] & b_mask;

    // Load the beat register on beat 0
    evt_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (in_beat0),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
    );

    always @(posedge beat_clk) begin
        a_value <= in_a_value;
        a_unknown <= in_a_unknown;
        b_value <= in_b_value;
        b_unknown <= in_b_unknown;
        a_sign <= {raw_a_unknown[in_width_m1], raw_a_value[in_width_m1]};
        b_sign <= raw_b_value[in_width_m1];
        a_any_unknown <= |in_a_unknown;
        b_any_unknown <= |in_b_unknown;
        opcode <= in_opcode;
        width_m1 <= in_width_m1;
        nb <= in_ctl[12];
        dst <= in_ctl[21:13];
        sens <= in_ctl[31:22];
        imm <= in_ctl[37:32];
        slot <= in_ctl[44:38];
    end

    // Mask source C and pass the old value from beat 1
    assign width_mask = {64{1'b1}} >> (6'd63 - width_m1);

    assign c_value = in_data[63:0] & width_mask;
    assign c_unknown = in_data[127:64] & width_mask;
    assign old_value = in_data[191:128];
    assign old_unknown = in_data[255:192];

endmodule
