// ---------------------------------------------------------------------------
// sram_sp.v    Single-port SRAM macro with output capture register
// ---------------------------------------------------------------------------

module sram_sp #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             men,
    input  wire             wen,
    input  wire             ren,
    input  wire [7:0]       addr,
    input  wire [WIDTH-1:0] din,
    output reg  [WIDTH-1:0] dout_q,
    input  wire             bist_en,
    input  wire             bist_men,
    input  wire             bist_wen,
    input  wire             bist_ren,
    input  wire [7:0]       bist_addr,
    input  wire [WIDTH-1:0] bist_din
);

    wire [WIDTH-1:0] dout;
    wire [WIDTH-1:0] all_ones = {WIDTH{1'b1}};

    // Macro by width
    generate
        if (WIDTH == 16) begin : gen_macro
            RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        (all_ones),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr),
                .A_BIST_DIN  (bist_din),
                .A_BIST_BM   (all_ones)
            );
        end else if (WIDTH == 32) begin : gen_macro
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        (all_ones),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr),
                .A_BIST_DIN  (bist_din),
                .A_BIST_BM   (all_ones)
            );
        end else if (WIDTH == 48) begin : gen_macro
            RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        (all_ones),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr),
                .A_BIST_DIN  (bist_din),
                .A_BIST_BM   (all_ones)
            );
        end else begin : gen_macro
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men),
                .A_WEN       (wen),
                .A_REN       (ren),
                .A_ADDR      (addr),
                .A_DIN       (din),
                .A_DLY       (1'b1),
                .A_DOUT      (dout),
                .A_BM        (all_ones),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en),
                .A_BIST_MEN  (bist_men),
                .A_BIST_WEN  (bist_wen),
                .A_BIST_REN  (bist_ren),
                .A_BIST_ADDR (bist_addr),
                .A_BIST_DIN  (bist_din),
                .A_BIST_BM   (all_ones)
            );
        end
    endgenerate

    // Output capture
    always @(posedge clk) begin
        dout_q <= dout;
    end

endmodule
