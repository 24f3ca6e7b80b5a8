// Engine port

module evt_port #(
    parameter PORT = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Tile
    output wire         op_valid,
    input  wire         op_ready,
    output wire [255:0] op_data,
    output wire [44:0]  op_ctl,
    input  wire         res_valid,
    input  wire [127:0] res_data,
    input  wire [39:0]  res_ctl,
    output wire         res_credit,
    output reg          upd_open,
    input  wire         upd_idle,

    // Scheduler
    input  wire         upd_open_request,
    input  wire         select_enable,
    output reg          work_idle,
    output reg          ready_any,
    output reg          tile_idle,
    output reg          started,
    output reg  [6:0]   started_slot,
    output reg          result_seen,
    output reg  [6:0]   result_slot,
    output reg          overflow,

    // Walker of this row
    output wire         walk_valid,
    input  wire         walk_grant,
    output wire [9:0]   walk_sens,
    output wire [127:0] walk_data,
    output wire [7:0]   walk_tag,

    // Lists in other rows' banks and memory requests, registered
    output wire         far_valid,
    output wire         mem_valid,
    input  wire         far_grant,
    input  wire         mem_grant,
    output wire         out_write,
    output wire [8:0]   out_addr,
    output wire [127:0] out_data,
    output wire [8:0]   out_dst,
    output wire [9:0]   out_sens,
    output wire [6:0]   out_slot,
    output wire [7:0]   out_tag,

    // Wakes, dones and copies
    input  wire [3:0]   wake_valid,
    input  wire [27:0]  wake_slot,
    input  wire [4:0]   done_valid,
    input  wire [39:0]  done_tag,
    input  wire         copy_valid,
    input  wire [2:0]   copy_port,
    input  wire [8:0]   copy_addr,
    input  wire [127:0] copy_data,

    // Host access
    input  wire         host_valid,
    input  wire         host_target,
    input  wire         host_write,
    input  wire         host_wake,
    // Address bit 9 reaches only the sensitivity banks
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]   host_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0] host_wdata,
    output reg          host_rvalid,
    output reg  [127:0] host_rdata
);

    // Register the scheduler's enable at this end of the spine
    reg select_enable_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_enable_q <= 1'b0;
        end else begin
            select_enable_q <= select_enable;
        end
    end

    // Select
    wire       select_valid;
    wire [6:0] select_slot;
    wire       issue_free;
    wire       local_clear;
    wire [6:0] local_slot;
    wire       update_start;
    wire       ready_nonzero;
    wire       select_quiet;

    evt_port_select u_select (
        .clk           (clk),
        .rst_n         (rst_n),
        .wake_valid    (wake_valid),
        .wake_slot     (wake_slot),
        .done_valid    (done_valid),
        .done_tag      (done_tag),
        .host_wake     (host_valid & host_wake),
        .host_slot     (host_addr[6:0]),
        .select_enable (select_enable_q),
        .issue_free    (issue_free),
        .select_valid  (select_valid),
        .select_slot   (select_slot),
        .local_clear   (local_clear),
        .local_slot    (local_slot),
        .update_start  (update_start),
        .ready_nonzero (ready_nonzero),
        .quiet         (select_quiet)
    );

    // Operation queue
    wire        queue_ren;
    wire [6:0]  queue_raddr;
    wire [63:0] queue_rdata;
    wire        queue_wen;
    wire [6:0]  queue_waddr;
    wire [63:0] queue_wdata;

    evt_regfile_128x64 u_queue (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (queue_ren),
        .raddr   (queue_raddr),
        .rdata   (queue_rdata),
        .wen     (queue_wen),
        .waddr   (queue_waddr),
        .wdata   (queue_wdata)
    );

    // Issue pipeline
    wire         issue_rvalid;
    wire [127:0] issue_rdata;
    wire         issue_started;
    wire [6:0]   issue_started_slot;
    wire [1:0]   bank_urgent;
    wire [1:0]   read_valid;
    wire [7:0]   read_addr_0;
    wire [7:0]   read_addr_1;
    wire [127:0] read_word_0;
    wire [127:0] read_word_1;
    wire         issue_empty;

    evt_port_issue u_issue (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .select_valid  (select_valid),
        .select_slot   (select_slot),
        .issue_free    (issue_free),
        .queue_ren     (queue_ren),
        .queue_raddr   (queue_raddr),
        .queue_rdata   (queue_rdata),
        .queue_wen     (queue_wen),
        .queue_waddr   (queue_waddr),
        .queue_wdata   (queue_wdata),
        .host_valid    (host_valid),
        .host_target   (host_target),
        .host_write    (host_write),
        .host_wake     (host_wake),
        .host_addr     (host_addr[8:0]),
        .host_wdata    (host_wdata[63:0]),
        .host_rvalid   (issue_rvalid),
        .host_rdata    (issue_rdata),
        .bank_urgent (bank_urgent),
        .read_valid    (read_valid),
        .read_addr_0   (read_addr_0),
        .read_addr_1   (read_addr_1),
        .read_word_0   (read_word_0),
        .read_word_1   (read_word_1),
        .op_valid      (op_valid),
        .op_ready      (op_ready),
        .op_data       (op_data),
        .op_ctl        (op_ctl),
        .started       (issue_started),
        .started_slot  (issue_started_slot),
        .empty         (issue_empty)
    );

    // Result buffer
    wire         buffer_result_seen;
    wire [6:0]   buffer_result_slot;
    wire         buffer_overflow;
    wire [1:0]   write_room;
    wire         write_valid;
    wire [8:0]   write_addr;
    wire [127:0] write_data;
    wire         result_empty;

    evt_port_result #(
        .ROW (PORT / 2)
    ) u_result (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ctl      (res_ctl),
        .res_credit   (res_credit),
        .write_room   (write_room),
        .write_valid  (write_valid),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .walk_valid   (walk_valid),
        .walk_grant   (walk_grant),
        .walk_sens    (walk_sens),
        .walk_data    (walk_data),
        .walk_tag     (walk_tag),
        .far_valid    (far_valid),
        .mem_valid    (mem_valid),
        .far_grant    (far_grant),
        .mem_grant    (mem_grant),
        .out_write    (out_write),
        .out_addr     (out_addr),
        .out_data     (out_data),
        .out_dst      (out_dst),
        .out_sens     (out_sens),
        .out_slot     (out_slot),
        .out_tag      (out_tag),
        .local_clear  (local_clear),
        .local_slot   (local_slot),
        .update_start (update_start),
        .result_seen  (buffer_result_seen),
        .result_slot  (buffer_result_slot),
        .overflow     (buffer_overflow),
        .empty        (result_empty)
    );

    // Register the second writer at the port: a copy from the bus, or the
    // host while the engine is stopped
    wire copy_here = copy_valid & (copy_port == PORT[2:0]);
    wire host_bank_write = host_valid & ~host_wake & host_write & host_target;
    reg          second_valid;
    reg  [8:0]   second_addr;
    reg  [127:0] second_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= copy_here | host_bank_write;
        end
    end

    always @(posedge clk) begin
        if (copy_here | host_bank_write) begin
            second_addr <= copy_here ? copy_addr : host_addr[8:0];
            second_data <= copy_here ? copy_data : host_wdata;
        end
    end

    // Signal banks and their write queues
    wire [1:0]   bank_ce;
    wire [1:0]   bank_we;
    wire [7:0]   bank_addr_0;
    wire [7:0]   bank_addr_1;
    wire [127:0] bank_wdata_0;
    wire [127:0] bank_wdata_1;
    wire [127:0] bank_rdata_0;
    wire [127:0] bank_rdata_1;
    wire [1:0]   queue_empty;

    evt_port_write_queue u_write_queue_0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_valid (write_valid & ~write_addr[8]),
        .write_addr  (write_addr[7:0]),
        .write_data  (write_data),
        .copy_valid  (second_valid & ~second_addr[8]),
        .copy_addr   (second_addr[7:0]),
        .copy_data   (second_data),
        .read_valid  (read_valid[0]),
        .read_addr   (read_addr_0),
        .room        (write_room[0]),
        .urgent      (bank_urgent[0]),
        .empty       (queue_empty[0]),
        .bank_ce     (bank_ce[0]),
        .bank_we     (bank_we[0]),
        .bank_addr   (bank_addr_0),
        .bank_wdata  (bank_wdata_0),
        .bank_rdata  (bank_rdata_0),
        .read_word   (read_word_0)
    );

    evt_port_write_queue u_write_queue_1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_valid (write_valid & write_addr[8]),
        .write_addr  (write_addr[7:0]),
        .write_data  (write_data),
        .copy_valid  (second_valid & second_addr[8]),
        .copy_addr   (second_addr[7:0]),
        .copy_data   (second_data),
        .read_valid  (read_valid[1]),
        .read_addr   (read_addr_1),
        .room        (write_room[1]),
        .urgent      (bank_urgent[1]),
        .empty       (queue_empty[1]),
        .bank_ce     (bank_ce[1]),
        .bank_we     (bank_we[1]),
        .bank_addr   (bank_addr_1),
        .bank_wdata  (bank_wdata_1),
        .bank_rdata  (bank_rdata_1),
        .read_word   (read_word_1)
    );

    evt_sram_256x128 u_bank_0 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[0]),
        .we      (bank_we[0]),
        .addr    (bank_addr_0),
        .wdata   (bank_wdata_0),
        .rdata   (bank_rdata_0)
    );

    evt_sram_256x128 u_bank_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (bank_ce[1]),
        .we      (bank_we[1]),
        .addr    (bank_addr_1),
        .wdata   (bank_wdata_1),
        .rdata   (bank_rdata_1)
    );

    // Scheduler flags, registered once
    always @(posedge clk) begin
        if (!rst_n) begin
            upd_open  <= 1'b0;
            work_idle <= 1'b0;
            ready_any <= 1'b0;
            tile_idle <= 1'b0;
        end else begin
            upd_open  <= upd_open_request;
            work_idle <= select_quiet & result_empty & (&queue_empty) & issue_empty & ~second_valid;
            ready_any <= ready_nonzero;
            tile_idle <= upd_idle;
        end
    end

    // Register the events and host read data again at this end of the spine
    always @(posedge clk) begin
        if (!rst_n) begin
            started     <= 1'b0;
            result_seen <= 1'b0;
            overflow    <= 1'b0;
            host_rvalid <= 1'b0;
        end else begin
            started     <= issue_started;
            result_seen <= buffer_result_seen;
            overflow    <= buffer_overflow;
            host_rvalid <= issue_rvalid;
        end
    end

    always @(posedge clk) begin
        started_slot <= issue_started_slot;
        result_slot  <= buffer_result_slot;
    end

    // Zero the read data outside its pulse, so that the read tree can OR it
    always @(posedge clk) begin
        if (issue_rvalid | host_rvalid) begin
            host_rdata <= issue_rdata & {128{issue_rvalid}};
        end
    end

endmodule
