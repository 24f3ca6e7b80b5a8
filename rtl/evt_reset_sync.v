// Reset synchronizer

module evt_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage_1;
    reg stage_2;

    // Assert and release on clock edges, since every flop resets synchronously
    always @(posedge clk) begin
        stage_1 <= rst_n_in;
        stage_2 <= stage_1;
    end

    assign rst_n_out = stage_2;

endmodule
