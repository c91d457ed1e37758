// ---------------------------------------------------------------------------
// config_registers.v    Register map, table access and status counters
// ---------------------------------------------------------------------------

module config_registers (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cmd_valid,
    input  wire        cmd_write,
    input  wire [15:0] cmd_addr,
    input  wire [15:0] cmd_wdata,
    output reg         cmd_done,
    output reg  [15:0] cmd_rdata,

    output reg         table_start,
    output reg         table_write,
    output reg  [1:0]  table_kind,
    output reg         table_ml,
    output reg  [7:0]  table_index,
    output reg         table_half,
    output reg  [31:0] table_wdata,
    input  wire        table_done,
    input  wire [15:0] table_rdata,

    output wire        ports_open,
    output reg  [15:0] residual_cut,
    output reg  [15:0] settle_tol,
    output wire [63:0] weight_table,

    output reg         bist_start,
    output reg  [15:0] bist_mask,
    input  wire        bist_busy,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire        bist_failed,
    input  wire [15:0] bist_fail,

    input  wire        stale_group,
    input  wire        dropped_hit,
    input  wire        segment_sent
);

    localparam ADDR_CONTROL      = 16'h1000;
    localparam ADDR_BIST_MASK    = 16'h1001;
    localparam ADDR_RESIDUAL_CUT = 16'h1002;
    localparam ADDR_SETTLE_TOL   = 16'h1003;
    localparam ADDR_WEIGHT_0     = 16'h1004;
    localparam ADDR_WEIGHT_1     = 16'h1005;
    localparam ADDR_WEIGHT_2     = 16'h1006;
    localparam ADDR_WEIGHT_3     = 16'h1007;
    localparam ADDR_STATUS       = 16'h1010;
    localparam ADDR_BIST_FAIL    = 16'h1011;
    localparam ADDR_STALE_GROUPS = 16'h1012;
    localparam ADDR_DROPPED_HITS = 16'h1013;
    localparam ADDR_SEGMENTS     = 16'h1014;

    localparam KIND_T0   = 2'd0;
    localparam KIND_RT   = 2'd1;
    localparam KIND_GEOM = 2'd2;

    reg         configured_q;
    reg  [15:0] weight_q [0:3];
    reg  [15:0] staging_q;
    reg  [15:0] stale_groups_q;
    reg  [15:0] dropped_hits_q;
    reg  [15:0] segments_q;
    reg         table_busy_q;

    assign ports_open   = configured_q;
    assign weight_table = {weight_q[3], weight_q[2], weight_q[1], weight_q[0]};

    // Table decode
    // Table space is 0x0000 to 0x09FF. The t0 tables hold one 16-bit word per
    // address, the r(t) and geometry tables one 32-bit word per address pair.
    wire       in_tables = (cmd_addr[15:12] == 4'h0) && (cmd_addr[11:9] <= 3'd4);
    wire [2:0] region    = cmd_addr[11:9];
    wire       is_t0     = (region == 3'd0);

    wire [1:0] kind       = is_t0 ? KIND_T0 : (region <= 3'd2) ? KIND_RT : KIND_GEOM;
    wire       ml         = is_t0 ? cmd_addr[8] : !region[0];
    wire [7:0] index      = is_t0 ? cmd_addr[7:0] : cmd_addr[8:1];
    wire       half       = !is_t0 && cmd_addr[0];
    wire       stage_only = in_tables && cmd_write && !is_t0 && !cmd_addr[0];
    wire       table_go   = cmd_valid && in_tables && !stage_only && !bist_busy;

    // Register read
    reg [15:0] register_rdata;

    always @(*) begin
        case (cmd_addr)
            ADDR_CONTROL:      register_rdata = {15'd0, configured_q};
            ADDR_BIST_MASK:    register_rdata = bist_mask;
            ADDR_RESIDUAL_CUT: register_rdata = residual_cut;
            ADDR_SETTLE_TOL:   register_rdata = settle_tol;
            ADDR_WEIGHT_0:     register_rdata = weight_q[0];
            ADDR_WEIGHT_1:     register_rdata = weight_q[1];
            ADDR_WEIGHT_2:     register_rdata = weight_q[2];
            ADDR_WEIGHT_3:     register_rdata = weight_q[3];
            ADDR_STATUS:       register_rdata = {12'd0, bist_failed, bist_done, bist_running, configured_q};
            ADDR_BIST_FAIL:    register_rdata = bist_fail;
            ADDR_STALE_GROUPS: register_rdata = stale_groups_q;
            ADDR_DROPPED_HITS: register_rdata = dropped_hits_q;
            ADDR_SEGMENTS:     register_rdata = segments_q;
            default:           register_rdata = 16'd0;
        endcase
    end

    // Command sequencing
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_done     <= 1'b0;
            cmd_rdata    <= 16'd0;
            table_start  <= 1'b0;
            table_busy_q <= 1'b0;
        end else begin
            cmd_done    <= 1'b0;
            table_start <= table_go;
            if (table_go) begin
                table_busy_q <= 1'b1;
            end else if (table_busy_q && table_done) begin
                table_busy_q <= 1'b0;
                cmd_done     <= 1'b1;
                cmd_rdata    <= table_rdata;
            end else if (cmd_valid && !table_go) begin
                cmd_done  <= 1'b1;
                cmd_rdata <= (cmd_write || in_tables) ? 16'd0 : register_rdata;
            end
        end
    end

    // Table command words
    always @(posedge clk) begin
        if (!rst_n) begin
            table_write <= 1'b0;
            table_kind  <= KIND_T0;
            table_ml    <= 1'b0;
            table_index <= 8'd0;
            table_half  <= 1'b0;
            table_wdata <= 32'd0;
            staging_q   <= 16'd0;
        end else if (cmd_valid && in_tables) begin
            if (stage_only) begin
                staging_q <= cmd_wdata;
            end else begin
                table_write <= cmd_write;
                table_kind  <= kind;
                table_ml    <= ml;
                table_index <= index;
                table_half  <= half;
                table_wdata <= is_t0 ? {16'd0, cmd_wdata} : {cmd_wdata, staging_q};
            end
        end
    end

    // Control and configuration registers
    wire reg_write = cmd_valid && cmd_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            configured_q <= 1'b0;
            bist_start   <= 1'b0;
            bist_mask    <= 16'hFFFF;
            residual_cut <= 16'h0140;
            settle_tol   <= 16'h0040;
            weight_q[0]  <= 16'h0000;
            weight_q[1]  <= 16'h0000;
            weight_q[2]  <= 16'h0000;
            weight_q[3]  <= 16'h0000;
        end else begin
            bist_start <= 1'b0;
            if (reg_write) begin
                case (cmd_addr)
                    ADDR_CONTROL: begin
                        configured_q <= cmd_wdata[0] && !cmd_wdata[1] && !bist_busy;
                        bist_start   <= cmd_wdata[1] && !bist_busy;
                    end
                    ADDR_BIST_MASK:    bist_mask    <= cmd_wdata;
                    ADDR_RESIDUAL_CUT: residual_cut <= cmd_wdata;
                    ADDR_SETTLE_TOL:   settle_tol   <= cmd_wdata;
                    ADDR_WEIGHT_0:     weight_q[0]  <= cmd_wdata;
                    ADDR_WEIGHT_1:     weight_q[1]  <= cmd_wdata;
                    ADDR_WEIGHT_2:     weight_q[2]  <= cmd_wdata;
                    ADDR_WEIGHT_3:     weight_q[3]  <= cmd_wdata;
                    default: ;
                endcase
            end
        end
    end

    // Status counters
    always @(posedge clk) begin
        if (!rst_n) begin
            stale_groups_q <= 16'd0;
            dropped_hits_q <= 16'd0;
            segments_q     <= 16'd0;
        end else begin
            if (stale_group && (stale_groups_q != 16'hFFFF)) begin
                stale_groups_q <= stale_groups_q + 16'd1;
            end
            if (dropped_hit && (dropped_hits_q != 16'hFFFF)) begin
                dropped_hits_q <= dropped_hits_q + 16'd1;
            end
            if (segment_sent) begin
                segments_q <= segments_q + 16'd1;
            end
        end
    end

endmodule
