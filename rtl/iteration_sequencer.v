// ---------------------------------------------------------------------------
// iteration_sequencer.v    Pass beat, solver slots and stop rules
// ---------------------------------------------------------------------------

module iteration_sequencer #(
    parameter ENGINES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [15:0]           settle_tol,

    output wire [5*ENGINES-1:0]  phase,
    output wire [ENGINES-1:0]    pass_run,
    output wire [8*ENGINES-1:0]  pass_mask,
    output wire [ENGINES-1:0]    cand_start,
    output wire [ENGINES-1:0]    cand_finish,
    output wire [ENGINES-1:0]    cand_fitted,
    output wire [ENGINES-1:0]    cand_release,
    output wire [ENGINES-1:0]    line_update,
    input  wire [ENGINES-1:0]    next_ready,
    input  wire [ENGINES-1:0]    result_busy,
    input  wire [24*ENGINES-1:0] pass_chi,
    input  wire [ENGINES-1:0]    worst_valid,
    input  wire [3*ENGINES-1:0]  worst_slot,
    input  wire [8*ENGINES-1:0]  pass_usable,

    output wire [ENGINES-1:0]    solve_select,
    input  wire                  solve_singular
);

    // =======================================================================
    // Beat
    // =======================================================================

    // Phases of an engine's beat
    localparam [4:0] PHASE_SOLVE   = 5'd16;
    localparam [4:0] PHASE_DECIDE  = 5'd24;
    localparam [4:0] PHASE_LAST    = 5'd30;
    localparam [4:0] PHASE_RELEASE = 5'd8;
    localparam integer SLOT_SPACING = 32 / ENGINES;

    reg [4:0] beat;

    always @(posedge clk) begin
        if (!rst_n)
            beat <= 5'd0;
        else
            beat <= beat + 5'd1;
    end

    // =======================================================================
    // Per-engine pass control
    // =======================================================================

    genvar g;

    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : gen_control

            localparam integer OFFSET = g * SLOT_SPACING;

            wire [4:0]  engine_phase = beat - OFFSET[4:0];
            wire [23:0] chi          = pass_chi[24*g +: 24];
            wire [7:0]  usable       = pass_usable[8*g +: 8];
            wire [2:0]  worst        = worst_slot[3*g +: 3];

            reg        run;
            reg        solve_slot;
            reg [1:0]  pass;
            reg [7:0]  mask;
            reg [23:0] chi_last;
            reg        stop;
            reg        fitted;
            reg [7:0]  mask_next;

            // Decision after the pass (rules of the stop test in order)
            wire [7:0] in_mask   = mask & usable;
            wire [3:0] count     = {3'd0, in_mask[0]} + {3'd0, in_mask[1]} + {3'd0, in_mask[2]}
                                 + {3'd0, in_mask[3]} + {3'd0, in_mask[4]} + {3'd0, in_mask[5]}
                                 + {3'd0, in_mask[6]} + {3'd0, in_mask[7]};
            wire [24:0] chi_diff = {1'b0, chi} - {1'b0, chi_last};
            wire [23:0] chi_step = chi_diff[24] ? (24'd0 - chi_diff[23:0]) : chi_diff[23:0];

            wire unfit   = solve_singular || ((pass == 2'd0) && (count < 4'd3));
            wire drop    = worst_valid[g] && (count >= 4'd4);
            wire settled = (pass != 2'd0) && !drop && (chi_step <= {8'd0, settle_tol});

            wire at_decide  = (engine_phase == PHASE_DECIDE);
            wire at_last    = (engine_phase == PHASE_LAST);
            wire at_release = (engine_phase == PHASE_RELEASE);

            wire finish = at_last && run && stop;
            wire go_on  = at_last && run && !stop;
            wire start  = at_last && (!run || stop) && next_ready[g] && !result_busy[g];

            // The solver slot is decoded a cycle early, so that the select
            // reaches the solver's input multiplexer straight from a register.
            always @(posedge clk) begin
                if (!rst_n)
                    solve_slot <= 1'b0;
                else
                    solve_slot <= run && (engine_phase == PHASE_SOLVE - 5'd1);
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    run       <= 1'b0;
                    pass      <= 2'd0;
                    mask      <= 8'd0;
                    chi_last  <= 24'd0;
                    stop      <= 1'b0;
                    fitted    <= 1'b0;
                    mask_next <= 8'd0;
                end else begin
                    if (at_decide && run) begin
                        stop      <= unfit || (pass == 2'd3) || settled;
                        fitted    <= !unfit;
                        mask_next <= drop ? (in_mask & ~(8'd1 << worst)) : in_mask;
                    end

                    if (start) begin
                        run  <= 1'b1;
                        pass <= 2'd0;
                        mask <= 8'hFF;
                    end else if (go_on) begin
                        pass     <= pass + 2'd1;
                        mask     <= mask_next;
                        chi_last <= chi;
                    end else if (finish) begin
                        run <= 1'b0;
                    end
                end
            end

            // The fourth pass is known to be the last one once its reads are
            // out, so its bank entry is freed early for the next bank swap.
            wire release_last = at_release && run && (pass == 2'd3);
            wire release_stop = (engine_phase == PHASE_DECIDE + 5'd1) && run && stop && (pass != 2'd3);

            assign phase[5*g +: 5]     = engine_phase;
            assign pass_run[g]         = run;
            assign pass_mask[8*g +: 8] = mask;
            assign cand_start[g]       = start;
            assign cand_finish[g]      = finish;
            assign cand_fitted[g]      = fitted;
            assign cand_release[g]     = release_last || release_stop;
            assign line_update[g]      = go_on;
            assign solve_select[g]     = solve_slot;

        end
    endgenerate

endmodule
