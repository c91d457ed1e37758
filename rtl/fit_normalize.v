// ---------------------------------------------------------------------------
// fit_normalize.v    Signed operand cut to 18 significant bits
// ---------------------------------------------------------------------------

module fit_normalize #(
    parameter WIDTH     = 48,
    parameter EXP_WIDTH = 5
) (
    input  wire signed [WIDTH-1:0] value,
    output reg  signed [17:0]      mantissa,
    output reg  [EXP_WIDTH-1:0]    exponent
);

    localparam SPAN = WIDTH - 18;

    // Bits above the 18-bit window that differ from the sign
    wire [SPAN-1:0] differ = value[WIDTH-2:17] ^ {SPAN{value[WIDTH-1]}};

    // One-hot choice of the shift, then an AND-OR select
    integer k;
    reg     above;
    reg     pick;

    always @(*) begin
        above    = 1'b0;
        mantissa = 18'd0;
        exponent = {EXP_WIDTH{1'b0}};
        for (k = SPAN; k >= 1; k = k - 1) begin
            pick     = differ[k-1] & !above;
            mantissa = mantissa | ({18{pick}} & value[k+17 -: 18]);
            exponent = exponent | ({EXP_WIDTH{pick}} & k[EXP_WIDTH-1:0]);
            above    = above | differ[k-1];
        end
        mantissa = mantissa | ({18{!above}} & value[17:0]);
    end

endmodule
