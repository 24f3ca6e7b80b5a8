// Tile execute stages

module evt_tile_execute (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,
    input  wire [4:0]   opcode,
    input  wire [5:0]   width_m1,
    input  wire         nb,
    input  wire [8:0]   dst,
    input  wire [9:0]   sens,
    input  wire [5:0]   imm,
    input  wire [6:0]   slot,
    input  wire [63:0]  width_mask,
    input  wire [63:0]  a_value,
    input  wire [63:0]  a_unknown,
    input  wire [63:0]  b_value,
    input  wire [63:0]  b_unknown,
    input  wire [1:0]   a_sign,
    input  wire         b_sign,
    input  wire         a_any_unknown,
    input  wire         b_any_unknown,
    input  wire [63:0]  c_value,
    input  wire [63:0]  c_unknown,
    input  wire [63:0]  old_value,
    input  wire [63:0]  old_unknown,
    output reg          done_valid,
    output reg  [127:0] done_data,
    output reg  [127:0] done_old,
    output reg  [1:0]   done_kind,
    output reg          done_memory,
    output reg          done_drop,
    output reg  [6:0]   done_slot,
    output reg  [8:0]   done_dst,
    output reg  [9:0]   done_sens,
    output reg  [8:0]   done_maddr
);

    localparam [4:0] OP_RAND = 5'h05;
    localparam [4:0] OP_LTU = 5'h0B;
    localparam [4:0] OP_LTS = 5'h0C;
    localparam [4:0] OP_ADD = 5'h0D;
    localparam [4:0] OP_SUB = 5'h0E;
    localparam [4:0] OP_MUL = 5'h0F;
    localparam [4:0] OP_SHL = 5'h10;
    localparam [4:0] OP_SRA = 5'h12;
    localparam [4:0] OP_CAT = 5'h14;
    localparam [4:0] OP_MUX = 5'h15;
    localparam [4:0] OP_MERGE = 5'h16;
    localparam [4:0] OP_MRD = 5'h17;
    localparam [4:0] OP_MWR = 5'h18;
    localparam [4:0] OP_CASEZ = 5'h19;
    localparam [4:0] OP_WNE = 5'h1C;

    localparam [1:0] KIND_RESULT = 2'd0;
    localparam [1:0] KIND_BUFFERED = 2'd1;
    localparam [1:0] KIND_MEMORY_READ = 2'd2;

    // Decode operation groups
    wire is_shift = (opcode >= OP_SHL) & (opcode <= OP_CAT);
    wire is_case_match = (opcode >= OP_CASEZ) & (opcode <= OP_WNE);
    wire is_one_bit = (opcode >= OP_RAND) & (opcode <= OP_LTS);
    wire is_compare = (opcode == OP_LTU) | (opcode == OP_LTS);
    wire is_arith = (opcode == OP_ADD) | (opcode == OP_SUB) | (opcode == OP_MUL);
    wire is_merge = (opcode == OP_MUX) | (opcode == OP_MERGE);
    wire reserved = (opcode > OP_WNE);
    wire any_unknown = a_any_unknown | b_any_unknown;
    wire address_unknown = |a_unknown[8:0];
    wire shift_amount_unknown = b_any_unknown & is_shift & (opcode <= OP_SRA);

    // Compute the first stage of every unit
    wire [63:0] logic_value;
    wire [63:0] logic_unknown;
    wire [1:0] logic_bit;
    wire [63:0] merge_value;
    wire [63:0] merge_unknown;
    wire [63:0] sum;
    wire less;
    wire [63:0] shift_value;
    wire [63:0] shift_unknown;

    evt_tile_logic u_logic (
        .opcode        (opcode),
        .width_mask    (width_mask),
        .a_value       (a_value),
        .a_unknown     (a_unknown),
        .b_value       (b_value),
        .b_unknown     (b_unknown),
        .a_any_unknown (a_any_unknown),
        .b_any_unknown (b_any_unknown),
        .word_value    (logic_value),
        .word_unknown  (logic_unknown),
        .bit_result    (logic_bit)
    );

    evt_tile_merge u_merge (
        .select_mux     (opcode == OP_MUX),
        .a_value        (a_value),
        .a_unknown      (a_unknown),
        .b_value        (b_value),
        .b_unknown      (b_unknown),
        .c_value        (c_value),
        .c_unknown      (c_unknown),
        .result_value   (merge_value),
        .result_unknown (merge_unknown)
    );

    evt_tile_adder u_adder (
        .subtract       (opcode == OP_SUB || is_compare),
        .signed_compare (opcode == OP_LTS),
        .width_mask     (width_mask),
        .a_value        (a_value),
        .b_value        (b_value),
        .a_sign         (a_sign[0]),
        .b_sign         (b_sign),
        .sum            (sum),
        .less           (less)
    );

    evt_tile_shift u_shift (
        .clk            (clk),
        .scan_en        (scan_en),
        .load           (start & is_shift),
        .opcode         (opcode),
        .width_m1       (width_m1),
        .imm            (imm),
        .width_mask     (width_mask),
        .a_value        (a_value),
        .a_unknown      (a_unknown),
        .a_sign         (a_sign),
        .b_value        (b_value),
        .result_value   (shift_value),
        .result_unknown (shift_unknown)
    );

    // Keep the low imm bits of B for CAT
    wire [63:0] low_mask = ~({64{1'b1}} << imm);

    // Select the unit word
    reg [63:0] unit_value;
    reg [63:0] unit_unknown;

    always @(*) begin
        if (is_merge) begin
            unit_value = merge_value;
            unit_unknown = merge_unknown;
        end else if (is_compare) begin
            unit_value = {63'd0, less | any_unknown};
            unit_unknown = {63'd0, any_unknown};
        end else if (is_one_bit) begin
            unit_value = {63'd0, logic_bit[0]};
            unit_unknown = {63'd0, logic_bit[1]};
        end else if (is_arith) begin
            unit_value = sum;
            unit_unknown = 64'd0;
        end else if (opcode == OP_CAT) begin
            unit_value = b_value & low_mask;
            unit_unknown = b_unknown & low_mask;
        end else if (opcode == OP_MWR) begin
            unit_value = b_value;
            unit_unknown = b_unknown;
        end else if (is_shift) begin
            unit_value = 64'd0;
            unit_unknown = 64'd0;
        end else begin
            unit_value = logic_value;
            unit_unknown = logic_unknown;
        end
    end

    // Register the first stage
    wire first_clk;
    reg first_valid;
    reg [63:0] first_value;
    reg [63:0] first_unknown;
    reg [127:0] first_old;
    reg first_all_x;
    reg first_shift;
    reg first_one_bit;
    reg [5:0] first_width_m1;
    reg [1:0] first_kind;
    reg first_memory;
    reg first_drop;
    reg [6:0] first_slot;
    reg [8:0] first_dst;
    reg [9:0] first_sens;
    reg [8:0] first_maddr;

    wire memory_read = (opcode == OP_MRD) & ~address_unknown;
    wire buffered = (nb & (opcode != OP_MRD)) | (opcode == OP_MWR);

    reg [1:0] kind;

    always @(*) begin
        if (memory_read) begin
            kind = KIND_MEMORY_READ;
        end else if (buffered) begin
            kind = KIND_BUFFERED;
        end else begin
            kind = KIND_RESULT;
        end
    end

    evt_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= start;
        end
    end

    // The case-match codes take bit 0 from the logic unit's one-bit result
    // and leave the word's upper bits as they were, since the second stage
    // masks the result to one bit. Release 1.1 is made as an ECO on the
    // routed first stage, which then keeps its upper bits' logic.
    always @(posedge first_clk) begin
        first_value <= {unit_value[63:1], is_case_match ? logic_bit[0] : unit_value[0]};
        first_unknown <= {unit_unknown[63:1], is_case_match ? logic_bit[1] : unit_unknown[0]};
        first_old <= {old_unknown, old_value};
        first_all_x <= reserved | shift_amount_unknown | ((opcode == OP_MRD) & address_unknown) | (is_arith & any_unknown);
        first_shift <= is_shift;
        first_one_bit <= is_one_bit | is_case_match;
        first_width_m1 <= width_m1;
        first_kind <= kind;
        first_memory <= (opcode == OP_MWR);
        first_drop <= (opcode == OP_MWR) & address_unknown;
        first_slot <= slot;
        first_dst <= dst;
        first_sens <= sens;
        first_maddr <= a_value[8:0];
    end

    // Combine, force X and mask to the result width
    wire [63:0] result_mask = {64{1'b1}} >> (6'd63 - (first_one_bit ? 6'd0 : first_width_m1));

    wire [63:0] join_value = (first_shift ? shift_value : 64'd0) | first_value;
    wire [63:0] join_unknown = (first_shift ? shift_unknown : 64'd0) | first_unknown;
    wire [63:0] final_value = (first_all_x ? {64{1'b1}} : join_value) & result_mask;
    wire [63:0] final_unknown = (first_all_x ? {64{1'b1}} : join_unknown) & result_mask;

    // Register the second stage
    wire second_clk;

    evt_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (first_valid),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= first_valid;
        end
    end

    always @(posedge second_clk) begin
        done_data <= (first_kind == KIND_MEMORY_READ) ? first_old : {final_unknown, final_value};
        done_old <= first_old;
        done_kind <= first_kind;
        done_memory <= first_memory;
        done_drop <= first_drop;
        done_slot <= first_slot;
        done_dst <= first_dst;
        done_sens <= first_sens;
        done_maddr <= first_maddr;
    end

endmodule
