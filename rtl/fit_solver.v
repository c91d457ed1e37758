// ---------------------------------------------------------------------------
// fit_solver.v    Shared 2x2 solve with reciprocal
// ---------------------------------------------------------------------------

module fit_solver #(
    parameter ENGINES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,
    input  wire                  bist_active,

    input  wire [ENGINES-1:0]    solve_select,
    input  wire [12*ENGINES-1:0] sum_w,
    input  wire [30*ENGINES-1:0] sum_z,
    input  wire [30*ENGINES-1:0] sum_y,
    input  wire [48*ENGINES-1:0] sum_zz,
    input  wire [48*ENGINES-1:0] sum_zy,

    output wire                  solve_singular,
    output wire [15:0]           solved_b,
    output wire [19:0]           solved_a
);

    // =======================================================================
    // Stage control and clock gate
    // =======================================================================

    // stage[k] is high while stage k works on a solve. Solves arrive at
    // least ten cycles apart, so each stage, each shared multiplier and the
    // normalizers serve one solve at a time.
    wire        start = |solve_select;
    reg  [11:1] stage;
    wire        gclk;

    wire gate_enable = !rst_n || (!bist_active && (start || (stage != 11'd0)));

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    always @(posedge gclk) begin
        if (!rst_n)
            stage <= 11'd0;
        else
            stage <= {stage[10:1], start};
    end

    // =======================================================================
    // Stage 0: engine select and normalization
    // =======================================================================

    reg [11:0] pick_w;
    reg [29:0] pick_z;
    reg [29:0] pick_y;
    reg [47:0] pick_zz;
    reg [47:0] pick_zy;

    integer e;

    always @(*) begin
        pick_w  = 12'd0;
        pick_z  = 30'd0;
        pick_y  = 30'd0;
        pick_zz = 48'd0;
        pick_zy = 48'd0;
        for (e = 0; e < ENGINES; e = e + 1) begin
            pick_w  = pick_w  | ({12{solve_select[e]}} & sum_w[12*e +: 12]);
            pick_z  = pick_z  | ({30{solve_select[e]}} & sum_z[30*e +: 30]);
            pick_y  = pick_y  | ({30{solve_select[e]}} & sum_y[30*e +: 30]);
            pick_zz = pick_zz | ({48{solve_select[e]}} & sum_zz[48*e +: 48]);
            pick_zy = pick_zy | ({48{solve_select[e]}} & sum_zy[48*e +: 48]);
        end
    end

    // The two wide normalizers take the numerators again in stage 5.
    reg  [36:0] diff_b;
    reg  [36:0] diff_a;

    wire [47:0] wide_b = stage[5] ? {{11{diff_b[36]}}, diff_b} : pick_zz;
    wire [47:0] wide_a = stage[5] ? {{11{diff_a[36]}}, diff_a} : pick_zy;

    wire [17:0] norm_z_m;
    wire [17:0] norm_y_m;
    wire [17:0] norm_b_m;
    wire [17:0] norm_a_m;
    wire [3:0]  norm_z_e;
    wire [3:0]  norm_y_e;
    wire [4:0]  norm_b_e;
    wire [4:0]  norm_a_e;

    fit_normalize #(
        .WIDTH     (30),
        .EXP_WIDTH (4)
    ) u_norm_z (
        .value    (pick_z),
        .mantissa (norm_z_m),
        .exponent (norm_z_e)
    );

    fit_normalize #(
        .WIDTH     (30),
        .EXP_WIDTH (4)
    ) u_norm_y (
        .value    (pick_y),
        .mantissa (norm_y_m),
        .exponent (norm_y_e)
    );

    fit_normalize #(
        .WIDTH     (48),
        .EXP_WIDTH (5)
    ) u_norm_b (
        .value    (wide_b),
        .mantissa (norm_b_m),
        .exponent (norm_b_e)
    );

    fit_normalize #(
        .WIDTH     (48),
        .EXP_WIDTH (5)
    ) u_norm_a (
        .value    (wide_a),
        .mantissa (norm_a_m),
        .exponent (norm_a_e)
    );

    // Sw stays below 2^12 and needs no normalization.
    reg [17:0] m_w;
    reg [17:0] m_z;
    reg [17:0] m_y;
    reg [17:0] m_zz;
    reg [17:0] m_zy;
    reg [5:0]  e_z;
    reg [5:0]  e_y;
    reg [5:0]  e_zz;
    reg [5:0]  e_zy;

    always @(posedge gclk) begin
        if (start) begin
            m_w  <= {6'd0, pick_w};
            m_z  <= norm_z_m;
            m_y  <= norm_y_m;
            m_zz <= norm_b_m;
            m_zy <= norm_a_m;
            e_z  <= {2'd0, norm_z_e};
            e_y  <= {2'd0, norm_y_e};
            e_zz <= {1'd0, norm_b_e};
            e_zy <= {1'd0, norm_a_e};
        end
    end

    // =======================================================================
    // Shared multipliers
    // =======================================================================

    // Products by stage of issue
    //   stage 1    A: Sw*Szz    B: Sz*Sz     C: Sw*Szy
    //   stage 2    A: Szz*Sy    B: Sz*Szy    C: Sz*Sy
    //   stage 6    A: mD*r0
    //   stage 8    A: r0*t
    //   stage 10   A: mB*R      B: mA*R
    reg [17:0] mant_d;
    reg [17:0] mant_b;
    reg [17:0] mant_a;
    reg [16:0] recip_seed;
    reg [16:0] newton_t;
    reg [16:0] recip;

    wire [17:0] mult_a_x = stage[10] ? mant_b              :
                           stage[8]  ? {1'b0, recip_seed}  :
                           stage[6]  ? mant_d              :
                                       m_zz;
    wire [17:0] mult_a_y = stage[10] ? {1'b0, recip}       :
                           stage[8]  ? {1'b0, newton_t}    :
                           stage[6]  ? {1'b0, recip_seed}  :
                           stage[2]  ? m_y                 :
                                       m_w;
    wire [17:0] mult_b_x = stage[10] ? mant_a              :
                                       m_z;
    wire [17:0] mult_b_y = stage[10] ? {1'b0, recip}       :
                           stage[2]  ? m_zy                :
                                       m_z;
    wire [17:0] mult_c_x = stage[2]  ? m_z                 :
                                       m_zy;
    wire [17:0] mult_c_y = stage[2]  ? m_y                 :
                                       m_w;

    wire signed [35:0] prod_a;
    wire signed [35:0] prod_b;
    wire signed [35:0] prod_c;

    fit_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (18),
        .SPLIT   (9)
    ) u_mult_a (
        .clk          (gclk),
        .a            (mult_a_x),
        .b            (mult_a_y),
        .partial_low  (),
        .partial_high (),
        .product      (prod_a)
    );

    fit_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (18),
        .SPLIT   (9)
    ) u_mult_b (
        .clk          (gclk),
        .a            (mult_b_x),
        .b            (mult_b_y),
        .partial_low  (),
        .partial_high (),
        .product      (prod_b)
    );

    fit_multiplier #(
        .A_WIDTH (18),
        .B_WIDTH (18),
        .SPLIT   (9)
    ) u_mult_c (
        .clk          (gclk),
        .a            (mult_c_x),
        .b            (mult_c_y),
        .partial_low  (),
        .partial_high (),
        .product      (prod_c)
    );

    // =======================================================================
    // Stage 1: exponents of the products and of the differences
    // =======================================================================

    wire [5:0] x_d1 = e_zz;
    wire [5:0] x_d2 = e_z + e_z;
    wire [5:0] x_b1 = e_zy;
    wire [5:0] x_b2 = e_z + e_y;
    wire [5:0] x_a1 = e_zz + e_y;
    wire [5:0] x_a2 = e_z + e_zy;

    wire [5:0] x_d  = (x_d1 > x_d2) ? x_d1 : x_d2;
    wire [5:0] x_b  = (x_b1 > x_b2) ? x_b1 : x_b2;
    wire [5:0] x_a  = (x_a1 > x_a2) ? x_a1 : x_a2;

    reg [5:0] exp_d;
    reg [5:0] exp_b;
    reg [5:0] exp_a;
    reg [5:0] shift_d1;
    reg [5:0] shift_d2;
    reg [5:0] shift_b1;
    reg [5:0] shift_b2;
    reg [5:0] shift_a1;
    reg [5:0] shift_a2;

    always @(posedge gclk) begin
        if (stage[1]) begin
            exp_d    <= x_d;
            exp_b    <= x_b;
            exp_a    <= x_a;
            shift_d1 <= x_d - x_d1;
            shift_d2 <= x_d - x_d2;
            shift_b1 <= x_b - x_b1;
            shift_b2 <= x_b - x_b2;
            shift_a1 <= x_a - x_a1;
            shift_a2 <= x_a - x_a2;
        end
    end

    // =======================================================================
    // Stages 2 to 4: aligned products, determinant and numerators
    // =======================================================================

    reg [35:0] align_d1;
    reg [35:0] align_d2;
    reg [35:0] align_b1;
    reg [35:0] align_b2;
    reg [35:0] align_a1;
    reg [35:0] align_a2;
    reg [36:0] diff_d;

    always @(posedge gclk) begin
        if (stage[2]) begin
            align_d1 <= prod_a >>> shift_d1;
            align_d2 <= prod_b >>> shift_d2;
            align_b1 <= prod_c >>> shift_b1;
        end
        if (stage[3]) begin
            align_a1 <= prod_a >>> shift_a1;
            align_a2 <= prod_b >>> shift_a2;
            align_b2 <= prod_c >>> shift_b2;
            diff_d   <= {align_d1[35], align_d1} - {align_d2[35], align_d2};
        end
        if (stage[4]) begin
            diff_b <= {align_b1[35], align_b1} - {align_b2[35], align_b2};
            diff_a <= {align_a1[35], align_a1} - {align_a2[35], align_a2};
        end
    end

    // =======================================================================
    // Stage 4: singular test and determinant normalization
    // =======================================================================

    // The determinant is brought into [2^16, 2^17) by its leading one.
    reg        lead_above;
    reg        lead_pick;
    reg [16:0] lead_mant;
    reg [5:0]  lead_pos;

    wire [51:0] diff_d_ext = {diff_d[35:0], 16'd0};

    integer k;

    always @(*) begin
        lead_above = 1'b0;
        lead_mant  = 17'd0;
        lead_pos   = 6'd0;
        for (k = 35; k >= 0; k = k - 1) begin
            lead_pick  = diff_d[k] & !lead_above;
            lead_mant  = lead_mant | ({17{lead_pick}} & diff_d_ext[k+16 -: 17]);
            lead_pos   = lead_pos | ({6{lead_pick}} & k[5:0]);
            lead_above = lead_above | diff_d[k];
        end
    end

    reg       singular;
    reg [5:0] lead_q;

    always @(posedge gclk) begin
        if (!rst_n)
            singular <= 1'b0;
        else if (stage[4])
            singular <= diff_d[36] || (diff_d == 37'd0);
    end

    always @(posedge gclk) begin
        if (stage[4]) begin
            mant_d <= {1'b0, lead_mant};
            lead_q <= lead_pos;
        end
    end

    assign solve_singular = singular;

    // =======================================================================
    // Stage 5: reciprocal seed and numerator normalization
    // =======================================================================

    wire [16:0] table_seed;

    fit_recip_table u_recip_table (
        .index (mant_d[15:10]),
        .seed  (table_seed)
    );

    reg [4:0] exp_nb;
    reg [4:0] exp_na;

    always @(posedge gclk) begin
        if (stage[5]) begin
            recip_seed <= table_seed;
            mant_b     <= norm_b_m;
            mant_a     <= norm_a_m;
            exp_nb     <= norm_b_e;
            exp_na     <= norm_a_e;
        end
    end

    // =======================================================================
    // Stage 6: output shifts
    // =======================================================================

    // n = bitlen(vD) - 18 = lead - 16
    // b' shift = 21 - eB - gB + n + eD, a' shift = 33 - eA - gA + n + eD
    wire signed [8:0] shift_b_raw = 9'sd5  - $signed({3'd0, exp_b}) - $signed({4'd0, exp_nb})
                                  + $signed({3'd0, lead_q}) + $signed({3'd0, exp_d});
    wire signed [8:0] shift_a_raw = 9'sd17 - $signed({3'd0, exp_a}) - $signed({4'd0, exp_na})
                                  + $signed({3'd0, lead_q}) + $signed({3'd0, exp_d});

    // Beyond these bounds the saturated result no longer changes.
    wire [5:0] shift_b_clamp = (shift_b_raw < -9'sd16) ? 6'd0  :
                               (shift_b_raw > 9'sd35)  ? 6'd51 :
                               shift_b_raw[5:0] + 6'd16;
    wire [5:0] shift_a_clamp = (shift_a_raw < -9'sd20) ? 6'd0  :
                               (shift_a_raw > 9'sd35)  ? 6'd55 :
                               shift_a_raw[5:0] + 6'd20;

    reg [5:0] shift_b;
    reg [5:0] shift_a;

    always @(posedge gclk) begin
        if (stage[6]) begin
            shift_b <= shift_b_clamp;
            shift_a <= shift_a_clamp;
        end
    end

    // =======================================================================
    // Stages 7 and 9: one Newton step
    // =======================================================================

    // t = (2^34 - mD * r0) >> 17, R = (r0 * t) >> 16
    wire [35:0] newton_diff = 36'h400000000 - prod_a;

    always @(posedge gclk) begin
        if (stage[7])
            newton_t <= newton_diff[33:17];
        if (stage[9])
            recip <= prod_a[32:16];
    end

    // =======================================================================
    // Stage 11: slope and intercept
    // =======================================================================

    wire signed [51:0] slope_wide = $signed({prod_a, 16'd0}) >>> shift_b;
    wire signed [55:0] icpt_wide  = $signed({prod_b, 20'd0}) >>> shift_a;

    wire slope_fits = (slope_wide[51:15] == {37{1'b0}}) || (slope_wide[51:15] == {37{1'b1}});
    wire icpt_fits  = (icpt_wide[55:19] == {37{1'b0}}) || (icpt_wide[55:19] == {37{1'b1}});

    wire [15:0] slope_sat = slope_fits ? slope_wide[15:0] :
                            prod_a[35] ? 16'h8000         :
                                         16'h7FFF;
    wire [19:0] icpt_sat  = icpt_fits  ? icpt_wide[19:0]  :
                            prod_b[35] ? 20'h80000        :
                                         20'h7FFFF;

    reg [15:0] line_b;
    reg [19:0] line_a;

    always @(posedge gclk) begin
        if (stage[11]) begin
            line_b <= slope_sat;
            line_a <= icpt_sat;
        end
    end

    assign solved_b = line_b;
    assign solved_a = line_a;

endmodule
