// 128x64 register file wrapper

module evt_regfile_128x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata
);

    wire write_clk;

    // Gate the write clock, which runs only while the host loads the queue
    evt_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (wen),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // Hold the macro idle during scan shift
    wire read_enable  = ren & ~scan_en;
    wire write_enable = wen & ~scan_en;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (write_clk),
        .wen_in    (write_enable),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule
