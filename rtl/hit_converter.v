// ---------------------------------------------------------------------------
// hit_converter.v    Hit conversion, seed pairing and bank fill
// ---------------------------------------------------------------------------

module hit_converter #(
    parameter ENGINES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               ports_open,

    input  wire               hit_valid,
    input  wire [31:0]        hit_data,
    output reg                hit_ready,

    input  wire               pair_valid,
    input  wire [11:0]        pair_id,
    input  wire [7:0]         pair_addr,
    input  wire               seed_unpaired,
    output reg                pair_pop,

    input  wire [ENGINES-1:0] fill_ready,
    output reg  [ENGINES-1:0] fill_valid,
    output reg  [2:0]         fill_slot,
    output reg  [63:0]        fill_data,
    output reg                fill_end,

    input  wire               table_start,
    input  wire               table_write,
    input  wire [1:0]         table_kind,
    input  wire               table_ml,
    input  wire [7:0]         table_index,
    input  wire               table_half,
    input  wire [31:0]        table_wdata,
    output reg                table_done,
    output reg  [15:0]        table_rdata,

    input  wire [63:0]        weight_table,
    output reg                stale_group,
    output reg                dropped_hit,

    input  wire               bist_en,
    input  wire [5:0]         bist_men,
    input  wire               bist_wen,
    input  wire               bist_ren,
    input  wire [7:0]         bist_addr,
    input  wire [31:0]        bist_din,
    output wire [31:0]        t0_dout,
    output wire [63:0]        rt_dout,
    output wire [63:0]        geom_dout
);

    localparam KIND_T0   = 2'd0;
    localparam KIND_RT   = 2'd1;
    localparam KIND_GEOM = 2'd2;

    localparam CREDITS   = 3'd4;
    localparam [1:0] LAST_ENGINE = ENGINES[1:0] - 2'd1;

    localparam ST_START   = 3'd0;
    localparam ST_FILL    = 3'd1;
    localparam ST_PAD     = 3'd2;
    localparam ST_DROP    = 3'd3;
    localparam ST_DISCARD = 3'd4;

    genvar e;

    // =========================================================================
    // Entry
    // =========================================================================

    reg        ring_wait_q;
    reg        entry_in_group_q;
    reg  [2:0] credit_q;

    wire       accept = hit_valid && hit_ready;
    wire       inject = ring_wait_q;
    wire       pop;

    wire [2:0] credit_next  = credit_q + {2'd0, accept} - {2'd0, pop};
    wire [2:0] credit_after = credit_q + {2'd0, accept};
    wire       group_next   = accept ? !hit_data[31] : entry_in_group_q;

    // A ring access takes the entry in the cycle after its start, in which
    // hit_ready is held low. A credit returned by the fill side counts for
    // hit_ready one cycle late, which keeps the pairing logic off this path.
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_wait_q      <= 1'b0;
            entry_in_group_q <= 1'b0;
            credit_q         <= 3'd0;
            hit_ready        <= 1'b0;
        end else begin
            ring_wait_q      <= table_start;
            entry_in_group_q <= group_next;
            credit_q         <= credit_next;
            hit_ready        <= ports_open && (credit_after < CREDITS) && !table_start
                                && (group_next || seed_unpaired);
        end
    end

    // =========================================================================
    // Conversion pipeline
    // =========================================================================

    reg  [8:1] hit_q;
    reg  [8:1] ring_q;
    wire       gclk;

    always @(posedge clk) begin
        if (!rst_n) begin
            hit_q  <= 8'd0;
            ring_q <= 8'd0;
        end else begin
            hit_q  <= {hit_q[7:1], accept};
            ring_q <= {ring_q[7:1], inject};
        end
    end

    // Pipeline data registers stop while no hit or ring access is in flight.
    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (accept || inject || (|hit_q) || (|ring_q)),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // The hit buffer also moves when the fill side takes a hit.
    wire bclk;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (hit_q[8] || pop),
        .test_enable (scan_en),
        .gclk        (bclk)
    );

    // Stage data
    reg  [9:0]  drift_q [1:3];
    reg  [5:0]  frac_q  [4:6];
    reg  [8:1]  ml_q;
    reg  [7:0]  index_q [1:5];
    reg  [11:0] id_q    [1:8];
    reg  [8:1]  last_q;
    reg  [15:0] product_q;
    reg  [15:0] offset_q;
    reg  [15:0] radius_q;
    integer     s;

    // Stage 3: corrected time
    // Both multilayers' differences are formed and the select follows, so that
    // the wide select is not in front of the subtraction.
    wire [15:0] t0_word    = ml_q[3] ? t0_dout[31:16] : t0_dout[15:0];
    wire [16:0] time_ml0   = {3'd0, drift_q[3], 4'd0} - {1'b0, t0_dout[15:0]};
    wire [16:0] time_ml1   = {3'd0, drift_q[3], 4'd0} - {1'b0, t0_dout[31:16]};
    wire [16:0] time_diff  = ml_q[3] ? time_ml1 : time_ml0;
    wire [13:0] time_corr  = time_diff[16] ? 14'd0 : time_diff[13:0];

    // Stage 6: r(t) slope times fraction
    wire [31:0] rt_word    = ml_q[6] ? rt_dout[63:32] : rt_dout[31:0];
    wire [22:0] rt_product = $signed(rt_word[31:16]) * $signed({1'b0, frac_q[6]});

    // Stage 7: radius
    wire [17:0] radius_sum = {2'd0, offset_q} + {{2{product_q[15]}}, product_q};
    wire [15:0] radius     = radius_sum[17] ? 16'd0 :
                             radius_sum[16] ? 16'hFFFF : radius_sum[15:0];

    // Stage 8: weight code and tube centre
    wire [3:0]  weight_bin = (|radius_q[15:11]) ? 4'd15 : radius_q[10:7];
    wire [3:0]  weight     = weight_table[{weight_bin, 2'b00} +: 4];
    wire [31:0] geom_word  = ml_q[8] ? geom_dout[63:32] : geom_dout[31:0];

    always @(posedge gclk) begin
        drift_q[1] <= hit_data[9:0];
        drift_q[2] <= drift_q[1];
        drift_q[3] <= drift_q[2];
        frac_q[4]  <= time_corr[5:0];
        frac_q[5]  <= frac_q[4];
        frac_q[6]  <= frac_q[5];
        ml_q       <= {ml_q[7:1], inject ? table_ml : hit_data[18]};
        index_q[1] <= inject ? table_index : hit_data[17:10];
        for (s = 2; s <= 5; s = s + 1) begin
            index_q[s] <= index_q[s-1];
        end
        id_q[1] <= {hit_data[22:19], hit_data[30:23]};
        for (s = 2; s <= 8; s = s + 1) begin
            id_q[s] <= id_q[s-1];
        end
        last_q    <= {last_q[7:1], hit_data[31]};
        product_q <= rt_product[21:6];
        offset_q  <= rt_word[15:0];
        radius_q  <= radius;
    end

    // =========================================================================
    // Table macros
    // =========================================================================

    // Port registers
    // Each pair of tables shares its address and control registers, and all
    // six take their write data from the one held table command word.
    reg  [7:0] t0_addr_q;
    reg  [1:0] t0_men_q;
    reg        t0_wen_q;
    reg        t0_ren_q;
    reg  [7:0] rt_addr_q;
    reg  [1:0] rt_men_q;
    reg        rt_wen_q;
    reg        rt_ren_q;
    reg  [7:0] geom_addr_q;
    reg  [1:0] geom_men_q;
    reg        geom_wen_q;
    reg        geom_ren_q;

    wire ring_t0   = inject && (table_kind == KIND_T0);
    wire ring_rt   = ring_q[3] && (table_kind == KIND_RT);
    wire ring_geom = ring_q[5] && (table_kind == KIND_GEOM);

    always @(posedge clk) begin
        if (!rst_n) begin
            t0_men_q   <= 2'd0;
            t0_wen_q   <= 1'b0;
            t0_ren_q   <= 1'b0;
            rt_men_q   <= 2'd0;
            rt_wen_q   <= 1'b0;
            rt_ren_q   <= 1'b0;
            geom_men_q <= 2'd0;
            geom_wen_q <= 1'b0;
            geom_ren_q <= 1'b0;
        end else begin
            t0_men_q[0]   <= (accept && !hit_data[18]) || (ring_t0 && !table_ml);
            t0_men_q[1]   <= (accept &&  hit_data[18]) || (ring_t0 &&  table_ml);
            t0_wen_q      <= ring_t0 && table_write;
            t0_ren_q      <= !(ring_t0 && table_write);
            rt_men_q[0]   <= (hit_q[3] || ring_rt) && !ml_q[3];
            rt_men_q[1]   <= (hit_q[3] || ring_rt) &&  ml_q[3];
            rt_wen_q      <= ring_rt && table_write;
            rt_ren_q      <= !(ring_rt && table_write);
            geom_men_q[0] <= (hit_q[5] || ring_geom) && !ml_q[5];
            geom_men_q[1] <= (hit_q[5] || ring_geom) &&  ml_q[5];
            geom_wen_q    <= ring_geom && table_write;
            geom_ren_q    <= !(ring_geom && table_write);
        end
    end

    always @(posedge gclk) begin
        t0_addr_q   <= inject ? table_index : hit_data[17:10];
        rt_addr_q   <= ring_q[3] ? index_q[3] : time_corr[13:6];
        geom_addr_q <= index_q[5];
    end

    sram_sp #(.WIDTH(16)) u_t0_ml0 (
        .clk       (clk),
        .men       (t0_men_q[0]),
        .wen       (t0_wen_q),
        .ren       (t0_ren_q),
        .addr      (t0_addr_q),
        .din       (table_wdata[15:0]),
        .dout_q    (t0_dout[15:0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0])
    );

    sram_sp #(.WIDTH(16)) u_t0_ml1 (
        .clk       (clk),
        .men       (t0_men_q[1]),
        .wen       (t0_wen_q),
        .ren       (t0_ren_q),
        .addr      (t0_addr_q),
        .din       (table_wdata[15:0]),
        .dout_q    (t0_dout[31:16]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0])
    );

    sram_sp #(.WIDTH(32)) u_rt_ml0 (
        .clk       (clk),
        .men       (rt_men_q[0]),
        .wen       (rt_wen_q),
        .ren       (rt_ren_q),
        .addr      (rt_addr_q),
        .din       (table_wdata),
        .dout_q    (rt_dout[31:0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_sp #(.WIDTH(32)) u_rt_ml1 (
        .clk       (clk),
        .men       (rt_men_q[1]),
        .wen       (rt_wen_q),
        .ren       (rt_ren_q),
        .addr      (rt_addr_q),
        .din       (table_wdata),
        .dout_q    (rt_dout[63:32]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_sp #(.WIDTH(32)) u_geom_ml0 (
        .clk       (clk),
        .men       (geom_men_q[0]),
        .wen       (geom_wen_q),
        .ren       (geom_ren_q),
        .addr      (geom_addr_q),
        .din       (table_wdata),
        .dout_q    (geom_dout[31:0]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[4]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_sp #(.WIDTH(32)) u_geom_ml1 (
        .clk       (clk),
        .men       (geom_men_q[1]),
        .wen       (geom_wen_q),
        .ren       (geom_ren_q),
        .addr      (geom_addr_q),
        .din       (table_wdata),
        .dout_q    (geom_dout[63:32]),
        .bist_en   (bist_en),
        .bist_men  (bist_men[5]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Ring access answer
    // Each table's word is taken two cycles after the stage that presents its
    // port registers. The answer is given when the access leaves stage 8, so
    // the held command word stays valid for its whole passage.
    always @(posedge clk) begin
        if (!rst_n) begin
            table_done  <= 1'b0;
            table_rdata <= 16'd0;
        end else begin
            table_done <= ring_q[8];
            if (ring_q[3] && (table_kind == KIND_T0)) begin
                table_rdata <= t0_word;
            end
            if (ring_q[6] && (table_kind == KIND_RT)) begin
                table_rdata <= table_half ? rt_word[31:16] : rt_word[15:0];
            end
            if (ring_q[8] && (table_kind == KIND_GEOM)) begin
                table_rdata <= table_half ? geom_word[31:16] : geom_word[15:0];
            end
        end
    end

    // =========================================================================
    // Converted hit buffer
    // =========================================================================

    // Every accepted hit holds a credit until it leaves this buffer, so the
    // pipeline never stalls and a ring access always has a fixed latency.
    // The buffer shifts towards entry 0, which is the head.
    reg  [64:0] buffer_q [0:3];
    reg  [2:0]  count_q;
    integer     b;

    wire [64:0] buffer_in = {last_q[8], id_q[8], weight, radius_q, geom_word[31:16], geom_word[15:0]};
    wire [2:0]  fill_at   = pop ? count_q - 3'd1 : count_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 3'd0;
        end else begin
            count_q <= count_q + {2'd0, hit_q[8]} - {2'd0, pop};
        end
    end

    always @(posedge bclk) begin
        for (b = 0; b < 3; b = b + 1) begin
            if (hit_q[8] && (fill_at == b[2:0])) begin
                buffer_q[b] <= buffer_in;
            end else if (pop) begin
                buffer_q[b] <= buffer_q[b+1];
            end
        end
        if (hit_q[8] && (fill_at == 3'd3)) begin
            buffer_q[3] <= buffer_in;
        end
    end

    wire [64:0] head      = buffer_q[0];
    wire [15:0] head_y    = head[15:0];
    wire [15:0] head_z    = head[31:16];
    wire [15:0] head_r    = head[47:32];
    wire [3:0]  head_k    = head[51:48];
    wire [11:0] head_id   = head[63:52];
    wire        head_last = head[64];
    wire        head_ok   = (count_q != 3'd0);

    // =========================================================================
    // Pairing and bank fill
    // =========================================================================

    reg  [2:0]  state_q;
    reg  [2:0]  slot_q;
    reg  [1:0]  engine_q;
    reg  [7:0]  seed_addr_q;
    reg  [15:0] y0_q;
    reg  [15:0] z0_q;

    wire [ENGINES-1:0] engine_select;

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : gen_engine_select
            localparam [1:0] INDEX = e;
            assign engine_select[e] = (engine_q == INDEX);
        end
    endgenerate

    // Pairing outcome by (S - H) mod 4096
    wire [11:0] id_diff      = pair_id - head_id;
    wire        paired       = (id_diff == 12'd0);
    wire        stale        = !paired && !id_diff[11];
    wire        engine_ready = |(fill_ready & engine_select);
    wire        decide       = (state_q == ST_START) && head_ok && pair_valid;

    wire take_group  = decide && paired && engine_ready;
    wire take_stale  = decide && stale;
    wire take_seed   = decide && !paired && !stale && engine_ready;
    wire fill_hit    = (state_q == ST_FILL) && head_ok;
    wire fill_pad    = (state_q == ST_PAD);
    wire drop_hit    = ((state_q == ST_DROP) || (state_q == ST_DISCARD)) && head_ok;
    wire write_word  = take_group || take_seed || fill_hit || fill_pad;
    wire last_slot   = (slot_q == 3'd7);
    wire cand_end    = (fill_hit || fill_pad) && last_slot;

    assign pop = take_group || take_stale || fill_hit || drop_hit;

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q     <= ST_START;
            slot_q      <= 3'd0;
            engine_q    <= 2'd0;
            pair_pop    <= 1'b0;
            stale_group <= 1'b0;
            dropped_hit <= 1'b0;
        end else begin
            pair_pop    <= take_group || take_seed;
            stale_group <= take_stale;
            dropped_hit <= drop_hit && (state_q == ST_DROP);
            if (write_word) begin
                slot_q <= slot_q + 3'd1;
            end
            if (cand_end) begin
                engine_q <= (engine_q == LAST_ENGINE) ? 2'd0 : engine_q + 2'd1;
            end
            case (state_q)
                ST_START: begin
                    if (take_group) begin
                        slot_q  <= 3'd1;
                        state_q <= head_last ? ST_PAD : ST_FILL;
                    end else if (take_stale) begin
                        state_q <= head_last ? ST_START : ST_DISCARD;
                    end else if (take_seed) begin
                        slot_q  <= 3'd1;
                        state_q <= ST_PAD;
                    end
                end
                ST_FILL: begin
                    if (fill_hit) begin
                        if (last_slot) begin
                            state_q <= head_last ? ST_START : ST_DROP;
                        end else if (head_last) begin
                            state_q <= ST_PAD;
                        end
                    end
                end
                ST_PAD: begin
                    if (last_slot) begin
                        state_q <= ST_START;
                    end
                end
                default: begin
                    if (drop_hit && head_last) begin
                        state_q <= ST_START;
                    end
                end
            endcase
        end
    end

    // Candidate reference
    always @(posedge clk) begin
        if (take_group || take_seed) begin
            seed_addr_q <= pair_addr;
        end
        if (take_group) begin
            y0_q <= head_y;
            z0_q <= head_z;
        end
    end

    // Bank words
    // Slot 0 carries the reference tube centre, later slots their offset
    // from it.
    wire        word_pad  = take_seed || fill_pad;
    wire [7:0]  word_seed = (take_group || take_seed) ? pair_addr : seed_addr_q;
    wire [15:0] word_y    = take_group ? head_y : head_y - y0_q;
    wire [15:0] word_z    = take_group ? head_z : head_z - z0_q;
    wire [63:0] hit_word  = {3'd0, word_seed, 1'b1, head_k, head_r, word_z, word_y};
    wire [63:0] pad_word  = {3'd0, word_seed, 53'd0};

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : gen_fill_valid
            always @(posedge clk) begin
                if (!rst_n) begin
                    fill_valid[e] <= 1'b0;
                end else begin
                    fill_valid[e] <= write_word && engine_select[e];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_slot <= 3'd0;
            fill_data <= 64'd0;
            fill_end  <= 1'b0;
        end else begin
            fill_end <= cand_end;
            if (write_word) begin
                fill_slot <= slot_q;
                fill_data <= word_pad ? pad_word : hit_word;
            end
        end
    end

endmodule
