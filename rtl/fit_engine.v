// ---------------------------------------------------------------------------
// fit_engine.v    Distance, tangent point and weighted sums
// ---------------------------------------------------------------------------

module fit_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         bist_active,
    input  wire [15:0]  residual_cut,

    output wire         bank_read,
    output wire [2:0]   bank_slot,
    output wire         bank_take,
    output wire         bank_release,
    input  wire         bank_cand_ready,
    input  wire [63:0]  bank_data,

    output wire         seed_rd_valid,
    output wire [7:0]   seed_rd_addr,
    input  wire         seed_rd_ready,
    input  wire [47:0]  seed_rd_data,

    output wire         result_valid,
    input  wire         result_ready,
    output wire [67:0]  result_data,

    input  wire [4:0]   phase,
    input  wire         pass_run,
    input  wire [7:0]   pass_mask,
    input  wire         cand_start,
    input  wire         cand_finish,
    input  wire         cand_fitted,
    input  wire         cand_release,
    input  wire         line_update,
    output wire         next_ready,
    output wire         result_busy,
    output wire [23:0]  pass_chi,
    output wire         worst_valid,
    output wire [2:0]   worst_slot,
    output wire [7:0]   pass_usable,

    output wire [11:0]  sum_w,
    output wire [29:0]  sum_z,
    output wire [29:0]  sum_y,
    output wire [47:0]  sum_zz,
    output wire [47:0]  sum_zy,
    input  wire [15:0]  solved_b,
    input  wire [19:0]  solved_a
);

    // =======================================================================
    // Clock gate
    // =======================================================================

    wire gclk;
    wire busy;

    // Reset wins over the gate, so a reset pulse at a BIST start still
    // reaches every register of the engine.
    wire gate_enable = !rst_n || (!bist_active && busy);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gclk        (gclk)
    );

    // =======================================================================
    // Bank accesses
    // =======================================================================

    localparam [2:0] PF_IDLE  = 3'd0;
    localparam [2:0] PF_SLOT  = 3'd1;
    localparam [2:0] PF_ASK   = 3'd2;
    localparam [2:0] PF_WAIT  = 3'd3;
    localparam [2:0] PF_LOAD  = 3'd4;
    localparam [2:0] PF_CALC  = 3'd5;
    localparam [2:0] PF_READY = 3'd6;

    reg [2:0] prefetch_state;

    // Pass reads fill phases 0 to 7, and the next candidate's slot 0 is
    // taken only outside them, so both share the bank port.
    wire read_window = (phase[4:3] == 2'd0);

    assign bank_read    = pass_run && read_window;
    assign bank_slot    = phase[2:0];
    assign bank_take    = (prefetch_state == PF_IDLE) && bank_cand_ready && !read_window;
    assign bank_release = cand_release;

    // Access tracking up to the bank data
    reg [2:0] read_pipe;
    reg [8:0] read_slot_pipe;
    reg [2:0] take_pipe;

    always @(posedge gclk) begin
        if (!rst_n) begin
            read_pipe <= 3'd0;
            take_pipe <= 3'd0;
        end else begin
            read_pipe <= {read_pipe[1:0], bank_read};
            take_pipe <= {take_pipe[1:0], bank_take};
        end
    end

    always @(posedge gclk) begin
        read_slot_pipe <= {read_slot_pipe[5:0], bank_slot};
    end

    wire       hit_valid = read_pipe[2];
    wire [2:0] hit_slot  = read_slot_pipe[8:6];
    wire       take_data = take_pipe[2];

    // =======================================================================
    // Candidate registers
    // =======================================================================

    // Next candidate, read ahead during the current one
    reg [7:0]  next_addr;
    reg [15:0] next_y0;
    reg [15:0] next_z0;
    reg [15:0] next_b;
    reg [15:0] next_icpt;
    reg [11:0] next_id;
    reg [19:0] next_a;

    // Current candidate
    reg [15:0] cur_y0;
    reg [15:0] cur_z0;
    reg [15:0] cur_b;
    reg [15:0] cur_icpt;
    reg [11:0] cur_id;

    // Finished candidate waiting for its segment conversion
    reg        fin_fitted;
    reg [15:0] fin_b;
    reg [20:0] fin_ay;
    reg [15:0] fin_z0;
    reg [15:0] fin_chi;
    reg [7:0]  fin_mask;
    reg [11:0] fin_id;

    // Line of the pass
    reg [15:0] line_b;
    reg [19:0] line_a;
    reg [15:0] line_mag;
    reg [14:0] line_c;
    reg [14:0] line_s;

    // =======================================================================
    // Shared multiplier for b*z, sine, seed load and segment output
    // =======================================================================

    reg        line_new;
    reg        cos_mult;
    reg        cos_lookup;
    reg        cos_ready;
    reg        fin_pending;
    reg        res_valid;
    reg        sin_issue_q;
    reg        out_issue_q;
    reg        seed_issue_q;

    wire        pick_sin  = cos_ready;
    wire        pick_hit  = hit_valid && !cos_ready;
    wire        pick_out  = !cos_ready && !hit_valid && fin_pending && !res_valid;
    wire        pick_seed = !cos_ready && !hit_valid && !pick_out && (prefetch_state == PF_LOAD);

    wire [15:0] hit_z = (hit_slot == 3'd0) ? 16'd0 : bank_data[31:16];

    wire [15:0] shared_a = pick_seed ? next_b :
                           pick_out  ? fin_b  :
                                       line_b;
    wire [15:0] shared_x = pick_sin  ? {1'b0, line_c} :
                           pick_hit  ? hit_z          :
                           pick_out  ? fin_z0         :
                                       next_z0;

    wire signed [24:0] shared_low;
    wire signed [23:0] shared_high;
    wire signed [31:0] shared_product;

    fit_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .SPLIT   (8)
    ) u_mult_bz (
        .clk          (gclk),
        .a            (shared_a),
        .b            (shared_x),
        .partial_low  (shared_low),
        .partial_high (shared_high),
        .product      (shared_product)
    );

    wire signed [33:0] shared_low_ext  = {{9{shared_low[24]}}, shared_low};
    wire signed [33:0] shared_high_ext = {{2{shared_high[23]}}, shared_high, 8'd0};

    always @(posedge gclk) begin
        if (!rst_n) begin
            sin_issue_q  <= 1'b0;
            out_issue_q  <= 1'b0;
            seed_issue_q <= 1'b0;
        end else begin
            sin_issue_q  <= pick_sin;
            out_issue_q  <= pick_out;
            seed_issue_q <= pick_seed;
        end
    end

    // =======================================================================
    // Seed read and seed load
    // =======================================================================

    reg [2:0] seed_pipe;

    assign seed_rd_valid = (prefetch_state == PF_ASK);
    assign seed_rd_addr  = next_addr;

    wire seed_accept = seed_rd_valid && seed_rd_ready;
    wire seed_data   = seed_pipe[2];

    always @(posedge gclk) begin
        if (!rst_n) begin
            prefetch_state <= PF_IDLE;
            seed_pipe      <= 3'd0;
        end else begin
            seed_pipe <= {seed_pipe[1:0], seed_accept};
            case (prefetch_state)
                PF_IDLE:  if (bank_take)     prefetch_state <= PF_SLOT;
                PF_SLOT:  if (take_data)     prefetch_state <= PF_ASK;
                PF_ASK:   if (seed_accept)   prefetch_state <= PF_WAIT;
                PF_WAIT:  if (seed_data)     prefetch_state <= PF_LOAD;
                PF_LOAD:  if (pick_seed)     prefetch_state <= PF_CALC;
                PF_CALC:  if (seed_issue_q)  prefetch_state <= PF_READY;
                PF_READY: if (cand_start)    prefetch_state <= PF_IDLE;
                default:                     prefetch_state <= PF_IDLE;
            endcase
        end
    end

    assign next_ready = (prefetch_state == PF_READY);

    // a = sat_20(4 * (A - y0) + ((b * z0) >>> 10)), the product still in
    // its two partials
    wire signed [18:0] seed_base = {next_icpt[15], next_icpt, 2'b00} - {next_y0[15], next_y0, 2'b00};
    wire signed [33:0] seed_wide = {{5{seed_base[18]}}, seed_base, 10'd0} + shared_low_ext + shared_high_ext;
    wire        [23:0] seed_sum  = seed_wide[33:10];
    wire               seed_high = !seed_sum[23] && (seed_sum[22:19] != 4'b0000);
    wire               seed_low  = seed_sum[23] && (seed_sum[22:19] != 4'b1111);
    wire        [19:0] seed_a    = seed_high ? 20'h7FFFF :
                                   seed_low  ? 20'h80000 :
                                               seed_sum[19:0];

    always @(posedge gclk) begin
        if (take_data && prefetch_state == PF_SLOT) begin
            next_y0   <= bank_data[15:0];
            next_z0   <= bank_data[31:16];
            next_addr <= bank_data[60:53];
        end
        if (seed_data && prefetch_state == PF_WAIT) begin
            next_b    <= seed_rd_data[15:0];
            next_icpt <= seed_rd_data[31:16];
            next_id   <= {seed_rd_data[43:40], seed_rd_data[39:32]};
        end
        if (seed_issue_q)
            next_a <= seed_a;
        if (cand_start) begin
            cur_y0   <= next_y0;
            cur_z0   <= next_z0;
            cur_b    <= next_b;
            cur_icpt <= next_icpt;
            cur_id   <= next_id;
        end
    end

    // =======================================================================
    // Line, cosine and sine
    // =======================================================================

    wire        line_load = cand_start || line_update;
    wire [15:0] load_b    = cand_start ? next_b : solved_b;

    always @(posedge gclk) begin
        if (line_load) begin
            line_b   <= load_b;
            line_a   <= cand_start ? next_a : solved_a;
            line_mag <= load_b[15] ? (16'd0 - load_b) : load_b;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            line_new   <= 1'b0;
            cos_mult   <= 1'b0;
            cos_lookup <= 1'b0;
            cos_ready  <= 1'b0;
        end else begin
            line_new   <= line_load;
            cos_mult   <= line_new;
            cos_lookup <= cos_mult;
            cos_ready  <= cos_lookup;
        end
    end

    // m = |b|, j = m >> 8, f = m & 255
    wire [14:0] cos_base;
    wire [8:0]  cos_step;

    fit_cos_table u_cos_table (
        .index (line_mag[15:8]),
        .base  (cos_base),
        .step  (cos_step)
    );

    reg [14:0] cos_base_q;
    reg [8:0]  cos_step_q;
    reg [16:0] cos_drop_q;

    always @(posedge gclk) begin
        if (line_new) begin
            cos_base_q <= cos_base;
            cos_step_q <= cos_step;
        end
        if (cos_mult)
            cos_drop_q <= cos_step_q * line_mag[7:0];
    end

    // c = C[j] + (((C[j+1] - C[j]) * f) >>> 8), with the step stored positive
    wire [16:0] cos_round = cos_drop_q + 17'd255;

    always @(posedge gclk) begin
        if (cos_lookup)
            line_c <= cos_base_q - {6'd0, cos_round[16:8]};
        if (sin_issue_q)
            line_s <= shared_product[26:12];
    end

    // =======================================================================
    // Hit pipeline
    // =======================================================================

    // Stage 0: bank data and b*z partial products
    wire [15:0] hit_y      = (hit_slot == 3'd0) ? 16'd0 : bank_data[15:0];
    wire [15:0] hit_r      = bank_data[47:32];
    wire [3:0]  hit_k      = bank_data[51:48];
    wire        hit_usable = bank_data[52] && (hit_k != 4'd15);
    wire        hit_active = hit_usable && pass_mask[hit_slot];
    wire [3:0]  hit_wexp   = hit_k[3] ? 4'd0 : (4'd8 - {1'b0, hit_k[2:0]});

    reg  [7:0] usable_q;

    always @(posedge gclk) begin
        if (!rst_n)
            usable_q <= 8'd0;
        else if (hit_valid)
            usable_q[hit_slot] <= hit_usable;
    end

    assign pass_usable = usable_q;

    reg [6:1] stage_valid;

    always @(posedge gclk) begin
        if (!rst_n)
            stage_valid <= 6'd0;
        else
            stage_valid <= {stage_valid[5:1], hit_valid};
    end

    reg        s1_active;
    reg [2:0]  s1_slot;
    reg [15:0] s1_y;
    reg [15:0] s1_z;
    reg [15:0] s1_r;
    reg [3:0]  s1_wexp;

    always @(posedge gclk) begin
        s1_active <= hit_active;
        s1_slot   <= hit_slot;
        s1_y      <= hit_y;
        s1_z      <= hit_z;
        s1_r      <= hit_r;
        s1_wexp   <= hit_wexp;
    end

    // Stage 1: u = 4y - a - ((b * z) >>> 10), taken as
    // (1024 * (4y - a) + 1023 - b * z) >>> 10 so that the floor of the
    // product folds into one sum with its partials.
    wire signed [33:0] u_wide = {{6{s1_y[15]}}, s1_y, 12'd0}
                              - {{4{line_a[19]}}, line_a, 10'd0}
                              + 34'sd1023
                              - shared_low_ext
                              - shared_high_ext;

    reg        s2_active;
    reg [2:0]  s2_slot;
    reg [15:0] s2_y;
    reg [15:0] s2_z;
    reg [15:0] s2_r;
    reg [3:0]  s2_wexp;
    reg [21:0] s2_u;

    always @(posedge gclk) begin
        s2_active <= s1_active;
        s2_slot   <= s1_slot;
        s2_y      <= s1_y;
        s2_z      <= s1_z;
        s2_r      <= s1_r;
        s2_wexp   <= s1_wexp;
        s2_u      <= u_wide[31:10];
    end

    // Stage 2: d = (c * u) >>> 14, (r * c) >>> 14, (r * s) >>> 14
    wire signed [37:0] cu_product = $signed(s2_u) * $signed({1'b0, line_c});
    wire        [30:0] rc_product = s2_r * line_c;
    wire signed [31:0] rs_product = $signed({1'b0, s2_r}) * $signed(line_s);

    reg        s3_active;
    reg [2:0]  s3_slot;
    reg [15:0] s3_y;
    reg [15:0] s3_z;
    reg [15:0] s3_r;
    reg [3:0]  s3_wexp;
    reg [21:0] s3_d;
    reg [15:0] s3_rc;
    reg [16:0] s3_rs;

    always @(posedge gclk) begin
        s3_active <= s2_active;
        s3_slot   <= s2_slot;
        s3_y      <= s2_y;
        s3_z      <= s2_z;
        s3_r      <= s2_r;
        s3_wexp   <= s2_wexp;
        s3_d      <= cu_product[35:14];
        s3_rc     <= rc_product[29:14];
        s3_rs     <= rs_product[30:14];
    end

    // Stage 3: side, residual and tangent point. A hit outside the mask
    // leaves zeros, which add nothing to the sums and never pass the cut.
    wire               side_pos = !s3_d[21];
    wire signed [22:0] d_ext    = {s3_d[21], s3_d};
    wire signed [22:0] r_ext    = {7'd0, s3_r};
    wire signed [22:0] res_pos  = d_ext - r_ext;
    wire signed [22:0] res_neg  = d_ext + r_ext;
    wire signed [22:0] mag_pos  = res_pos[22] ? (r_ext - d_ext) : res_pos;
    wire signed [22:0] mag_neg  = res_neg[22] ? (23'd0 - d_ext - r_ext) : res_neg;
    wire        [22:0] res_mag  = side_pos ? mag_pos : mag_neg;
    wire        [15:0] res_clip = (res_mag[22:16] != 7'd0) ? 16'hFFFF : res_mag[15:0];

    wire signed [18:0] y4       = {s3_y[15], s3_y, 2'b00};
    wire signed [18:0] z4       = {s3_z[15], s3_z, 2'b00};
    wire signed [18:0] rc_ext   = {3'd0, s3_rc};
    wire signed [18:0] rs_ext   = {{2{s3_rs[16]}}, s3_rs};
    wire signed [18:0] tan_y    = side_pos ? (y4 - rc_ext) : (y4 + rc_ext);
    wire signed [18:0] tan_z    = side_pos ? (z4 + rs_ext) : (z4 - rs_ext);

    reg        s4_active;
    reg        s4_first;
    reg [2:0]  s4_slot;
    reg [3:0]  s4_wexp;
    reg [15:0] s4_res;
    reg [18:0] s4_ty;
    reg [18:0] s4_tz;

    always @(posedge gclk) begin
        s4_active <= s3_active;
        s4_first  <= (s3_slot == 3'd0);
        s4_slot   <= s3_slot;
        s4_wexp   <= s3_wexp;
        s4_res    <= s3_active ? res_clip : 16'd0;
        s4_ty     <= s3_active ? tan_y : 19'd0;
        s4_tz     <= s3_active ? tan_z : 19'd0;
    end

    // Stage 4: squares and product, W*tz, W*ty, worst hit
    wire        [31:0] sq_product = s4_res * s4_res;
    wire signed [37:0] zz_product = $signed(s4_tz) * $signed(s4_tz);
    wire signed [37:0] zy_product = $signed(s4_tz) * $signed(s4_ty);

    reg        s5_first;
    reg [3:0]  s5_wexp;
    reg [8:0]  s5_w;
    reg [26:0] s5_wtz;
    reg [26:0] s5_wty;
    reg [31:0] s5_sq;
    reg [36:0] s5_zz;
    reg [36:0] s5_zy;

    always @(posedge gclk) begin
        s5_first <= s4_first;
        s5_wexp  <= s4_wexp;
        s5_w     <= s4_active ? (9'd1 << s4_wexp) : 9'd0;
        s5_wtz   <= $signed({{8{s4_tz[18]}}, s4_tz}) <<< s4_wexp;
        s5_wty   <= $signed({{8{s4_ty[18]}}, s4_ty}) <<< s4_wexp;
        s5_sq    <= sq_product;
        s5_zz    <= zz_product[36:0];
        s5_zy    <= zy_product[36:0];
    end

    reg        worst_found;
    reg [15:0] worst_res;
    reg [2:0]  worst_at;

    wire above_cut  = s4_res > residual_cut;
    wire above_last = !worst_found || (s4_res > worst_res);

    always @(posedge gclk) begin
        if (!rst_n) begin
            worst_found <= 1'b0;
        end else if (stage_valid[4]) begin
            if (s4_first)
                worst_found <= above_cut;
            else if (above_cut)
                worst_found <= 1'b1;
        end
    end

    always @(posedge gclk) begin
        if (stage_valid[4] && above_cut && (s4_first || above_last)) begin
            worst_res <= s4_res;
            worst_at  <= s4_slot;
        end
    end

    assign worst_valid = worst_found;
    assign worst_slot  = worst_at;

    // Stage 5: sums; q = (min(|res|, 65535)^2 * W) >> 12
    wire signed [47:0] wzz      = $signed({{11{s5_zz[36]}}, s5_zz}) <<< s5_wexp;
    wire signed [47:0] wzy      = $signed({{11{s5_zy[36]}}, s5_zy}) <<< s5_wexp;
    wire        [31:0] sq_shift = s5_sq >> (4'd12 - s5_wexp);

    reg [11:0] acc_w;
    reg [29:0] acc_z;
    reg [29:0] acc_y;
    reg [47:0] acc_zz;
    reg [47:0] acc_zy;

    wire [11:0] base_w  = s5_first ? 12'd0 : acc_w;
    wire [29:0] base_z  = s5_first ? 30'd0 : acc_z;
    wire [29:0] base_y  = s5_first ? 30'd0 : acc_y;
    wire [47:0] base_zz = s5_first ? 48'd0 : acc_zz;
    wire [47:0] base_zy = s5_first ? 48'd0 : acc_zy;

    always @(posedge gclk) begin
        if (stage_valid[5]) begin
            acc_w  <= base_w + {3'd0, s5_w};
            acc_z  <= base_z + {{3{s5_wtz[26]}}, s5_wtz};
            acc_y  <= base_y + {{3{s5_wty[26]}}, s5_wty};
            acc_zz <= base_zz + wzz;
            acc_zy <= base_zy + wzy;
        end
    end

    reg        s6_first;
    reg [27:0] s6_chi;

    always @(posedge gclk) begin
        s6_first <= s5_first;
        s6_chi   <= sq_shift[27:0];
    end

    // Stage 6: chi-square, saturated at 24 bits
    reg  [23:0] acc_chi;

    wire [23:0] base_chi = s6_first ? 24'd0 : acc_chi;
    wire [23:0] chi_add  = (s6_chi[27:24] != 4'd0) ? 24'hFFFFFF : s6_chi[23:0];
    wire [24:0] chi_sum  = {1'b0, base_chi} + {1'b0, chi_add};

    always @(posedge gclk) begin
        if (stage_valid[6])
            acc_chi <= chi_sum[24] ? 24'hFFFFFF : chi_sum[23:0];
    end

    assign sum_w    = acc_w;
    assign sum_z    = acc_z;
    assign sum_y    = acc_y;
    assign sum_zz   = acc_zz;
    assign sum_zy   = acc_zy;
    assign pass_chi = acc_chi;

    // =======================================================================
    // Segment result
    // =======================================================================

    reg [67:0] res_data;

    wire [15:0] chi_word = (pass_chi > 24'h00FFFE) ? 16'hFFFE : pass_chi[15:0];
    wire [20:0] final_ay = {solved_a[19], solved_a} + {{3{cur_y0[15]}}, cur_y0, 2'b00};

    always @(posedge gclk) begin
        if (cand_finish) begin
            fin_fitted <= cand_fitted;
            fin_b      <= cand_fitted ? solved_b : cur_b;
            fin_ay     <= cand_fitted ? final_ay : {5'd0, cur_icpt};
            fin_z0     <= cur_z0;
            fin_chi    <= cand_fitted ? chi_word : 16'hFFFF;
            fin_mask   <= cand_fitted ? (pass_mask & usable_q) : 8'd0;
            fin_id     <= cur_id;
        end
    end

    // intercept = sat_16((a + 4 * y0 - ((b * z0) >>> 10)) >>> 2), taken as
    // (1024 * (a + 4 * y0) + 1023 - b * z0) >>> 12
    wire signed [33:0] out_wide = {{3{fin_ay[20]}}, fin_ay, 10'h3FF}
                                - shared_low_ext
                                - shared_high_ext;
    wire        [21:0] out_quad = out_wide[33:12];
    wire               out_high = !out_quad[21] && (out_quad[20:15] != 6'b000000);
    wire               out_low  = out_quad[21] && (out_quad[20:15] != 6'b111111);
    wire        [15:0] out_icpt = !fin_fitted ? fin_ay[15:0] :
                                  out_high    ? 16'h7FFF     :
                                  out_low     ? 16'h8000     :
                                                out_quad[15:0];

    always @(posedge gclk) begin
        if (!rst_n) begin
            fin_pending <= 1'b0;
            res_valid   <= 1'b0;
        end else begin
            if (cand_finish)
                fin_pending <= 1'b1;
            else if (pick_out)
                fin_pending <= 1'b0;

            if (out_issue_q)
                res_valid <= 1'b1;
            else if (result_ready)
                res_valid <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (out_issue_q)
            res_data <= {fin_id, fin_mask, fin_chi, out_icpt, fin_b};
    end

    assign result_valid = res_valid;
    assign result_data  = res_data;
    assign result_busy  = res_valid;

    // =======================================================================
    // Activity for the clock gate
    // =======================================================================

    assign busy = pass_run || bank_cand_ready || (prefetch_state != PF_IDLE)
               || fin_pending || res_valid || line_new || cos_mult || cos_lookup || cos_ready
               || (read_pipe != 3'd0) || sin_issue_q || out_issue_q || seed_issue_q
               || (stage_valid != 6'd0);

endmodule
