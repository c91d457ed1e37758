// ---------------------------------------------------------------------------
// ring_bridge.v    Four-phase command bridge from clk_ring to clk_core
// ---------------------------------------------------------------------------

module ring_bridge (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        start,
    input  wire        write,
    input  wire [15:0] addr,
    input  wire [15:0] wdata,
    input  wire        abandon,
    output wire        idle,
    output reg         done,
    output reg  [15:0] rdata,

    input  wire        clk,
    input  wire        rst_n,
    output reg         cmd_valid,
    output reg         cmd_write,
    output reg  [15:0] cmd_addr,
    output reg  [15:0] cmd_wdata,
    input  wire        cmd_done,
    input  wire [15:0] cmd_rdata
);

    // =========================================================================
    // Ring half
    // =========================================================================

    localparam RING_IDLE    = 2'd0;
    localparam RING_REQUEST = 2'd1;
    localparam RING_RELEASE = 2'd2;

    reg  [1:0]  ring_state_q;
    reg         req_q;
    reg         held_write_q;
    reg  [15:0] held_addr_q;
    reg  [15:0] held_wdata_q;
    wire        ack_sync;

    reg         ack_q;
    reg  [15:0] response_q;

    bit_sync u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ack_q),
        .q     (ack_sync)
    );

    // A new command starts only while the acknowledge is seen low, so that a
    // late acknowledge of an earlier command is never taken for its answer.
    assign idle = (ring_state_q == RING_IDLE) && !ack_sync;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_state_q <= RING_IDLE;
            req_q        <= 1'b0;
            done         <= 1'b0;
        end else begin
            case (ring_state_q)
                RING_IDLE: begin
                    if (start && idle) begin
                        req_q        <= 1'b1;
                        done         <= 1'b0;
                        ring_state_q <= RING_REQUEST;
                    end
                end
                RING_REQUEST: begin
                    if (abandon) begin
                        req_q        <= 1'b0;
                        ring_state_q <= RING_RELEASE;
                    end else if (ack_sync) begin
                        req_q        <= 1'b0;
                        done         <= 1'b1;
                        ring_state_q <= RING_RELEASE;
                    end
                end
                default: begin
                    if (!ack_sync) begin
                        ring_state_q <= RING_IDLE;
                    end
                end
            endcase
        end
    end

    // Held command and captured response
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            held_write_q <= 1'b0;
            held_addr_q  <= 16'd0;
            held_wdata_q <= 16'd0;
            rdata        <= 16'd0;
        end else begin
            if ((ring_state_q == RING_IDLE) && start && idle) begin
                held_write_q <= write;
                held_addr_q  <= addr;
                held_wdata_q <= wdata;
            end
            if ((ring_state_q == RING_REQUEST) && !abandon && ack_sync) begin
                rdata <= response_q;
            end
        end
    end

    // =========================================================================
    // Core half
    // =========================================================================

    localparam CORE_SETTLE = 2'd0;
    localparam CORE_IDLE   = 2'd1;
    localparam CORE_BUSY   = 2'd2;
    localparam CORE_ACK    = 2'd3;

    reg  [1:0] core_state_q;
    reg  [1:0] settle_q;
    wire       req_sync;

    bit_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req_q),
        .q     (req_sync)
    );

    // After a core reset the request synchronizer needs two cycles to show
    // the true request level. A request seen high then is left to fall.
    always @(posedge clk) begin
        if (!rst_n) begin
            core_state_q <= CORE_SETTLE;
            settle_q     <= 2'd0;
            cmd_valid    <= 1'b0;
            ack_q        <= 1'b0;
        end else begin
            cmd_valid <= 1'b0;
            case (core_state_q)
                CORE_SETTLE: begin
                    if (settle_q != 2'd3) begin
                        settle_q <= settle_q + 2'd1;
                    end else if (!req_sync) begin
                        core_state_q <= CORE_IDLE;
                    end
                end
                CORE_IDLE: begin
                    if (req_sync) begin
                        cmd_valid    <= 1'b1;
                        core_state_q <= CORE_BUSY;
                    end
                end
                CORE_BUSY: begin
                    if (cmd_done) begin
                        ack_q        <= 1'b1;
                        core_state_q <= CORE_ACK;
                    end
                end
                default: begin
                    if (!req_sync) begin
                        ack_q        <= 1'b0;
                        core_state_q <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Command copy and held response
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_write  <= 1'b0;
            cmd_addr   <= 16'd0;
            cmd_wdata  <= 16'd0;
            response_q <= 16'd0;
        end else begin
            if ((core_state_q == CORE_IDLE) && req_sync) begin
                cmd_write <= held_write_q;
                cmd_addr  <= held_addr_q;
                cmd_wdata <= held_wdata_q;
            end
            if ((core_state_q == CORE_BUSY) && cmd_done) begin
                response_q <= cmd_rdata;
            end
        end
    end

endmodule
