// ---------------------------------------------------------------------------
// seed_queue.v    Seed memory with write, pairing and retire pointers
// ---------------------------------------------------------------------------

module seed_queue #(
    parameter ENGINES = 2
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 ports_open,

    input  wire                 seed_valid,
    input  wire [47:0]          seed_data,
    output reg                  seed_ready,

    output reg                  pair_valid,
    output reg  [11:0]          pair_id,
    output wire [7:0]           pair_addr,
    output reg                  unpaired,
    input  wire                 pair_pop,

    input  wire [ENGINES-1:0]   seed_rd_valid,
    input  wire [8*ENGINES-1:0] seed_rd_addr,
    output wire [ENGINES-1:0]   seed_rd_ready,
    output wire [47:0]          seed_rd_data,

    input  wire                 retire,

    input  wire                 bist_en,
    input  wire                 bist_men,
    input  wire                 bist_wen,
    input  wire                 bist_ren,
    input  wire [7:0]           bist_addr,
    input  wire [47:0]          bist_din
);

    reg  [8:0]  write_ptr_q;
    reg  [8:0]  pair_ptr_q;
    reg  [8:0]  retire_ptr_q;
    reg         held_q;
    reg  [3:1]  pair_read_q;

    reg         mem_men_q;
    reg         mem_wen_q;
    reg         mem_ren_q;
    reg  [7:0]  mem_addr_q;
    reg  [47:0] mem_din_q;

    // Engine start reads
    // Engine 0 has the highest priority. The engines start candidates at
    // most once per pass, so a lower engine waits one cycle at most.
    reg  [7:0] engine_addr;
    integer    e;

    always @(*) begin
        engine_addr = 8'd0;
        for (e = ENGINES - 1; e >= 0; e = e - 1) begin
            if (seed_rd_valid[e]) begin
                engine_addr = seed_rd_addr[8*e +: 8];
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < ENGINES; g = g + 1) begin : gen_ready
            if (g == 0) begin : gen_first
                assign seed_rd_ready[g] = 1'b1;
            end else begin : gen_other
                assign seed_rd_ready[g] = !(|seed_rd_valid[g-1:0]);
            end
        end
    endgenerate

    // Port arbitration: engine read, then pairing read, then seed write
    wire engine_read  = |seed_rd_valid;
    wire pair_reading = |pair_read_q;
    wire stored       = (pair_ptr_q != write_ptr_q);
    wire pair_read    = !engine_read && !pair_valid && !pair_reading && stored;
    wire seed_write   = !engine_read && !pair_read && held_q;
    wire accept       = seed_valid && seed_ready;

    wire [8:0] write_next  = write_ptr_q + {8'd0, seed_write};
    wire [8:0] pair_next   = pair_ptr_q + {8'd0, pair_pop};
    wire [8:0] retire_next = retire_ptr_q + {8'd0, retire};
    wire       held_next   = accept || (held_q && !seed_write);
    wire [8:0] fill_next   = write_next - retire_next;
    wire       full_next   = fill_next[8];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr_q  <= 9'd0;
            pair_ptr_q   <= 9'd0;
            retire_ptr_q <= 9'd0;
            held_q       <= 1'b0;
            seed_ready   <= 1'b0;
            unpaired     <= 1'b0;
        end else begin
            write_ptr_q  <= write_next;
            pair_ptr_q   <= pair_next;
            retire_ptr_q <= retire_next;
            held_q       <= held_next;
            seed_ready   <= ports_open && !held_next && !full_next;
            unpaired     <= (pair_next != write_next) || held_next;
        end
    end

    // Memory port registers
    // The data register doubles as the holding register of an accepted seed
    // until its write wins the port.
    always @(posedge clk) begin
        if (!rst_n) begin
            mem_men_q <= 1'b0;
            mem_wen_q <= 1'b0;
            mem_ren_q <= 1'b0;
        end else begin
            mem_men_q <= engine_read || pair_read || seed_write;
            mem_wen_q <= seed_write;
            mem_ren_q <= !seed_write;
        end
    end

    always @(posedge clk) begin
        if (engine_read) begin
            mem_addr_q <= engine_addr;
        end else if (pair_read) begin
            mem_addr_q <= pair_ptr_q[7:0];
        end else if (seed_write) begin
            mem_addr_q <= write_ptr_q[7:0];
        end
        if (accept) begin
            mem_din_q <= seed_data;
        end
    end

    sram_sp #(.WIDTH(48)) u_seed_mem (
        .clk       (clk),
        .men       (mem_men_q),
        .wen       (mem_wen_q),
        .ren       (mem_ren_q),
        .addr      (mem_addr_q),
        .din       (mem_din_q),
        .dout_q    (seed_rd_data),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // Pairing head
    always @(posedge clk) begin
        if (!rst_n) begin
            pair_read_q <= 3'd0;
            pair_valid  <= 1'b0;
            pair_id     <= 12'd0;
        end else begin
            pair_read_q <= {pair_read_q[2:1], pair_read};
            if (pair_pop) begin
                pair_valid <= 1'b0;
            end else if (pair_read_q[3]) begin
                pair_valid <= 1'b1;
                pair_id    <= seed_rd_data[43:32];
            end
        end
    end

    assign pair_addr = pair_ptr_q[7:0];

endmodule
