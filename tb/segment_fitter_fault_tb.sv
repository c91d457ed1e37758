// ---------------------------------------------------------------------------
// segment_fitter_fault_tb.sv    Planted macro faults and checks inside
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// Every check below is bound to a module type (a macro of the kit, the core
// of its model, a hit bank), never reached by a path into the design, so the
// same bench runs on the RTL and on a flat netlist with escaped names.

module segment_fitter_fault_tb;

  segment_fitter_tb bench ();

  int planted       = 0;
  int checked       = 0;
  int march_errors  = 0;
  int marches       = 0;
  int fault_macro   = -1;

  initial begin
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      repeat (2) @(posedge bench.clk_core);
      if (planted != 1)
        $error("fault: +fault_macro=%0d planted on %0d macros, expected one", fault_macro, planted);
    end
  end

  // Port checks on every macro
  initial begin
    repeat (2) @(posedge bench.clk_core);
    if (checked != 12)
      $error("fault: port checks bound to %0d macros, expected 12", checked);
  end

  // Counts before the bench's verdict, which must stay its last line
  always @(negedge bench.bist_running)
    $display("fault: BIST run ended, %0d macros checked, %0d complete March runs, %0d March order errors",
             checked, marches, march_errors);

endmodule

// ---------------------------------------------------------------------------
// Stuck-at bit on the read data of one macro
// ---------------------------------------------------------------------------

// Bound into the core of the kit's macro model, whose A_DOUT is the macro's
// read data. The macro is picked by its instance path, in the order of the
// BIST macro numbers.
module macro_stuck_bit #(
  parameter int WIDTH = 16
) ();

  function automatic string macro_name(int index);
    case (index)
      0:       return "u_converter.u_t0_ml0.";
      1:       return "u_converter.u_t0_ml1.";
      2:       return "u_converter.u_rt_ml0.";
      3:       return "u_converter.u_rt_ml1.";
      4:       return "u_converter.u_geom_ml0.";
      5:       return "u_converter.u_geom_ml1.";
      6:       return "u_seed_queue.u_seed_mem.";
      7:       return "u_segment_output.u_segment_mem.";
      8:       return "gen_engine[0].u_bank.u_bank_a.";
      9:       return "gen_engine[0].u_bank.u_bank_b.";
      10:      return "gen_engine[1].u_bank.u_bank_a.";
      11:      return "gen_engine[1].u_bank.u_bank_b.";
      default: return "";
    endcase
  endfunction

  // Instance path without the escapes of a netlist
  function automatic string plain(string path);
    string text;
    text = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        text = {text, path.substr(i, i)};
    return text;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0)
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  int    fault_macro = -1;
  int    fault_bit   = 0;
  int    fault_value = 0;
  bit    here        = 0;
  string path;

  initial begin
    path = plain($sformatf("%m"));
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      here = contains(path, {".dut.", macro_name(fault_macro)});
      if (here) begin
        segment_fitter_fault_tb.planted++;
        if (fault_bit < 0 || fault_bit >= WIDTH)
          $error("fault: bit %0d is outside the %0d bits of macro %0d", fault_bit, WIDTH, fault_macro);
        $display("fault: macro %0d read data bit %0d stuck at %0d, at %s", fault_macro, fault_bit, fault_value, path);
      end
    end
  end

  // A force takes a constant select, so each bit has its own
  for (genvar b = 0; b < WIDTH; b++) begin : gen_bit
    initial begin
      #1;
      if (here && fault_bit == b)
        force SRAM_1P_behavioral_bm_bist.A_DOUT[b] = fault_value[0];
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist macro_stuck_bit #(.WIDTH(P_DATA_WIDTH)) u_stuck_bit ();

// ---------------------------------------------------------------------------
// Macro port checks: BIST select and March order
// ---------------------------------------------------------------------------

module macro_port_check (
  input wire       clk,
  input wire       men,
  input wire       bist_en,
  input wire       bist_men,
  input wire       bist_wen,
  input wire       bist_ren,
  input wire [7:0] bist_addr,
  input wire       bist_data
);

  wire armed = segment_fitter_fault_tb.bench.core_armed;

  initial
    segment_fitter_fault_tb.checked++;

  // BIST select against the macro enables
  l2_bist_en_quiet: assert property (@(posedge clk) disable iff (!armed)
      $changed(bist_en) |-> !(men || bist_men) && !$past(men || bist_men))
    else $error("l2_bist_en_quiet: BIST enable of %m changed with a macro enable high in the cycle before or after");

  // March C- in six elements of 256 words: w0; r0,w1 and r1,w0 ascending;
  // r0,w1 and r1,w0 descending; r0. The first and last may walk either way.
  localparam int WORDS = 256;
  localparam int STEPS = 10 * WORDS;

  int step     = 0;
  bit down_w0  = 0;
  bit down_r0  = 0;
  bit reported = 0;

  function automatic string access_text(bit write, bit data, int addr);
    return $sformatf("%s%0d at %02h", write ? "w" : "r", data, addr);
  endfunction

  always @(posedge clk) begin : march_order
    int  element;
    int  index;
    bit  write;
    bit  data;
    int  addr;
    bit  got_write;
    if (!armed || !bist_en || !bist_men) begin
      if (step == STEPS)
        segment_fitter_fault_tb.marches++;
      step = 0;
      reported = 0;
    end else begin
      if (step < WORDS) begin
        element = 0;
        index = step;
        if (step == 0)
          down_w0 = (bist_addr == 8'hFF);
        write = 1;
        data = 0;
        addr = down_w0 ? WORDS - 1 - index : index;
      end else if (step < 9 * WORDS) begin
        element = 1 + (step - WORDS) / (2 * WORDS);
        index = ((step - WORDS) % (2 * WORDS)) / 2;
        write = (step - WORDS) % 2;
        data = write ^ ((element % 2) == 0);
        addr = (element >= 3) ? WORDS - 1 - index : index;
      end else begin
        element = 5;
        index = step - 9 * WORDS;
        if (index == 0)
          down_r0 = (bist_addr == 8'hFF);
        write = 0;
        data = 0;
        addr = down_r0 ? WORDS - 1 - index : index;
      end
      got_write = bist_wen;
      if (!reported) begin
        march_order_check: assert (step < STEPS && (bist_wen ^ bist_ren) && got_write == write
                                   && bist_data == data && bist_addr == addr[7:0])
        else begin
          reported = 1;
          segment_fitter_fault_tb.march_errors++;
          if (step >= STEPS)
            $error("march_order: %m: access %0d after the last element", step);
          else
            $error("march_order: %m: access %0d of element %0d is %s%s, expected %s", step, element,
                   access_text(got_write, bist_data, bist_addr), (bist_wen ^ bist_ren) ? "" : " (wen and ren equal)",
                   access_text(write, data, addr));
        end
      end
      step++;
    end
  end

endmodule

bind RM_IHPSG13_1P_256x16_c2_bm_bist macro_port_check u_port_check (
  .clk(A_CLK), .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_data(A_BIST_DIN[0]));
bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_port_check u_port_check (
  .clk(A_CLK), .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_data(A_BIST_DIN[0]));
bind RM_IHPSG13_1P_256x48_c2_bm_bist macro_port_check u_port_check (
  .clk(A_CLK), .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_data(A_BIST_DIN[0]));
bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_port_check u_port_check (
  .clk(A_CLK), .men(A_MEN), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN),
  .bist_ren(A_BIST_REN), .bist_addr(A_BIST_ADDR), .bist_data(A_BIST_DIN[0]));

// ---------------------------------------------------------------------------
// Hit bank roles
// ---------------------------------------------------------------------------

// While the engine holds a candidate that it has taken and not released, a
// fill write never goes to the bank that the candidate is read from. Bound
// to the RTL's hit bank, so a netlist run leaves it out.
module hit_bank_check (
  input wire clk,
  input wire rst_n,
  input wire cand_take,
  input wire cand_release,
  input wire men_a,
  input wire wen_a,
  input wire ren_a,
  input wire men_b,
  input wire wen_b,
  input wire ren_b
);

  wire armed = segment_fitter_fault_tb.bench.core_armed;

  int held   = 0;
  bit fit_b  = 0;
  bit reads  = 0;

  always @(posedge clk) begin : o1_fill_not_fit
    if (!armed || rst_n !== 1'b1) begin
      held = 0;
      reads = 0;
    end else begin
      if (men_a && ren_a) begin
        fit_b = 0;
        reads = 1;
      end
      if (men_b && ren_b) begin
        fit_b = 1;
        reads = 1;
      end
      if (held > 0 && reads) begin
        o1_fill_not_fit_a: assert (!(men_a && wen_a && !fit_b))
          else $error("o1_fill_not_fit: %m: fill write to bank A while the engine holds %0d candidates read from it", held);
        o1_fill_not_fit_b: assert (!(men_b && wen_b && fit_b))
          else $error("o1_fill_not_fit: %m: fill write to bank B while the engine holds %0d candidates read from it", held);
      end
      o1_one_user: assert (!(men_a && wen_a && ren_a) && !(men_b && wen_b && ren_b))
        else $error("o1_fill_not_fit: %m: a fill write and a fit read on one bank in one cycle");
      held = held + cand_take - cand_release;
    end
  end

endmodule

bind hit_bank hit_bank_check u_hit_bank_check (
  .clk(clk), .rst_n(rst_n), .cand_take(cand_take), .cand_release(cand_release),
  .men_a(men_a), .wen_a(wen_a), .ren_a(ren_a), .men_b(men_b), .wen_b(wen_b), .ren_b(ren_b));
