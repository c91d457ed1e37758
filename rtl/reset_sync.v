// ---------------------------------------------------------------------------
// reset_sync.v    Two-stage reset synchronizer, inactive in test mode
// ---------------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_async_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1_q;
    reg stage2_q;

    // Both edges of the reset input are synchronized, so that every register
    // behind this block can use a plain synchronous reset.
    always @(posedge clk) begin
        stage1_q <= rst_async_n;
        stage2_q <= stage1_q;
    end

    assign rst_n_out = stage2_q | test_mode;

endmodule
