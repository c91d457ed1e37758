// ---------------------------------------------------------------------------
// mbist_controller.v    March C- memory BIST, one macro at a time
// ---------------------------------------------------------------------------

module mbist_controller #(
    parameter MACROS = 12
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 start,
    input  wire [15:0]          mask,
    output wire                 busy,
    output wire                 running,
    output wire                 done,
    output wire                 failed,
    output wire [15:0]          fail,

    output wire                 flush,
    output wire                 bist_active,

    output wire                 bist_en,
    output wire [MACROS-1:0]    bist_men,
    output wire                 bist_wen,
    output wire                 bist_ren,
    output wire [7:0]           bist_addr,
    output wire [63:0]          bist_din,
    input  wire [64*MACROS-1:0] bist_dout
);

    localparam ST_IDLE   = 3'd0;
    localparam ST_FLUSH  = 3'd1;
    localparam ST_SELECT = 3'd2;
    localparam ST_MARCH  = 3'd3;
    localparam ST_DRAIN  = 3'd4;
    localparam ST_FINISH = 3'd5;

    localparam [3:0] MACRO_END = MACROS[3:0];

    reg  [2:0]        state_q;
    reg  [1:0]        wait_q;
    reg  [3:0]        macro_q;
    reg  [2:0]        element_q;
    reg               second_op_q;
    reg  [7:0]        count_q;
    reg               running_q;
    reg               done_q;
    reg               flush_q;
    reg               active_q;
    reg  [MACROS-1:0] fail_q;

    reg               bist_en_q;
    reg  [MACROS-1:0] bist_men_q;
    reg               bist_wen_q;
    reg               bist_ren_q;
    reg  [7:0]        bist_addr_q;
    reg               bist_data_q;
    reg               read1_q;
    reg               read2_q;
    reg               expect1_q;
    reg               expect2_q;

    // March C- elements
    // 0: up w0   1: up r0,w1   2: up r1,w0   3: down r0,w1   4: down r1,w0
    // 5: up r0
    wire       two_ops    = (element_q != 3'd0) && (element_q != 3'd5);
    wire       is_read    = (element_q != 3'd0) && !second_op_q;
    wire       descending = (element_q == 3'd3) || (element_q == 3'd4);
    wire       read_value = (element_q == 3'd2) || (element_q == 3'd4);
    wire       write_one  = (element_q == 3'd1) || (element_q == 3'd3);
    wire       last_op    = (element_q == 3'd5) && (count_q == 8'hFF);
    wire       macro_end  = (macro_q == MACRO_END);
    wire       selected   = !macro_end && mask[macro_q];

    // Sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state_q     <= ST_IDLE;
            wait_q      <= 2'd0;
            macro_q     <= 4'd0;
            element_q   <= 3'd0;
            second_op_q <= 1'b0;
            count_q     <= 8'd0;
            running_q   <= 1'b0;
            done_q      <= 1'b0;
            flush_q     <= 1'b0;
            active_q    <= 1'b0;
        end else begin
            case (state_q)
                ST_IDLE: begin
                    if (start) begin
                        running_q <= 1'b1;
                        done_q    <= 1'b0;
                        flush_q   <= 1'b1;
                        wait_q    <= 2'd0;
                        macro_q   <= 4'd0;
                        state_q   <= ST_FLUSH;
                    end
                end
                ST_FLUSH: begin
                    wait_q <= wait_q + 2'd1;
                    if (wait_q == 2'd1) begin
                        flush_q  <= 1'b0;
                        active_q <= 1'b1;
                        state_q  <= ST_SELECT;
                    end
                end
                ST_SELECT: begin
                    element_q   <= 3'd0;
                    second_op_q <= 1'b0;
                    count_q     <= 8'd0;
                    if (macro_end) begin
                        state_q <= ST_FINISH;
                    end else if (selected) begin
                        state_q <= ST_MARCH;
                    end else begin
                        macro_q <= macro_q + 4'd1;
                    end
                end
                ST_MARCH: begin
                    if (two_ops && !second_op_q) begin
                        second_op_q <= 1'b1;
                    end else begin
                        second_op_q <= 1'b0;
                        count_q     <= count_q + 8'd1;
                        if (count_q == 8'hFF) begin
                            element_q <= element_q + 3'd1;
                        end
                    end
                    if (last_op) begin
                        wait_q  <= 2'd0;
                        state_q <= ST_DRAIN;
                    end
                end
                ST_DRAIN: begin
                    wait_q <= wait_q + 2'd1;
                    if (wait_q == 2'd2) begin
                        macro_q <= macro_q + 4'd1;
                        state_q <= ST_SELECT;
                    end
                end
                default: begin
                    running_q <= 1'b0;
                    done_q    <= 1'b1;
                    active_q  <= 1'b0;
                    state_q   <= ST_IDLE;
                end
            endcase
        end
    end

    // BIST select
    // The select changes only while every macro enable is low in the cycle
    // before and the cycle after. A core reset therefore clears it one cycle
    // after the enables, not together with them.
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_en_q <= bist_en_q && (|bist_men_q);
        end else if ((state_q == ST_FLUSH) && (wait_q == 2'd1)) begin
            bist_en_q <= 1'b1;
        end else if ((state_q == ST_IDLE) || ((state_q == ST_SELECT) && macro_end)) begin
            bist_en_q <= 1'b0;
        end
    end

    // Macro port registers
    integer m;

    always @(posedge clk) begin
        if (!rst_n) begin
            bist_men_q  <= {MACROS{1'b0}};
            bist_wen_q  <= 1'b0;
            bist_ren_q  <= 1'b0;
            bist_addr_q <= 8'd0;
            bist_data_q <= 1'b0;
        end else begin
            for (m = 0; m < MACROS; m = m + 1) begin
                bist_men_q[m] <= (state_q == ST_MARCH) && (macro_q == m[3:0]);
            end
            bist_wen_q <= (state_q == ST_MARCH) && !is_read;
            bist_ren_q <= (state_q == ST_MARCH) && is_read;
            if (state_q == ST_MARCH) begin
                bist_addr_q <= descending ? ~count_q : count_q;
                bist_data_q <= is_read ? read_value : write_one;
            end
        end
    end

    // Read compare
    // A read presented in cycle t is in the wrappers' capture registers in
    // cycle t + 2, where it is compared with the expected solid background.
    always @(posedge clk) begin
        if (!rst_n) begin
            read1_q   <= 1'b0;
            read2_q   <= 1'b0;
            expect1_q <= 1'b0;
            expect2_q <= 1'b0;
        end else begin
            read1_q   <= bist_ren_q;
            read2_q   <= read1_q;
            expect1_q <= bist_data_q;
            expect2_q <= expect1_q;
        end
    end

    wire [MACROS-1:0] mismatch;

    genvar g;
    generate
        for (g = 0; g < MACROS; g = g + 1) begin : gen_compare
            localparam WIDTH = (g < 2) ? 16 : (g < 6) ? 32 : (g == 6) ? 48 : 64;
            wire [WIDTH-1:0] word = bist_dout[64*g +: WIDTH];
            assign mismatch[g] = expect2_q ? !(&word) : (|word);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            fail_q <= {MACROS{1'b0}};
        end else if ((state_q == ST_IDLE) && start) begin
            fail_q <= {MACROS{1'b0}};
        end else begin
            for (m = 0; m < MACROS; m = m + 1) begin
                if (read2_q && (macro_q == m[3:0]) && mismatch[m]) begin
                    fail_q[m] <= 1'b1;
                end
            end
        end
    end

    assign busy        = running_q | bist_en_q;
    assign running     = running_q;
    assign done        = done_q;
    assign failed      = |fail_q;
    assign fail        = {{(16-MACROS){1'b0}}, fail_q};
    assign flush       = flush_q;
    assign bist_active = active_q;

    assign bist_en   = bist_en_q;
    assign bist_men  = bist_men_q;
    assign bist_wen  = bist_wen_q;
    assign bist_ren  = bist_ren_q;
    assign bist_addr = bist_addr_q;
    assign bist_din  = {64{bist_data_q}};

endmodule
