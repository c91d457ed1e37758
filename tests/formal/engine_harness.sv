// ---------------------------------------------------------------------------
// engine_harness.sv    Fit engine, sequencer and BIST controller for proofs
// ---------------------------------------------------------------------------

// One fit engine of the block (ENGINE) behind the iteration sequencer and the
// BIST controller, wired as in segment_fitter. Every other input is free in
// every cycle: the hit bank, the seed memory, the segment output, the solver,
// the configuration registers and the other engine's feedback.
module engine_harness #(
    parameter ENGINE  = 0,
    parameter ENGINES = 2
) (
    input wire clk
);

    // =======================================================================
    // Free inputs
    // =======================================================================

    (* anyseq *) wire        core_reset_request;
    (* anyseq *) wire        bist_start;
    (* anyseq *) wire [15:0] bist_mask;
    (* anyseq *) wire [15:0] settle_tol;
    (* anyseq *) wire [15:0] residual_cut;
    (* anyseq *) wire        solve_singular;
    (* anyseq *) wire        bank_cand_ready;
    (* anyseq *) wire [63:0] bank_data;
    (* anyseq *) wire        seed_rd_ready;
    (* anyseq *) wire [47:0] seed_rd_data;
    (* anyseq *) wire        result_ready;
    (* anyseq *) wire [15:0] solved_b;
    (* anyseq *) wire [19:0] solved_a;
    (* anyseq *) wire        scan_en;

    (* anyseq *) wire [ENGINES-1:0]    other_next_ready;
    (* anyseq *) wire [ENGINES-1:0]    other_result_busy;
    (* anyseq *) wire [24*ENGINES-1:0] other_pass_chi;
    (* anyseq *) wire [ENGINES-1:0]    other_worst_valid;
    (* anyseq *) wire [3*ENGINES-1:0]  other_worst_slot;
    (* anyseq *) wire [8*ENGINES-1:0]  other_pass_usable;

    // Scan enable is held low in functional use (interface, section 1 Ports)
    always @* assume (!scan_en);

    // =======================================================================
    // Reset
    // =======================================================================

    // Three cycles of core reset first, then a core reset in any cycle
    reg [1:0] boot = 2'd0;

    always @(posedge clk)
        if (boot != 2'd3)
            boot <= boot + 2'd1;

    wire core_rst_n = (boot == 2'd3) && !core_reset_request;
    wire bist_flush;
    wire datapath_rst_n = core_rst_n & ~bist_flush;

    // =======================================================================
    // BIST controller
    // =======================================================================

    wire bist_active;

    mbist_controller #(.MACROS(8 + 2 * ENGINES)) u_mbist (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .start       (bist_start),
        .mask        (bist_mask),
        .busy        (),
        .running     (),
        .done        (),
        .failed      (),
        .fail        (),
        .flush       (bist_flush),
        .bist_active (bist_active),
        .bist_en     (),
        .bist_men    (),
        .bist_wen    (),
        .bist_ren    (),
        .bist_addr   (),
        .bist_din    (),
        .bist_dout   ({64 * (8 + 2 * ENGINES){1'b0}})
    );

    // =======================================================================
    // Sequencer
    // =======================================================================

    wire [5*ENGINES-1:0]  phase;
    wire [ENGINES-1:0]    pass_run;
    wire [8*ENGINES-1:0]  pass_mask;
    wire [ENGINES-1:0]    cand_start;
    wire [ENGINES-1:0]    cand_finish;
    wire [ENGINES-1:0]    cand_fitted;
    wire [ENGINES-1:0]    cand_release;
    wire [ENGINES-1:0]    line_update;

    wire                  next_ready;
    wire                  result_busy;
    wire [23:0]           pass_chi;
    wire                  worst_valid;
    wire [2:0]            worst_slot;
    wire [7:0]            pass_usable;

    reg  [ENGINES-1:0]    seq_next_ready;
    reg  [ENGINES-1:0]    seq_result_busy;
    reg  [24*ENGINES-1:0] seq_pass_chi;
    reg  [ENGINES-1:0]    seq_worst_valid;
    reg  [3*ENGINES-1:0]  seq_worst_slot;
    reg  [8*ENGINES-1:0]  seq_pass_usable;

    always @* begin
        seq_next_ready                 = other_next_ready;
        seq_next_ready[ENGINE]         = next_ready;
        seq_result_busy                = other_result_busy;
        seq_result_busy[ENGINE]        = result_busy;
        seq_pass_chi                   = other_pass_chi;
        seq_pass_chi[24*ENGINE +: 24]  = pass_chi;
        seq_worst_valid                = other_worst_valid;
        seq_worst_valid[ENGINE]        = worst_valid;
        seq_worst_slot                 = other_worst_slot;
        seq_worst_slot[3*ENGINE +: 3]  = worst_slot;
        seq_pass_usable                = other_pass_usable;
        seq_pass_usable[8*ENGINE +: 8] = pass_usable;
    end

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
        .next_ready     (seq_next_ready),
        .result_busy    (seq_result_busy),
        .pass_chi       (seq_pass_chi),
        .worst_valid    (seq_worst_valid),
        .worst_slot     (seq_worst_slot),
        .pass_usable    (seq_pass_usable),
        .solve_select   (),
        .solve_singular (solve_singular)
    );

    // =======================================================================
    // Fit engine
    // =======================================================================

    fit_engine u_engine (
        .clk             (clk),
        .rst_n           (datapath_rst_n),
        .test_enable     (scan_en),
        .bist_active     (bist_active),
        .residual_cut    (residual_cut),
        .bank_read       (),
        .bank_slot       (),
        .bank_take       (),
        .bank_release    (),
        .bank_cand_ready (bank_cand_ready),
        .bank_data       (bank_data),
        .seed_rd_valid   (),
        .seed_rd_addr    (),
        .seed_rd_ready   (seed_rd_ready),
        .seed_rd_data    (seed_rd_data),
        .result_valid    (),
        .result_ready    (result_ready),
        .result_data     (),
        .phase           (phase[5*ENGINE +: 5]),
        .pass_run        (pass_run[ENGINE]),
        .pass_mask       (pass_mask[8*ENGINE +: 8]),
        .cand_start      (cand_start[ENGINE]),
        .cand_finish     (cand_finish[ENGINE]),
        .cand_fitted     (cand_fitted[ENGINE]),
        .cand_release    (cand_release[ENGINE]),
        .line_update     (line_update[ENGINE]),
        .next_ready      (next_ready),
        .result_busy     (result_busy),
        .pass_chi        (pass_chi),
        .worst_valid     (worst_valid),
        .worst_slot      (worst_slot),
        .pass_usable     (pass_usable),
        .sum_w           (),
        .sum_z           (),
        .sum_y           (),
        .sum_zz          (),
        .sum_zy          (),
        .solved_b        (solved_b),
        .solved_a        (solved_a)
    );

endmodule
