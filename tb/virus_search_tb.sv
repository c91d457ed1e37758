// ---------------------------------------------------------------------------
// virus_search_tb.sv    Wider search for the virus sign-change share
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module virus_search_tb;

  import fit_model_pkg::*;
  import fit_stimulus_pkg::*;

  // The power-virus run searches 1,500 steps for each of its four templates.
  // This search takes many more starts and steps, with the same hill climb
  // and the same reference model, to find the highest share that it can.
  int starts = 24;
  int steps  = 20000;

  initial begin
    int          best_flips;
    int          best_chances;
    int          total_flips;
    int          total_chances;
    int          full_transitions;

    void'($value$plusargs("starts=%d", starts));
    void'($value$plusargs("steps=%d", steps));
    best_flips = 0;
    best_chances = 1;
    total_flips = 0;
    total_chances = 0;

    for (int start = 1; start <= starts; start++) begin
      chamber      ch;
      prng         rng;
      template_t   best;
      fit_result_t r;

      ch = new();
      rng = new(longint'(1000 + start));
      ch.linear_rt(16);
      virus_search(ch, rng, start % 4, steps, best);
      r = template_fit(ch, best, 65535, 0);
      if (!(r.fitted && r.passes == 4)) begin
        $display("virus_search: start %0d found no four-pass candidate", start);
        continue;
      end
      $display("virus_search: start %0d, %0d of %0d side changes (%0.3f), slope %0d",
               start, r.flips, r.flip_chances, real'(r.flips) / r.flip_chances, best.slope);
      total_flips += r.flips;
      total_chances += r.flip_chances;
      if (r.flips * best_chances > best_flips * r.flip_chances) begin
        best_flips = r.flips;
        best_chances = r.flip_chances;
      end
      if (r.flips == r.flip_chances)
        full_transitions++;
    end

    $display("virus_search: %0d starts of %0d steps, best %0d of %0d side changes (%0.3f), mean %0.3f, %0d with every hit changing side",
             starts, steps, best_flips, best_chances, real'(best_flips) / best_chances,
             real'(total_flips) / ((total_chances > 0) ? total_chances : 1), full_transitions);
    $finish;
  end

endmodule
