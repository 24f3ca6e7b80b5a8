// Host port controller

module evt_host (
    input  wire          clk,
    input  wire          rst_n,

    // Engine host port
    input  wire          host_in_valid,
    output reg           host_in_ready,
    input  wire [127:0]  host_in_data,
    output reg           host_out_valid,
    input  wire          host_out_ready,
    output reg  [127:0]  host_out_data,

    // Scheduler
    output reg           start,
    input  wire          step_done,

    // Memory access, shared fields and one valid pulse per target
    output reg  [7:0]    port_access,
    output reg  [3:0]    walker_access,
    output reg           memory_access,
    output wire          access_target,
    output wire          access_write,
    output wire          access_wake,
    output wire [9:0]    access_addr,
    output reg  [127:0]  access_wdata,

    // Read data, registered at each half of the spine and at the memory controller
    input  wire [1:0]    half_rvalid,
    input  wire [255:0]  half_rdata,
    input  wire          memory_rvalid,
    input  wire [127:0]  memory_rdata,

    // Port events and errors
    input  wire [7:0]    port_started,
    input  wire [55:0]   port_started_slot,
    input  wire [7:0]    port_result_seen,
    input  wire [55:0]   port_result_slot,
    input  wire [7:0]    port_overflow,
    input  wire [3:0]    walker_order_error,
    input  wire [7:0]    port_enable,
    output reg           error_clear,
    output reg  [3:0]    order_error
);

    localparam CMD_WRITE  = 4'd1;
    localparam CMD_READ   = 4'd2;
    localparam CMD_WAKE   = 4'd3;
    localparam CMD_START  = 4'd4;
    localparam CMD_STATUS = 4'd5;
    localparam CMD_CLEAR  = 4'd6;
    localparam CMD_PROBE  = 4'd7;
    localparam CMD_PERF   = 4'd8;

    localparam TARGET_QUEUE  = 3'd0;
    localparam TARGET_BANK   = 3'd1;
    localparam TARGET_SENS   = 3'd2;
    localparam TARGET_MEMORY = 3'd3;

    // Beat, command and response registers
    reg          beat_valid;
    reg  [127:0] beat_data;
    reg          command_valid;
    reg  [29:0]  command;
    reg          data_valid;
    reg          read_wait;
    reg          response_valid;
    reg  [127:0] response;
    reg  [3:0]   settle;
    reg  [2:0]   clear_wait;

    // Step state and counters
    reg          running;
    reg          done;
    reg  [31:0]  step_count;
    reg  [7:0]   overflow;
    reg  [31:0]  ops_started;
    reg  [31:0]  step_cycles;
    reg  [3:0]   started_count;

    // Probe
    reg  [9:0]   armed_a;
    reg  [9:0]   armed_b;
    reg  [9:0]   probe_a;
    reg  [9:0]   probe_b;
    reg  [15:0]  time_a_beat;
    reg  [15:0]  time_a_result;
    reg  [15:0]  time_b_beat;

    // Port events, registered on arrival and again beside the logic that uses them
    reg  [7:0]   started_in;
    reg  [55:0]  started_slot_in;
    reg  [7:0]   result_in;
    reg  [55:0]  result_slot_in;
    reg  [7:0]   overflow_in;
    reg  [7:0]   started_q;
    reg  [55:0]  started_slot_q;
    reg  [7:0]   result_q;
    reg  [55:0]  result_slot_q;
    reg  [7:0]   overflow_q;

    // Decode the command register
    wire [3:0] code    = command[3:0];
    wire [2:0] target  = command[6:4];
    wire [2:0] port    = command[9:7];
    wire [9:0] address = command[19:10];
    wire [9:0] probe   = command[29:20];

    wire is_write  = (code == CMD_WRITE);
    wire is_read   = (code == CMD_READ);
    wire is_wake   = (code == CMD_WAKE);
    wire is_start  = (code == CMD_START);
    wire is_status = (code == CMD_STATUS);
    wire is_clear  = (code == CMD_CLEAR);
    wire is_probe  = (code == CMD_PROBE);
    wire is_perf   = (code == CMD_PERF);
    wire is_other  = ~(is_write | is_read | is_wake | is_start | is_status | is_clear | is_probe | is_perf);

    wire to_port   = (target == TARGET_QUEUE) | (target == TARGET_BANK);
    wire to_sens   = (target == TARGET_SENS);
    wire to_memory = (target == TARGET_MEMORY);
    wire to_none   = target[2];

    // Execute one command a cycle from the command register
    wire exec_write  = command_valid & is_write & data_valid & ~running;
    wire exec_read   = command_valid & is_read & ~to_none & ~running & ~read_wait & ~response_valid;
    wire read_null   = command_valid & is_read & to_none & ~running & ~response_valid;
    wire exec_wake   = command_valid & is_wake & ~running;
    wire exec_start  = command_valid & is_start & ~running & (settle == 4'd0);
    wire exec_status = command_valid & is_status & ~response_valid;
    wire exec_perf   = command_valid & is_perf & ~response_valid;
    wire exec_clear  = command_valid & is_clear;
    wire exec_probe  = command_valid & is_probe;
    wire exec_other  = command_valid & is_other;

    // Register the read data on arrival; only the one target read answers
    reg          read_valid;
    reg  [127:0] read_word;
    integer      half;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= (|half_rvalid) | memory_rvalid;
        end
    end

    reg  [127:0] read_any;

    always @* begin
        read_any = memory_rdata & {128{memory_rvalid}};
        for (half = 0; half < 2; half = half + 1) begin
            read_any = read_any | (half_rdata[128*half +: 128] & {128{half_rvalid[half]}});
        end
    end

    always @(posedge clk) begin
        read_word <= read_any;
    end

    wire read_return = read_wait & read_valid;

    wire command_done = exec_write | read_return | read_null | exec_wake | exec_start |
                        exec_status | exec_perf | exec_clear | exec_probe | exec_other;
    wire exec_access = exec_write | exec_read | exec_wake;

    // Move the beat into the command or write data register
    wire want_data = command_valid & is_write & ~data_valid;
    wire load_data = beat_valid & want_data;
    wire load_command = beat_valid & ~want_data & (~command_valid | command_done);
    wire in_take = host_in_valid & host_in_ready;

    wire beat_stays = beat_valid & ~load_data & ~load_command;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= beat_stays | in_take;
        end
    end

    // Load the beat register in every ready cycle, in which it is empty, so
    // that the late host_in_valid does not enable 128 flops
    always @(posedge clk) begin
        if (host_in_ready) begin
            beat_data <= host_in_data;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command       <= 30'd0;
        end else begin
            if (load_command) begin
                command_valid <= 1'b1;
                command       <= beat_data[29:0];
            end else if (command_done) begin
                command_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else if (load_data) begin
            data_valid <= 1'b1;
        end else if (command_done) begin
            data_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load_data) begin
            access_wdata <= beat_data;
        end
    end

    // Lower host_in_ready while the beat register is full, and while an engine
    // command waits for the running step to end. host_in_valid arrives late,
    // so it meets the rest only in the last gate.
    wire command_valid_next = load_command | (command_valid & ~command_done);
    wire [3:0] code_next = load_command ? beat_data[3:0] : code;
    wire engine_next = (code_next == CMD_WRITE) | (code_next == CMD_READ) |
                       (code_next == CMD_WAKE) | (code_next == CMD_START);
    wire running_next = (running | exec_start) & ~step_done;
    wire hold_next = command_valid_next & engine_next & running_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            host_in_ready <= 1'b0;
        end else begin
            host_in_ready <= ~beat_stays & ~hold_next & ~in_take;
        end
    end

    // Issue memory accesses
    wire [7:0] port_select = 8'd1 << port;
    wire [3:0] walker_select = 4'd1 << address[9:8];

    always @(posedge clk) begin
        if (!rst_n) begin
            port_access   <= 8'd0;
            walker_access <= 4'd0;
            memory_access <= 1'b0;
        end else begin
            port_access   <= ((exec_write | exec_read) & to_port) | exec_wake ? port_select : 8'd0;
            walker_access <= (exec_write | exec_read) & to_sens ? walker_select : 4'd0;
            memory_access <= (exec_write | exec_read) & to_memory;
        end
    end

    // The fields stay in the command register through the access pulse,
    // because the next command loads no earlier than the pulse's end
    assign access_target = target[0];
    assign access_write  = is_write;
    assign access_wake   = is_wake;
    assign access_addr   = address;

    // Wait for the read data of the one target that was read
    always @(posedge clk) begin
        if (!rst_n) begin
            read_wait <= 1'b0;
        end else if (exec_read) begin
            read_wait <= 1'b1;
        end else if (read_return) begin
            read_wait <= 1'b0;
        end
    end

    // Let accesses settle in the ports before a step starts. The count covers
    // the registers at both ends of the spine and the scheduler's flag registers.
    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 4'd0;
        end else if (exec_access) begin
            settle <= 4'd11;
        end else if (settle != 4'd0) begin
            settle <= settle - 4'd1;
        end
    end

    // Status and performance words
    wire [127:0] status_word = {64'd0, step_count, 10'd0, port_enable, order_error & {4{clear_wait == 3'd0}},
                                overflow, done, running};
    wire [127:0] perf_word = {16'd0, time_b_beat, time_a_result, time_a_beat, step_cycles, ops_started};

    // Load the response register. It moves to the output register only when
    // that is empty, so that the late host_out_ready does not enable 128 flops.
    wire response_move = response_valid & ~host_out_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
        end else if (exec_status | exec_perf | read_return | read_null) begin
            response_valid <= 1'b1;
        end else if (response_move) begin
            response_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (exec_status) begin
            response <= status_word;
        end else if (exec_perf) begin
            response <= perf_word;
        end else if (read_return) begin
            response <= read_word;
        end else if (read_null) begin
            response <= 128'd0;
        end
    end

    // Drive the response beat from the output register beside the pins
    always @(posedge clk) begin
        if (!rst_n) begin
            host_out_valid <= 1'b0;
        end else if (host_out_valid) begin
            host_out_valid <= ~host_out_ready;
        end else begin
            host_out_valid <= response_valid;
        end
    end

    always @(posedge clk) begin
        if (response_move) begin
            host_out_data <= response;
        end
    end

    // Step state
    always @(posedge clk) begin
        if (!rst_n) begin
            start      <= 1'b0;
            running    <= 1'b0;
            done       <= 1'b0;
            step_count <= 32'd0;
        end else begin
            start <= exec_start;
            if (exec_start) begin
                running <= 1'b1;
                done    <= 1'b0;
            end else if (step_done) begin
                running    <= 1'b0;
                done       <= 1'b1;
                step_count <= step_count + 32'd1;
            end
        end
    end

    // Register the port events on arrival
    always @(posedge clk) begin
        if (!rst_n) begin
            started_in  <= 8'd0;
            result_in   <= 8'd0;
            overflow_in <= 8'd0;
            started_q   <= 8'd0;
            result_q    <= 8'd0;
            overflow_q  <= 8'd0;
        end else begin
            started_in  <= port_started;
            result_in   <= port_result_seen;
            overflow_in <= port_overflow;
            started_q   <= started_in;
            result_q    <= result_in;
            overflow_q  <= overflow_in;
        end
    end

    always @(posedge clk) begin
        started_slot_in <= port_started_slot;
        result_slot_in  <= port_result_slot;
        started_slot_q  <= started_slot_in;
        result_slot_q   <= result_slot_in;
    end

    // Sticky errors, the order errors held in the walkers. A clear reaches the
    // walkers and returns in five cycles, so the status word hides the order
    // errors until then.

    always @(posedge clk) begin
        if (!rst_n) begin
            order_error <= 4'd0;
            clear_wait  <= 3'd0;
        end else begin
            order_error <= walker_order_error;
            if (exec_clear) begin
                clear_wait <= 3'd5;
            end else if (clear_wait != 3'd0) begin
                clear_wait <= clear_wait - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            overflow    <= 8'd0;
            error_clear <= 1'b0;
        end else begin
            error_clear <= exec_clear;
            if (exec_clear) begin
                overflow <= 8'd0;
            end else begin
                overflow <= overflow | overflow_q;
            end
        end
    end

    // Count operations and cycles of the step
    always @(posedge clk) begin
        if (!rst_n) begin
            started_count <= 4'd0;
            ops_started   <= 32'd0;
            step_cycles   <= 32'd0;
        end else begin
            started_count <= {3'd0, started_q[0]} + {3'd0, started_q[1]} + {3'd0, started_q[2]} +
                             {3'd0, started_q[3]} + {3'd0, started_q[4]} + {3'd0, started_q[5]} +
                             {3'd0, started_q[6]} + {3'd0, started_q[7]};
            if (exec_start) begin
                ops_started <= 32'd0;
                step_cycles <= 32'd0;
            end else begin
                ops_started <= ops_started + {28'd0, started_count};
                if (running) begin
                    step_cycles <= step_cycles + 32'd1;
                end
            end
        end
    end

    // Probe on A's first beat 0, A's first result and B's first beat 0 after it
    wire [15:0] now = ((|step_cycles[31:16]) | (&step_cycles[15:0])) ? 16'hFFFE : step_cycles[15:0];
    wire [2:0] a_port = probe_a[9:7];
    wire [2:0] b_port = probe_b[9:7];
    // Register the probe matches first; every event then lands one cycle
    // late, so the differences between them stay exact
    reg a_beat_hit;
    reg a_result_hit;
    reg b_beat_hit;

    always @(posedge clk) begin
        if (!rst_n) begin
            a_beat_hit   <= 1'b0;
            a_result_hit <= 1'b0;
            b_beat_hit   <= 1'b0;
        end else begin
            a_beat_hit   <= started_q[a_port] & (started_slot_q[7*a_port +: 7] == probe_a[6:0]);
            a_result_hit <= result_q[a_port] & (result_slot_q[7*a_port +: 7] == probe_a[6:0]);
            b_beat_hit   <= started_q[b_port] & (started_slot_q[7*b_port +: 7] == probe_b[6:0]);
        end
    end

    wire a_beat_seen = ~&time_a_beat;
    wire a_result_seen = ~&time_a_result;
    wire b_beat_seen = ~&time_b_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed_a <= 10'd0;
            armed_b <= 10'd0;
        end else if (exec_probe) begin
            armed_a <= {port, address[6:0]};
            armed_b <= probe;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            probe_a       <= 10'd0;
            probe_b       <= 10'd0;
            time_a_beat   <= 16'hFFFF;
            time_a_result <= 16'hFFFF;
            time_b_beat   <= 16'hFFFF;
        end else if (exec_start) begin
            probe_a       <= armed_a;
            probe_b       <= armed_b;
            time_a_beat   <= 16'hFFFF;
            time_a_result <= 16'hFFFF;
            time_b_beat   <= 16'hFFFF;
        end else begin
            if (a_beat_hit & ~a_beat_seen) begin
                time_a_beat <= now;
            end
            if (a_result_hit & ~a_result_seen) begin
                time_a_result <= now;
            end
            if (b_beat_hit & a_result_seen & ~b_beat_seen) begin
                time_b_beat <= now;
            end
        end
    end

endmodule
