// ---------------------------------------------------------------------------
// segment_output.v    Result collection, segment FIFO and output stream
// ---------------------------------------------------------------------------

module segment_output #(
    parameter ENGINES = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire [ENGINES-1:0]    result_valid,
    output wire [ENGINES-1:0]    result_ready,
    input  wire [68*ENGINES-1:0] result_data,

    output reg                   seg_valid,
    output reg  [63:0]           seg_data,
    input  wire                  seg_ready,

    output reg                   retire,
    output reg                   segment_sent,

    input  wire                  bist_en,
    input  wire                  bist_men,
    input  wire                  bist_wen,
    input  wire                  bist_ren,
    input  wire [7:0]            bist_addr,
    input  wire [63:0]           bist_din,
    output wire [63:0]           mem_dout
);

    localparam [1:0] LAST_ENGINE = ENGINES[1:0] - 2'd1;

    reg  [1:0]  engine_q;
    reg  [8:0]  write_ptr_q;
    reg  [8:0]  read_ptr_q;
    reg  [3:1]  read_q;

    reg         mem_men_q;
    reg         mem_wen_q;
    reg         mem_ren_q;
    reg  [7:0]  mem_addr_q;
    reg  [63:0] mem_din_q;

    // Collection in dispatch order
    wire [8:0]  stored = write_ptr_q - read_ptr_q;
    wire        full   = stored[8];

    wire [ENGINES-1:0] engine_select;

    genvar g;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : gen_ready
            localparam [1:0] INDEX = g;
            assign engine_select[g] = (engine_q == INDEX);
            assign result_ready[g]  = engine_select[g] && !full;
        end
    endgenerate

    reg  [63:0] result_word;
    integer     e;

    always @(*) begin
        result_word = 64'd0;
        for (e = 0; e < ENGINES; e = e + 1) begin
            if (engine_select[e]) begin
                result_word = result_data[68*e +: 64];
            end
        end
    end

    wire take = |(result_valid & engine_select) && !full;

    // Prefetch of the head into the output register
    // A write wins the port. The next read starts once the output register is
    // empty and no read is in flight, which keeps seg_ready off the memory
    // port registers.
    wire fetch = !take && (stored != 9'd0) && !seg_valid && !(|read_q);

    always @(posedge clk) begin
        if (!rst_n) begin
            engine_q     <= 2'd0;
            write_ptr_q  <= 9'd0;
            read_ptr_q   <= 9'd0;
            read_q       <= 3'd0;
            retire       <= 1'b0;
            segment_sent <= 1'b0;
        end else begin
            read_q       <= {read_q[2:1], fetch};
            retire       <= take;
            segment_sent <= seg_valid && seg_ready;
            if (take) begin
                engine_q    <= (engine_q == LAST_ENGINE) ? 2'd0 : engine_q + 2'd1;
                write_ptr_q <= write_ptr_q + 9'd1;
            end
            if (fetch) begin
                read_ptr_q <= read_ptr_q + 9'd1;
            end
        end
    end

    // Memory port registers
    always @(posedge clk) begin
        if (!rst_n) begin
            mem_men_q <= 1'b0;
            mem_wen_q <= 1'b0;
            mem_ren_q <= 1'b0;
        end else begin
            mem_men_q <= take || fetch;
            mem_wen_q <= take;
            mem_ren_q <= !take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            mem_addr_q <= write_ptr_q[7:0];
            mem_din_q  <= result_word;
        end else if (fetch) begin
            mem_addr_q <= read_ptr_q[7:0];
        end
    end

    sram_sp #(.WIDTH(64)) u_segment_mem (
        .clk       (clk),
        .men       (mem_men_q),
        .wen       (mem_wen_q),
        .ren       (mem_ren_q),
        .addr      (mem_addr_q),
        .din       (mem_din_q),
        .dout_q    (mem_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Output register
    always @(posedge clk) begin
        if (!rst_n) begin
            seg_valid <= 1'b0;
            seg_data  <= 64'd0;
        end else begin
            if (read_q[3]) begin
                seg_valid <= 1'b1;
                seg_data  <= mem_dout;
            end else if (seg_ready) begin
                seg_valid <= 1'b0;
            end
        end
    end

endmodule
