// ---------------------------------------------------------------------------
// hit_bank.v    Ping-pong hit banks of one fit engine
// ---------------------------------------------------------------------------

module hit_bank (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        fill_valid,
    input  wire [2:0]  fill_slot,
    input  wire [63:0] fill_data,
    input  wire        fill_end,
    output wire        fill_ready,

    input  wire        read_valid,
    input  wire [2:0]  read_slot,
    input  wire        cand_take,
    input  wire        cand_release,
    output wire        cand_ready,
    output wire [63:0] read_data,

    input  wire        bist_en,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire        bist_men_a,
    input  wire        bist_men_b,
    output wire [63:0] dout_a_q,
    output wire [63:0] dout_b_q
);

    // -----------------------------------------------------------------------
    // Roles and candidate counts
    // -----------------------------------------------------------------------

    reg        fill_is_b;
    reg [5:0]  fill_count;
    reg [5:0]  fit_count;
    reg [5:0]  take_count;
    reg [5:0]  done_count;
    reg        writing;

    wire swap = (done_count == fit_count) && (fill_count != 6'd0) && !writing;

    wire       fill_is_b_next = fill_is_b ^ swap;
    wire [4:0] fill_index     = swap ? 5'd0 : fill_count[4:0];
    wire       fill_complete  = fill_valid && fill_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_is_b  <= 1'b0;
            fill_count <= 6'd0;
            fit_count  <= 6'd0;
            take_count <= 6'd0;
            done_count <= 6'd0;
            writing    <= 1'b0;
        end else begin
            fill_is_b <= fill_is_b_next;

            if (swap) begin
                fit_count  <= fill_count;
                take_count <= 6'd0;
                done_count <= 6'd0;
            end else begin
                if (cand_take)
                    take_count <= take_count + 6'd1;
                if (cand_release)
                    done_count <= done_count + 6'd1;
            end

            if (fill_complete)
                fill_count <= fill_count + 6'd1;
            else if (swap)
                fill_count <= 6'd0;

            if (fill_valid)
                writing <= !fill_end;
        end
    end

    // A candidate in progress holds its entry, so it counts against the room.
    assign fill_ready = (fill_count + {5'd0, writing}) < 6'd32;
    assign cand_ready = take_count != fit_count;

    // -----------------------------------------------------------------------
    // Macro input registers
    // -----------------------------------------------------------------------

    wire       fit_read   = read_valid || cand_take;
    wire [7:0] read_addr  = cand_take ? {take_count[4:0], 3'd0} : {done_count[4:0], read_slot};
    wire [7:0] write_addr = {fill_index, fill_slot};

    wire       write_a = fill_valid && !fill_is_b_next;
    wire       write_b = fill_valid && fill_is_b_next;
    wire       read_a  = fit_read && fill_is_b;
    wire       read_b  = fit_read && !fill_is_b;

    reg        men_a;
    reg        wen_a;
    reg        ren_a;
    reg  [7:0] addr_a;
    reg        men_b;
    reg        wen_b;
    reg        ren_b;
    reg  [7:0] addr_b;
    reg [63:0] din;

    always @(posedge clk) begin
        if (!rst_n) begin
            men_a <= 1'b0;
            wen_a <= 1'b0;
            ren_a <= 1'b0;
            men_b <= 1'b0;
            wen_b <= 1'b0;
            ren_b <= 1'b0;
        end else begin
            men_a <= (write_a || read_a) && !bist_en;
            wen_a <= write_a;
            ren_a <= read_a;
            men_b <= (write_b || read_b) && !bist_en;
            wen_b <= write_b;
            ren_b <= read_b;
        end
    end

    always @(posedge clk) begin
        addr_a <= write_a ? write_addr : read_addr;
        addr_b <= write_b ? write_addr : read_addr;
        din    <= fill_data;
    end

    // -----------------------------------------------------------------------
    // Macros
    // -----------------------------------------------------------------------

    sram_sp #(
        .WIDTH (64)
    ) u_bank_a (
        .clk       (clk),
        .men       (men_a),
        .wen       (wen_a),
        .ren       (ren_a),
        .addr      (addr_a),
        .din       (din),
        .dout_q    (dout_a_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men_a),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_sp #(
        .WIDTH (64)
    ) u_bank_b (
        .clk       (clk),
        .men       (men_b),
        .wen       (wen_b),
        .ren       (ren_b),
        .addr      (addr_b),
        .din       (din),
        .dout_q    (dout_b_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men_b),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // -----------------------------------------------------------------------
    // Read data select
    // -----------------------------------------------------------------------

    // The bank that was read travels with the access, so a swap between
    // the last read and its data cannot switch the select early.
    reg [2:0] read_from_b;

    always @(posedge clk) begin
        if (!rst_n)
            read_from_b <= 3'd0;
        else
            read_from_b <= {read_from_b[1:0], read_b};
    end

    assign read_data = read_from_b[2] ? dout_b_q : dout_a_q;

endmodule
