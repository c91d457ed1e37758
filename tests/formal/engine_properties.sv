// ---------------------------------------------------------------------------
// engine_properties.sv    Invariants behind the surviving engine mutants
// ---------------------------------------------------------------------------

module engine_properties (
    input wire        checking,
    input wire        gclk,
    input wire        rst_n,
    input wire [6:1]  stage_valid,
    input wire        s5_first,
    input wire [11:0] acc_w,
    input wire        fin_pending,
    input wire        res_valid,
    input wire        cos_ready,
    input wire        hit_valid,
    input wire        out_issue_q,
    input wire        fin_fitted,
    input wire        cand_finish,
    input wire        cand_fitted,

    input wire [2:0]  bist_state,
    input wire        bist_flush,
    input wire        bist_active,
    input wire        pass_run,
    input wire [4:0]  phase,
    input wire [2:0]  prefetch_state,
    input wire [2:0]  read_pipe,
    input wire [2:0]  take_pipe,
    input wire [2:0]  seed_pipe,
    input wire [2:0]  issue_q,
    input wire [2:0]  line_pipe
);

    // =======================================================================
    // BIST hand-over
    // =======================================================================

    // The flush empties the engine and the sequencer as a reset does, and the
    // gate then holds the engine's clock until BIST ends, so nothing moves.
    always @* if (checking) begin
        assert (bist_state <= 3'd5);
        assert (bist_flush == (bist_state == 3'd1));
        assert (bist_active == (bist_state >= 3'd2));
    end

    always @* if (checking && bist_active) begin
        assert (!pass_run);
        assert (prefetch_state == 3'd0);
        assert (read_pipe == 3'd0 && take_pipe == 3'd0 && seed_pipe == 3'd0);
        assert (issue_q == 3'd0 && line_pipe == 3'd0 && !cos_ready);
        assert (stage_valid == 6'd0);
        assert (!fin_pending && !res_valid);
    end

    // =======================================================================
    // Mutant 24
    // =======================================================================

`ifndef ACC_W_BIT
`define ACC_W_BIT 11
`endif

`ifdef MUTANT_24
    // acc_w[11] is never set where base_w takes acc_w
    always @* if (checking && stage_valid[5] && !s5_first) assert (!acc_w[`ACC_W_BIT]);
`endif

    // =======================================================================
    // Mutant 109
    // =======================================================================

`ifdef MUTANT_109
    // A finished candidate never waits beside a sine or a hit
    always @* if (checking && fin_pending) assert (!cos_ready && !hit_valid);
`endif

    // =======================================================================
    // Mutant 96
    // =======================================================================

    // fin_fitted as the mutant loads it: in every engine cycle but the finish
    reg fin_fitted_mutant;

    always @(posedge gclk)
        if (!cand_finish)
            fin_fitted_mutant <= cand_fitted;

`ifdef MUTANT_96
    // The sequencer holds its decision while the result waits, since a new
    // candidate starts only beside a free result register
    always @* if (checking && fin_pending) begin
        assert (cand_fitted == fin_fitted);
        assert (!pass_run || (phase == 5'd31 && !res_valid));
    end

    // The only reader, the segment result, sees both values equal
    always @* if (checking && out_issue_q) assert (fin_fitted_mutant == fin_fitted);
`endif

    // =======================================================================
    // Reach
    // =======================================================================

`ifdef COVER
    // Registers without a reset start anywhere, so each point needs logic
    // that the reset has cleared: the pipeline, the result or a finish.
    reg finished;

    always @(posedge gclk)
        if (!rst_n)
            finished <= 1'b0;
        else if (cand_finish)
            finished <= 1'b1;

    always @* if (checking) begin
        cover (stage_valid[5] && !s5_first && acc_w == 12'd1792);
        cover (stage_valid[6] && acc_w[11]);
        cover (fin_pending && res_valid);
        cover (out_issue_q && fin_fitted);
        cover (out_issue_q && !fin_fitted);
        cover (finished && !fin_pending && fin_fitted_mutant != fin_fitted);
    end
`endif

endmodule

bind engine_harness engine_properties u_properties (
    .checking       (boot == 2'd3),
    .gclk           (u_engine.gclk),
    .rst_n          (u_engine.rst_n),
    .stage_valid    (u_engine.stage_valid),
    .s5_first       (u_engine.s5_first),
    .acc_w          (u_engine.acc_w),
    .fin_pending    (u_engine.fin_pending),
    .res_valid      (u_engine.res_valid),
    .cos_ready      (u_engine.cos_ready),
    .hit_valid      (u_engine.hit_valid),
    .out_issue_q    (u_engine.out_issue_q),
    .fin_fitted     (u_engine.fin_fitted),
    .cand_finish    (u_engine.cand_finish),
    .cand_fitted    (u_engine.cand_fitted),
    .bist_state     (u_mbist.state_q),
    .bist_flush     (u_mbist.flush_q),
    .bist_active    (u_mbist.active_q),
    .pass_run       (pass_run[ENGINE]),
    .phase          (phase[5*ENGINE +: 5]),
    .prefetch_state (u_engine.prefetch_state),
    .read_pipe      (u_engine.read_pipe),
    .take_pipe      (u_engine.take_pipe),
    .seed_pipe      (u_engine.seed_pipe),
    .issue_q        ({u_engine.sin_issue_q, u_engine.out_issue_q, u_engine.seed_issue_q}),
    .line_pipe      ({u_engine.line_new, u_engine.cos_mult, u_engine.cos_lookup})
);
