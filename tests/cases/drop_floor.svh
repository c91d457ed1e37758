// ---------------------------------------------------------------------------
// drop_floor.svh    Directed case of the four-hit drop floor
// ---------------------------------------------------------------------------

// Included in segment_fitter_tb, whose state, tasks and model it uses

  // Transfers that carry the four-hit candidate's ID
  bit          floor_watch = 0;
  int          floor_id    = 0;
  logic [63:0] floor_sent[$];

  always @(posedge clk_core)
    if (floor_watch && seg_valid && seg_ready && seg_data[63:56] == 8'(floor_id))
      floor_sent.push_back(seg_data);

  // Track hits with one radius far off the track
  function automatic void floor_track(int count, ref template_t t, ref int moved);
    raw_hit_t track[$];
    int       slots[$];
    int       intercept;
    int       slope;
    int       index;
    if (count == 4)
      slots = '{0, 3, 4, 7};
    else
      slots = '{0, 2, 3, 5, 7};
    intercept = rng.range(-600, 600);
    slope = rng.range(-300, 300);
    track_hits(ch, rng, intercept, slope, 8, 0, track);
    t.hits.delete();
    foreach (slots[i])
      t.hits.push_back(track[slots[i]]);
    moved = rng.range(0, count - 1);
    index = t.hits[moved].layer * 64 + t.hits[moved].tube;
    t.hits[moved].drift = ch.drift_for(t.hits[moved].ml, index, rng.range(0, 740));
    t.intercept = intercept + rng.range(-40, 40);
    t.slope = slope + rng.range(-100, 100);
  endfunction

  // Fitted with the given drops, the last of them the moved hit
  function automatic bit floor_kept(fit_result_t r, int count, int moved, int drops);
    logic [7:0] all;
    all = 8'((1 << count) - 1);
    return r.fitted && r.drops == drops && r.mask_pass[0] == all
           && r.word[55:48] == ((drops == 0) ? all : (all & ~(8'd1 << moved)));
  endfunction

  // A four-hit and a five-hit candidate, each with one hit far above the
  // residual cut, under a ceiling between the four-hit candidate's
  // chi-square with all four hits and cut to three, as releases before 1.4
  // fit it
  task automatic drop_floor_case();
    template_t   four;
    template_t   five;
    fit_result_t kept;
    fit_result_t three;
    fit_result_t dropped;
    fit_result_t dropped_from_four;
    int          moved_four;
    int          moved_five;
    int          ceiling;
    int          segments;
    int          suppressed;
    int          value;
    bit          found;

    // Search
    found = 0;
    for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
      floor_track(4, four, moved_four);
      floor_track(5, five, moved_five);
      kept = template_fit(ch, four, regs.residual_cut, regs.settle_tol);
      three = template_fit(ch, four, regs.residual_cut, regs.settle_tol, 4);
      dropped = template_fit(ch, five, regs.residual_cut, regs.settle_tol);
      dropped_from_four = template_fit(ch, five, regs.residual_cut, regs.settle_tol, 4);
      ceiling = (int'(kept.word[47:32]) + int'(three.word[47:32])) / 2;
      found = floor_kept(kept, 4, moved_four, 0) && floor_kept(three, 4, moved_four, 1)
              && floor_kept(dropped, 5, moved_five, 1) && dropped.word[55:0] == dropped_from_four.word[55:0]
              && kept.above_cut[0] == 1 && dropped.above_cut[0] == 1
              && kept.word[47:32] < 16'hFFFE && kept.word[47:32] >= three.word[47:32] + 16'd64
              && dropped.word[47:32] <= ceiling;
    end
    check_construction(found, "four and five hits with one far off the track, split by a ceiling");
    $display("drop floor: four hits give chi-square %04h, three %04h; five hits, one dropped, %04h; CHI_CEILING %04h",
             kept.word[47:32], three.word[47:32], dropped.word[47:32], ceiling);

    // Both candidates under the ceiling
    ring_read_value(ADDR_SEGMENTS, segments);
    ring_read_value(ADDR_SUPPRESSED, suppressed);
    ring_write(ADDR_CHI_CEILING, ceiling);
    ring_drain();
    hit_pause = 1;
    while (hit_shown)
      @(posedge clk_core);
    floor_id = next_id;
    push_candidate(four.slope, four.intercept, four.hits);
    expect_fields(next_id, "five usable hits, one dropped", dropped.word, 64'h00FF_FFFF_0000_0000);
    push_candidate(five.slope, five.intercept, five.hits);
    load_tables();
    ring_drain();
    floor_sent.delete();
    floor_watch = 1;
    hit_pause = 0;
    wait_idle();
    floor_watch = 0;

    // Port and counters
    foreach (floor_sent[i])
      fail($sformatf("drop floor: candidate %03h of four usable hits sent with %0d hits as %s; it keeps four, chi-square %04h, above CHI_CEILING %04h",
                     floor_id, $countones(floor_sent[i][55:48]), seg_fields(floor_sent[i]), kept.word[47:32], ceiling));
    ring_read_value(ADDR_SUPPRESSED, value);
    if (value != ((suppressed + 1) & 16'hFFFF))
      fail($sformatf("drop floor: SUPPRESSED %04h, expected %04h with the four-hit candidate held back",
                     value, (suppressed + 1) & 16'hFFFF));
    ring_read_value(ADDR_SEGMENTS, value);
    if (value != ((segments + 1) & 16'hFFFF))
      fail($sformatf("drop floor: SEGMENTS %04h, expected %04h with the five-hit candidate sent",
                     value, (segments + 1) & 16'hFFFF));
    check_counters();
    ring_write(ADDR_CHI_CEILING, CEILING_RESET);
    ring_drain();
  endtask

  // The case alone
  task automatic run_drop_floor();
    ch.standard(rng, 28, 35);
    standard_weights();
    setup(16'h0140, 16'h0040);
    drop_floor_case();
  endtask
