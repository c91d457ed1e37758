// ---------------------------------------------------------------------------
// ring_node.v    Register ring node with fixed 16-cycle pass-through
// ---------------------------------------------------------------------------

module ring_node (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    output wire        bridge_start,
    output wire        bridge_write,
    output wire [15:0] bridge_addr,
    output wire [15:0] bridge_wdata,
    output wire        bridge_abandon,
    input  wire        bridge_idle,
    input  wire        bridge_done,
    input  wire [15:0] bridge_rdata
);

    localparam STAGES       = 16;
    localparam PHASE_HEADER = 4'd10;
    localparam PHASE_BYTE3  = 4'd13;
    localparam PHASE_BYTE4  = 4'd14;

    reg                armed_q;
    reg  [2:0]         run_q;
    reg  [STAGES:1]    valid_q;
    reg  [7:0]         data_q [1:STAGES-1];
    reg  [7:0]         out_data_q;
    reg                pending_q;
    reg  [3:0]         phase_q;
    reg                read_q;
    reg                accepted_q;

    wire       in_valid = ring_in_valid & armed_q;
    wire       gclk;
    integer    s;

    // Input run length
    always @(posedge clk) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
            run_q   <= 3'd0;
        end else begin
            if (!ring_in_valid) begin
                armed_q <= 1'b1;
            end
            if (!in_valid) begin
                run_q <= 3'd0;
            end else if (run_q != 3'd6) begin
                run_q <= run_q + 3'd1;
            end
        end
    end

    // Packet decision
    // A run is known to be exactly five bytes in the idle cycle after it, when
    // its header sits in stage 5 and its last byte in stage 1.
    wire [7:0] header     = data_q[5];
    wire [3:0] hop        = header[3:0];
    wire [1:0] command    = header[5:4];
    wire       error_in   = header[6];
    wire       refused_in = header[7];

    wire decide    = !in_valid && (run_q == 3'd5);
    wire addressed = (hop == 4'd0) && !command[1] && !error_in && !refused_in;
    wire busy      = !bridge_idle || pending_q;
    wire perform   = decide && addressed && !busy;
    wire refuse    = decide && addressed && busy;

    wire [7:0] header_out = {refused_in | refuse, error_in, command, hop - 4'd1};

    // Command to the bridge
    assign bridge_start = perform;
    assign bridge_write = !command[0];
    assign bridge_addr  = {data_q[4], data_q[3]};
    assign bridge_wdata = {data_q[2], data_q[1]};

    // Outcome of a performed packet
    // The outcome is due when the header reaches the last stage. A command
    // still unanswered then is abandoned and the packet leaves with its error
    // flag set.
    wire outcome_due = pending_q && (phase_q == PHASE_HEADER - 4'd1);

    assign bridge_abandon = outcome_due && !bridge_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_q  <= 1'b0;
            phase_q    <= 4'd0;
            read_q     <= 1'b0;
            accepted_q <= 1'b0;
        end else begin
            if (perform) begin
                pending_q <= 1'b1;
                phase_q   <= 4'd1;
                read_q    <= command[0];
            end else if (pending_q) begin
                phase_q <= phase_q + 4'd1;
                if (phase_q == PHASE_BYTE4) begin
                    pending_q <= 1'b0;
                end
            end
            if (outcome_due) begin
                accepted_q <= bridge_done;
            end
        end
    end

    // Byte valid pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= {STAGES{1'b0}};
        end else begin
            valid_q <= {valid_q[STAGES-1:1], in_valid};
        end
    end

    // Byte data pipeline
    // The data stages run on a gated clock that stops while no byte is in
    // flight. Their contents are qualified by the ungated valid stages.
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_valid | (|valid_q[STAGES-1:1]) | !rst_n),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    wire [7:0] last_byte = data_q[STAGES-1];
    reg  [7:0] out_byte;

    always @(*) begin
        out_byte = last_byte;
        if (pending_q && (phase_q == PHASE_HEADER) && !accepted_q) begin
            out_byte = last_byte | 8'h40;
        end
        if (pending_q && (phase_q == PHASE_BYTE3) && accepted_q && read_q) begin
            out_byte = bridge_rdata[15:8];
        end
        if (pending_q && (phase_q == PHASE_BYTE4) && accepted_q && read_q) begin
            out_byte = bridge_rdata[7:0];
        end
    end

    always @(posedge gclk) begin
        data_q[1] <= ring_in_data;
        for (s = 2; s < STAGES; s = s + 1) begin
            if (s == 6) begin
                data_q[s] <= decide ? header_out : data_q[s-1];
            end else begin
                data_q[s] <= data_q[s-1];
            end
        end
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            out_data_q <= 8'd0;
        end else begin
            out_data_q <= out_byte;
        end
    end

    assign ring_out_valid = valid_q[STAGES];
    assign ring_out_data  = out_data_q;

endmodule
