// ---------------------------------------------------------------------------
// segment_fitter.v    Drift-tube segment fitter station block
// ---------------------------------------------------------------------------

module segment_fitter #(
    parameter ENGINES = 2
) (
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        test_clk,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,

    input  wire        hit_valid,
    input  wire [31:0] hit_data,
    output wire        hit_ready,

    input  wire        seed_valid,
    input  wire [47:0] seed_data,
    output wire        seed_ready,

    output wire        seg_valid,
    output wire [63:0] seg_data,
    input  wire        seg_ready,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam MACROS = 8 + 2 * ENGINES;

    genvar e;

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    wire clk;
    wire ring_clk;
    wire core_rst_n;
    wire ring_rst_n;
    wire bist_flush;

    clock_mux u_clk_core_mux (
        .clk_func (clk_core),
        .clk_test (test_clk),
        .select   (test_mode),
        .clk_out  (clk)
    );

    clock_mux u_clk_ring_mux (
        .clk_func (clk_ring),
        .clk_test (test_clk),
        .select   (test_mode),
        .clk_out  (ring_clk)
    );

    reset_sync u_rst_core_sync (
        .clk         (clk),
        .rst_async_n (rst_core_n),
        .test_mode   (test_mode),
        .rst_n_out   (core_rst_n)
    );

    reset_sync u_rst_ring_sync (
        .clk         (ring_clk),
        .rst_async_n (rst_ring_n),
        .test_mode   (test_mode),
        .rst_n_out   (ring_rst_n)
    );

    // A BIST start empties the datapath as a core reset does
    wire datapath_rst_n = core_rst_n & ~bist_flush;

    // =========================================================================
    // Register ring and configuration
    // =========================================================================

    wire        bridge_start;
    wire        bridge_write;
    wire [15:0] bridge_addr;
    wire [15:0] bridge_wdata;
    wire        bridge_abandon;
    wire        bridge_idle;
    wire        bridge_done;
    wire [15:0] bridge_rdata;

    wire        cmd_valid;
    wire        cmd_write;
    wire [15:0] cmd_addr;
    wire [15:0] cmd_wdata;
    wire        cmd_done;
    wire [15:0] cmd_rdata;

    wire        table_start;
    wire        table_write;
    wire [1:0]  table_kind;
    wire        table_ml;
    wire [7:0]  table_index;
    wire        table_half;
    wire [31:0] table_wdata;
    wire        table_done;
    wire [15:0] table_rdata;

    wire        ports_open;
    wire [15:0] residual_cut;
    wire [15:0] settle_tol;
    wire [63:0] weight_table;
    wire        stale_group;
    wire        dropped_hit;
    wire        segment_sent;

    wire        bist_start;
    wire [15:0] bist_mask;
    wire        bist_busy;
    wire        bist_running;
    wire        bist_done;
    wire        bist_failed;
    wire [15:0] bist_fail;

    ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .bridge_start   (bridge_start),
        .bridge_write   (bridge_write),
        .bridge_addr    (bridge_addr),
        .bridge_wdata   (bridge_wdata),
        .bridge_abandon (bridge_abandon),
        .bridge_idle    (bridge_idle),
        .bridge_done    (bridge_done),
        .bridge_rdata   (bridge_rdata)
    );

    ring_bridge u_ring_bridge (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .start      (bridge_start),
        .write      (bridge_write),
        .addr       (bridge_addr),
        .wdata      (bridge_wdata),
        .abandon    (bridge_abandon),
        .idle       (bridge_idle),
        .done       (bridge_done),
        .rdata      (bridge_rdata),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .cmd_valid  (cmd_valid),
        .cmd_write  (cmd_write),
        .cmd_addr   (cmd_addr),
        .cmd_wdata  (cmd_wdata),
        .cmd_done   (cmd_done),
        .cmd_rdata  (cmd_rdata)
    );

    config_registers u_config (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_write    (cmd_write),
        .cmd_addr     (cmd_addr),
        .cmd_wdata    (cmd_wdata),
        .cmd_done     (cmd_done),
        .cmd_rdata    (cmd_rdata),
        .table_start  (table_start),
        .table_write  (table_write),
        .table_kind   (table_kind),
        .table_ml     (table_ml),
        .table_index  (table_index),
        .table_half   (table_half),
        .table_wdata  (table_wdata),
        .table_done   (table_done),
        .table_rdata  (table_rdata),
        .ports_open   (ports_open),
        .residual_cut (residual_cut),
        .settle_tol   (settle_tol),
        .weight_table (weight_table),
        .bist_start   (bist_start),
        .bist_mask    (bist_mask),
        .bist_busy    (bist_busy),
        .bist_running (bist_running),
        .bist_done    (bist_done),
        .bist_failed  (bist_failed),
        .bist_fail    (bist_fail),
        .stale_group  (stale_group),
        .dropped_hit  (dropped_hit),
        .segment_sent (segment_sent)
    );

    // =========================================================================
    // Memory BIST
    // =========================================================================

    wire                 bist_active;
    wire                 bist_en;
    wire [MACROS-1:0]    bist_men;
    wire                 bist_wen;
    wire                 bist_ren;
    wire [7:0]           bist_addr;
    wire [63:0]          bist_din;
    wire [64*MACROS-1:0] bist_dout;

    mbist_controller #(.MACROS(MACROS)) u_mbist (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .start       (bist_start),
        .mask        (bist_mask),
        .busy        (bist_busy),
        .running     (bist_running),
        .done        (bist_done),
        .failed      (bist_failed),
        .fail        (bist_fail),
        .flush       (bist_flush),
        .bist_active (bist_active),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din),
        .bist_dout   (bist_dout)
    );

    // =========================================================================
    // Input conversion, seed queue and segment output
    // =========================================================================

    wire                  pair_valid;
    wire [11:0]           pair_id;
    wire [7:0]            pair_addr;
    wire                  seed_unpaired;
    wire                  pair_pop;
    wire                  retire;

    wire [ENGINES-1:0]    fill_ready;
    wire [ENGINES-1:0]    fill_valid;
    wire [2:0]            fill_slot;
    wire [63:0]           fill_data;
    wire                  fill_end;

    wire [ENGINES-1:0]    seed_rd_valid;
    wire [8*ENGINES-1:0]  seed_rd_addr;
    wire [ENGINES-1:0]    seed_rd_ready;
    wire [47:0]           seed_rd_data;

    wire [ENGINES-1:0]    result_valid;
    wire [ENGINES-1:0]    result_ready;
    wire [68*ENGINES-1:0] result_data;

    wire [31:0]           t0_dout;
    wire [63:0]           rt_dout;
    wire [63:0]           geom_dout;
    wire [63:0]           segment_dout;

    hit_converter #(.ENGINES(ENGINES)) u_converter (
        .clk           (clk),
        .rst_n         (datapath_rst_n),
        .scan_en       (scan_en),
        .ports_open    (ports_open),
        .hit_valid     (hit_valid),
        .hit_data      (hit_data),
        .hit_ready     (hit_ready),
        .pair_valid    (pair_valid),
        .pair_id       (pair_id),
        .pair_addr     (pair_addr),
        .seed_unpaired (seed_unpaired),
        .pair_pop      (pair_pop),
        .fill_ready    (fill_ready),
        .fill_valid    (fill_valid),
        .fill_slot     (fill_slot),
        .fill_data     (fill_data),
        .fill_end      (fill_end),
        .table_start   (table_start),
        .table_write   (table_write),
        .table_kind    (table_kind),
        .table_ml      (table_ml),
        .table_index   (table_index),
        .table_half    (table_half),
        .table_wdata   (table_wdata),
        .table_done    (table_done),
        .table_rdata   (table_rdata),
        .weight_table  (weight_table),
        .stale_group   (stale_group),
        .dropped_hit   (dropped_hit),
        .bist_en       (bist_en),
        .bist_men      (bist_men[5:0]),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din[31:0]),
        .t0_dout       (t0_dout),
        .rt_dout       (rt_dout),
        .geom_dout     (geom_dout)
    );

    seed_queue #(.ENGINES(ENGINES)) u_seed_queue (
        .clk           (clk),
        .rst_n         (datapath_rst_n),
        .ports_open    (ports_open),
        .seed_valid    (seed_valid),
        .seed_data     (seed_data),
        .seed_ready    (seed_ready),
        .pair_valid    (pair_valid),
        .pair_id       (pair_id),
        .pair_addr     (pair_addr),
        .unpaired      (seed_unpaired),
        .pair_pop      (pair_pop),
        .seed_rd_valid (seed_rd_valid),
        .seed_rd_addr  (seed_rd_addr),
        .seed_rd_ready (seed_rd_ready),
        .seed_rd_data  (seed_rd_data),
        .retire        (retire),
        .bist_en       (bist_en),
        .bist_men      (bist_men[6]),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din[47:0])
    );

    segment_output #(.ENGINES(ENGINES)) u_segment_output (
        .clk          (clk),
        .rst_n        (datapath_rst_n),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data),
        .seg_valid    (seg_valid),
        .seg_data     (seg_data),
        .seg_ready    (seg_ready),
        .retire       (retire),
        .segment_sent (segment_sent),
        .bist_en      (bist_en),
        .bist_men     (bist_men[7]),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_din     (bist_din),
        .mem_dout     (segment_dout)
    );

    // BIST compare words in macro-number order
    assign bist_dout[64*0 +: 64] = {48'd0, t0_dout[15:0]};
    assign bist_dout[64*1 +: 64] = {48'd0, t0_dout[31:16]};
    assign bist_dout[64*2 +: 64] = {32'd0, rt_dout[31:0]};
    assign bist_dout[64*3 +: 64] = {32'd0, rt_dout[63:32]};
    assign bist_dout[64*4 +: 64] = {32'd0, geom_dout[31:0]};
    assign bist_dout[64*5 +: 64] = {32'd0, geom_dout[63:32]};
    assign bist_dout[64*6 +: 64] = {16'd0, seed_rd_data};
    assign bist_dout[64*7 +: 64] = segment_dout;

    // =========================================================================
    // Fit engines, solver and sequencer
    // =========================================================================

    wire [5*ENGINES-1:0]  phase;
    wire [ENGINES-1:0]    pass_run;
    wire [8*ENGINES-1:0]  pass_mask;
    wire [ENGINES-1:0]    cand_start;
    wire [ENGINES-1:0]    cand_finish;
    wire [ENGINES-1:0]    cand_fitted;
    wire [ENGINES-1:0]    cand_release;
    wire [ENGINES-1:0]    line_update;
    wire [ENGINES-1:0]    next_ready;
    wire [ENGINES-1:0]    result_busy;
    wire [24*ENGINES-1:0] pass_chi;
    wire [ENGINES-1:0]    worst_valid;
    wire [3*ENGINES-1:0]  worst_slot;
    wire [8*ENGINES-1:0]  pass_usable;

    wire [12*ENGINES-1:0] sum_w;
    wire [30*ENGINES-1:0] sum_z;
    wire [30*ENGINES-1:0] sum_y;
    wire [48*ENGINES-1:0] sum_zz;
    wire [48*ENGINES-1:0] sum_zy;
    wire [ENGINES-1:0]    solve_select;
    wire                  solve_singular;
    wire [15:0]           solved_b;
    wire [19:0]           solved_a;

    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : gen_engine
            wire        bank_read;
            wire [2:0]  bank_slot;
            wire        bank_take;
            wire        bank_release;
            wire        bank_cand_ready;
            wire [63:0] bank_data;
            wire [63:0] dout_a_q;
            wire [63:0] dout_b_q;

            hit_bank u_bank (
                .clk          (clk),
                .rst_n        (datapath_rst_n),
                .fill_valid   (fill_valid[e]),
                .fill_slot    (fill_slot),
                .fill_data    (fill_data),
                .fill_end     (fill_end),
                .fill_ready   (fill_ready[e]),
                .read_valid   (bank_read),
                .read_slot    (bank_slot),
                .cand_take    (bank_take),
                .cand_release (bank_release),
                .cand_ready   (bank_cand_ready),
                .read_data    (bank_data),
                .bist_en      (bist_en),
                .bist_addr    (bist_addr),
                .bist_din     (bist_din),
                .bist_wen     (bist_wen),
                .bist_ren     (bist_ren),
                .bist_men_a   (bist_men[8 + 2 * e]),
                .bist_men_b   (bist_men[9 + 2 * e]),
                .dout_a_q     (dout_a_q),
                .dout_b_q     (dout_b_q)
            );

            fit_engine u_engine (
                .clk             (clk),
                .rst_n           (datapath_rst_n),
                .test_enable     (scan_en),
                .bist_active     (bist_active),
                .residual_cut    (residual_cut),
                .bank_read       (bank_read),
                .bank_slot       (bank_slot),
                .bank_take       (bank_take),
                .bank_release    (bank_release),
                .bank_cand_ready (bank_cand_ready),
                .bank_data       (bank_data),
                .seed_rd_valid   (seed_rd_valid[e]),
                .seed_rd_addr    (seed_rd_addr[8*e +: 8]),
                .seed_rd_ready   (seed_rd_ready[e]),
                .seed_rd_data    (seed_rd_data),
                .result_valid    (result_valid[e]),
                .result_ready    (result_ready[e]),
                .result_data     (result_data[68*e +: 68]),
                .phase           (phase[5*e +: 5]),
                .pass_run        (pass_run[e]),
                .pass_mask       (pass_mask[8*e +: 8]),
                .cand_start      (cand_start[e]),
                .cand_finish     (cand_finish[e]),
                .cand_fitted     (cand_fitted[e]),
                .cand_release    (cand_release[e]),
                .line_update     (line_update[e]),
                .next_ready      (next_ready[e]),
                .result_busy     (result_busy[e]),
                .pass_chi        (pass_chi[24*e +: 24]),
                .worst_valid     (worst_valid[e]),
                .worst_slot      (worst_slot[3*e +: 3]),
                .pass_usable     (pass_usable[8*e +: 8]),
                .sum_w           (sum_w[12*e +: 12]),
                .sum_z           (sum_z[30*e +: 30]),
                .sum_y           (sum_y[30*e +: 30]),
                .sum_zz          (sum_zz[48*e +: 48]),
                .sum_zy          (sum_zy[48*e +: 48]),
                .solved_b        (solved_b),
                .solved_a        (solved_a)
            );

            assign bist_dout[64*(8 + 2 * e) +: 64] = dout_a_q;
            assign bist_dout[64*(9 + 2 * e) +: 64] = dout_b_q;
        end
    endgenerate

    fit_solver #(.ENGINES(ENGINES)) u_solver (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .test_enable    (scan_en),
        .bist_active    (bist_active),
        .solve_select   (solve_select),
        .sum_w          (sum_w),
        .sum_z          (sum_z),
        .sum_y          (sum_y),
        .sum_zz         (sum_zz),
        .sum_zy         (sum_zy),
        .solve_singular (solve_singular),
        .solved_b       (solved_b),
        .solved_a       (solved_a)
    );

    iteration_sequencer #(.ENGINES(ENGINES)) u_sequencer (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .settle_tol     (settle_tol),
        .phase          (phase),
        .pass_run       (pass_run),
        .pass_mask      (pass_mask),
        .cand_start     (cand_start),
        .cand_finish    (cand_finish),
        .cand_fitted    (cand_fitted),
        .cand_release   (cand_release),
        .line_update    (line_update),
        .next_ready     (next_ready),
        .result_busy    (result_busy),
        .pass_chi       (pass_chi),
        .worst_valid    (worst_valid),
        .worst_slot     (worst_slot),
        .pass_usable    (pass_usable),
        .solve_select   (solve_select),
        .solve_singular (solve_singular)
    );

endmodule
