// ---------------------------------------------------------------------------
// fit_multiplier.v    Signed multiplier split over two stages
// ---------------------------------------------------------------------------

module fit_multiplier #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter SPLIT   = 8
) (
    input  wire                                clk,
    input  wire signed [A_WIDTH-1:0]           a,
    input  wire signed [B_WIDTH-1:0]           b,
    output wire signed [A_WIDTH+SPLIT:0]       partial_low,
    output wire signed [A_WIDTH+B_WIDTH-SPLIT-1:0] partial_high,
    output wire signed [A_WIDTH+B_WIDTH-1:0]   product
);

    localparam LOW_WIDTH  = A_WIDTH + SPLIT + 1;
    localparam HIGH_WIDTH = A_WIDTH + B_WIDTH - SPLIT;

    wire signed [SPLIT:0]           b_low  = {1'b0, b[SPLIT-1:0]};
    wire signed [B_WIDTH-SPLIT-1:0] b_high = b[B_WIDTH-1:SPLIT];

    reg  signed [LOW_WIDTH-1:0]     low_q;
    reg  signed [HIGH_WIDTH-1:0]    high_q;

    // Partial products
    always @(posedge clk) begin
        low_q  <= a * b_low;
        high_q <= a * b_high;
    end

    // The product is low + high * 2^SPLIT; a user may instead fold the two
    // partials into a wider sum of its own.
    wire signed [A_WIDTH+B_WIDTH-1:0] low_ext  = {{(A_WIDTH+B_WIDTH-LOW_WIDTH){low_q[LOW_WIDTH-1]}}, low_q};
    wire signed [A_WIDTH+B_WIDTH-1:0] high_ext = {{SPLIT{high_q[HIGH_WIDTH-1]}}, high_q};

    assign partial_low  = low_q;
    assign partial_high = high_q;
    assign product      = low_ext + (high_ext <<< SPLIT);

endmodule
