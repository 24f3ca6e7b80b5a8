// Port issue pipeline, read steps and beat registers

module evt_port_issue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Select
    input  wire         select_valid,
    input  wire [6:0]   select_slot,
    output wire         issue_free,

    // Operation queue
    output wire         queue_ren,
    output wire [6:0]   queue_raddr,
    input  wire [63:0]  queue_rdata,
    output wire         queue_wen,
    output wire [6:0]   queue_waddr,
    output wire [63:0]  queue_wdata,

    // Host access, only while the engine is stopped
    input  wire         host_valid,
    input  wire         host_target,
    input  wire         host_write,
    input  wire         host_wake,
    input  wire [8:0]   host_addr,
    input  wire [63:0]  host_wdata,
    output reg          host_rvalid,
    output wire [127:0] host_rdata,

    // Signal banks through their write queues
    input  wire [1:0]   bank_urgent,
    output wire [1:0]   read_valid,
    output wire [7:0]   read_addr_0,
    output wire [7:0]   read_addr_1,
    input  wire [127:0] read_word_0,
    input  wire [127:0] read_word_1,

    // Operation link
    output reg          op_valid,
    input  wire         op_ready,
    output wire [255:0] op_data,
    output wire [44:0]  op_ctl,

    // Events
    output reg          started,
    output wire [6:0]   started_slot,

    output wire         empty
);

    localparam OP_MUX = 5'h15;
    localparam OP_CASEZ = 5'h19;
    localparam OP_WNE = 5'h1C;

    // Host requests as registered on entry
    reg        host_read_q;
    reg        host_queue_write_q;
    reg        host_target_q;
    reg  [8:0] host_addr_q;
    reg        host_capture;
    reg        host_capture_target;
    reg        host_rvalid_target;

    wire host_read = host_valid & ~host_wake & ~host_write;
    wire host_queue_write = host_valid & ~host_wake & host_write & ~host_target;
    wire host_queue_read = host_read_q & ~host_target_q;
    wire host_bank_read = host_read_q & host_target_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_read_q        <= 1'b0;
            host_queue_write_q <= 1'b0;
            host_capture       <= 1'b0;
            host_rvalid        <= 1'b0;
        end else begin
            host_read_q        <= host_read;
            host_queue_write_q <= host_queue_write;
            host_capture       <= host_read_q;
            host_rvalid        <= host_capture;
        end
    end

    always @(posedge clk) begin
        host_target_q       <= host_target;
        host_addr_q         <= host_addr;
        host_capture_target <= host_target_q;
        host_rvalid_target  <= host_capture_target;
    end

    // Queue stage: the slot whose descriptor the queue is reading
    reg        queue_valid;
    reg  [6:0] queue_slot;

    // Descriptor stage
    reg        desc_valid;
    reg  [63:0] desc;
    reg  [6:0] desc_slot;
    reg        rem_a;
    reg        rem_b;
    reg        rem_c;
    reg        c_early;

    wire final_fire;
    wire desc_load = queue_valid & (~desc_valid | final_fire);

    assign issue_free = ~queue_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_valid <= 1'b0;
        end else begin
            queue_valid <= select_valid | (queue_valid & ~desc_load);
        end
    end

    always @(posedge clk) begin
        if (select_valid) begin
            queue_slot <= select_slot;
        end
    end

    assign queue_ren   = select_valid | host_queue_read;
    assign queue_raddr = host_queue_read ? host_addr_q[6:0] : select_slot;
    assign queue_wen   = host_queue_write_q;
    assign queue_waddr = host_addr_q[6:0];
    assign queue_wdata = desc;

    // Load the descriptor register from the queue, or the host's queue word
    wire host_queue_capture = host_capture & ~host_capture_target;
    wire desc_clk;

    evt_clock_gate u_desc_gate (
        .clk       (clk),
        .enable    (desc_load | host_queue_capture | host_queue_write),
        .scan_en   (scan_en),
        .gated_clk (desc_clk)
    );

    always @(posedge desc_clk) begin
        desc      <= host_queue_write ? host_wdata : queue_rdata;
        desc_slot <= queue_slot;
    end

    // Decode the words to read from the arriving descriptor
    wire [4:0] load_opcode = queue_rdata[4:0];
    wire load_mux = (load_opcode == OP_MUX);
    wire load_reads_b = (load_opcode >= 5'h02 && load_opcode <= 5'h04) |
                        (load_opcode >= 5'h08 && load_opcode <= 5'h12) |
                        (load_opcode >= 5'h14 && load_opcode <= 5'h16) |
                        (load_opcode == 5'h18) |
                        (load_opcode >= OP_CASEZ && load_opcode <= OP_WNE);

    // Descriptor fields
    wire [8:0] src_a = desc[20:12];
    wire [8:0] src_b = desc[29:21];
    wire [8:0] src_c = desc[38:30];
    wire [8:0] dst   = desc[47:39];

    // Plan the next read step: A and B for beat 0, then the old value and C
    // for beat 1; a C that shares its bank with the old value is read early
    // into the hold register
    wire beat0_phase = rem_a | rem_b;
    wire take_a = rem_a;
    wire take_b = rem_b & ~(rem_a & (src_a[8] == src_b[8]));
    wire early_free = ~(take_a & (src_a[8] == src_c[8])) & ~(take_b & (src_b[8] == src_c[8]));
    wire final_phase = desc_valid & ~beat0_phase & ~(rem_c & c_early);
    wire take_c = rem_c & (c_early ? (~beat0_phase | early_free) : final_phase);
    wire take_o = final_phase;

    wire [1:0] use_bank;
    assign use_bank[0] = (take_a & ~src_a[8]) | (take_b & ~src_b[8]) | (take_c & ~src_c[8]) | (take_o & ~dst[8]);
    assign use_bank[1] = (take_a & src_a[8]) | (take_b & src_b[8]) | (take_c & src_c[8]) | (take_o & dst[8]);

    // Issue the step unless a bank owes its queue a write, and the last step
    // only when beat 0 may start at its end
    reg  op_ready_q;
    wire blocked = |(use_bank & bank_urgent) | (final_phase & ~op_ready_q);
    wire step_fire = desc_valid & ~blocked;

    assign final_fire = step_fire & final_phase;

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
            rem_a      <= 1'b0;
            rem_b      <= 1'b0;
            rem_c      <= 1'b0;
            c_early    <= 1'b0;
        end else if (desc_load) begin
            desc_valid <= 1'b1;
            rem_a      <= 1'b1;
            rem_b      <= load_reads_b;
            rem_c      <= load_mux;
            c_early    <= load_mux & (queue_rdata[38] == queue_rdata[47]);
        end else begin
            desc_valid <= desc_valid & ~final_fire;
            rem_a      <= rem_a & ~(step_fire & take_a);
            rem_b      <= rem_b & ~(step_fire & take_b);
            rem_c      <= rem_c & ~(step_fire & take_c);
        end
    end

    // Bank reads of this cycle
    wire [1:0] step_read = {2{step_fire}} & use_bank;
    wire [1:0] host_read_bank = {host_bank_read & host_addr_q[8], host_bank_read & ~host_addr_q[8]};

    assign read_valid = step_read | host_read_bank;

    assign read_addr_0 = ({8{take_a & ~src_a[8]}} & src_a[7:0]) |
                         ({8{take_b & ~src_b[8]}} & src_b[7:0]) |
                         ({8{take_c & ~src_c[8]}} & src_c[7:0]) |
                         ({8{take_o & ~dst[8]}} & dst[7:0]) |
                         ({8{host_read_bank[0]}} & host_addr_q[7:0]);
    assign read_addr_1 = ({8{take_a & src_a[8]}} & src_a[7:0]) |
                         ({8{take_b & src_b[8]}} & src_b[7:0]) |
                         ({8{take_c & src_c[8]}} & src_c[7:0]) |
                         ({8{take_o & dst[8]}} & dst[7:0]) |
                         ({8{host_read_bank[1]}} & host_addr_q[7:0]);

    // Route each word read to its beat register at the next edge
    reg lo_load;
    reg lo_bank;
    reg lo_from_hold;
    reg hi_load;
    reg hi_bank;
    reg hold_load;
    reg hold_bank;

    wire lo_word = step_fire & (take_a | (take_c & ~c_early));

    always @(posedge clk) begin
        if (!rst_n) begin
            lo_load   <= 1'b0;
            hi_load   <= 1'b0;
            hold_load <= 1'b0;
        end else begin
            lo_load   <= lo_word | (final_fire & c_early) | host_bank_read;
            hi_load   <= step_fire & (take_b | take_o);
            hold_load <= step_fire & take_c & c_early;
        end
    end

    always @(posedge clk) begin
        lo_bank      <= host_bank_read ? host_addr_q[8] : (take_a ? src_a[8] : src_c[8]);
        lo_from_hold <= ~lo_word & ~host_bank_read;
        hi_bank      <= take_b ? src_b[8] : dst[8];
        hold_bank    <= src_c[8];
    end

    // Beat registers: {b, a} on beat 0, {old value, c} on beat 1
    reg  [127:0] beat_lo;
    reg  [127:0] beat_hi;
    reg  [127:0] hold;
    wire lo_clk;
    wire hi_clk;
    wire hold_clk;

    evt_clock_gate u_lo_gate (
        .clk       (clk),
        .enable    (lo_load),
        .scan_en   (scan_en),
        .gated_clk (lo_clk)
    );

    evt_clock_gate u_hi_gate (
        .clk       (clk),
        .enable    (hi_load),
        .scan_en   (scan_en),
        .gated_clk (hi_clk)
    );

    evt_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_load),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge lo_clk) begin
        beat_lo <= lo_from_hold ? hold : (lo_bank ? read_word_1 : read_word_0);
    end

    always @(posedge hi_clk) begin
        beat_hi <= hi_bank ? read_word_1 : read_word_0;
    end

    always @(posedge hold_clk) begin
        hold <= hold_bank ? read_word_1 : read_word_0;
    end

    assign op_data = {beat_hi, beat_lo};

    // Operation link control; beat 1 always follows beat 0
    reg        beat;
    reg [43:0] ctl_fields;
    wire ctl_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            op_ready_q <= 1'b0;
            op_valid   <= 1'b0;
            beat       <= 1'b0;
            started    <= 1'b0;
        end else begin
            op_ready_q <= op_ready;
            op_valid   <= final_fire | (op_valid & ~beat);
            beat       <= op_valid & ~beat;
            started    <= final_fire;
        end
    end

    evt_clock_gate u_ctl_gate (
        .clk       (clk),
        .enable    (final_fire),
        .scan_en   (scan_en),
        .gated_clk (ctl_clk)
    );

    always @(posedge ctl_clk) begin
        ctl_fields <= {desc_slot, desc[63:48], dst, desc[11:0]};
    end

    assign op_ctl = {ctl_fields, beat};
    assign started_slot = ctl_fields[43:37];

    // Host read data: a bank word in the low beat register, a queue word in
    // the descriptor register
    assign host_rdata = host_rvalid_target ? beat_lo : {64'd0, desc};

    assign empty = ~queue_valid & ~desc_valid & ~op_valid & ~host_read_q & ~host_capture & ~host_queue_write_q;

endmodule
