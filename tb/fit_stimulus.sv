// ---------------------------------------------------------------------------
// fit_stimulus.sv    Chamber tables, candidates and ring packets
// ---------------------------------------------------------------------------

package fit_stimulus_pkg;

  import fit_model_pkg::*;

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  // The bench draws from its own generator so that a run repeats exactly,
  // whatever seed the simulator gives $urandom.
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      longint unsigned span;
      span = longint'(hi) - longint'(lo) + 1;
      return lo + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Chamber and its tables
  // -------------------------------------------------------------------------

  localparam int TUBE_PITCH  = 480;
  localparam int LAYER_PITCH = 416;
  localparam int RT_BINS     = 44;

  typedef struct {
    int ml;
    int layer;
    int tube;
    int drift;
  } raw_hit_t;

  class chamber;
    int  t0[2][256];
    int  y[2][256];
    int  z[2][256];
    int  rt_value[2][256];
    int  rt_slope[2][256];
    bit  used[2][256];
    bit  rt_used[2][256];
    int  rt_bins;
    int  tube_lo;
    int  tube_hi;
    int  weight_reg[4];
    int  weight[16];

    function new();
      for (int m = 0; m < 2; m++)
        for (int i = 0; i < 256; i++) begin
          t0[m][i] = 0;
          y[m][i] = 0;
          z[m][i] = 0;
          rt_value[m][i] = 0;
          rt_slope[m][i] = 0;
          used[m][i] = 0;
          rt_used[m][i] = 0;
        end
      rt_bins = 0;
      tube_lo = 0;
      tube_hi = -1;
      for (int i = 0; i < 4; i++)
        weight_reg[i] = 0;
      for (int i = 0; i < 16; i++)
        weight[i] = 0;
    endfunction

    static function int layer_z(int ml, int layer);
      return (ml == 0) ? (-3648 + LAYER_PITCH * layer) : (2400 + LAYER_PITCH * layer);
    endfunction

    static function int tube_y(int layer, int tube);
      return (tube - 32) * TUBE_PITCH + ((layer % 2) ? TUBE_PITCH / 2 : 0);
    endfunction

    function void set_weights(int codes[16]);
      for (int i = 0; i < 4; i++)
        weight_reg[i] = 0;
      for (int i = 0; i < 16; i++) begin
        weight[i] = codes[i];
        weight_reg[i / 4] |= (codes[i] & 15) << (4 * (i % 4));
      end
    endfunction

    // Staggered chamber with small placement errors and random t0
    function void standard(prng rng, int lo, int hi);
      tube_lo = lo;
      tube_hi = hi;
      for (int m = 0; m < 2; m++)
        for (int layer = 0; layer < 4; layer++)
          for (int tube = lo; tube <= hi; tube++) begin
            int index;
            index = layer * 64 + tube;
            t0[m][index] = rng.range(160, 480);
            y[m][index] = tube_y(layer, tube) + rng.range(-6, 6);
            z[m][index] = layer_z(m, layer) + rng.range(-4, 4);
          end
      standard_rt();
    endfunction

    function void standard_rt();
      rt_bins = RT_BINS;
      for (int m = 0; m < 2; m++)
        for (int n = 0; n < RT_BINS; n++) begin
          rt_value[m][n] = 30 * n - (n * n) / 4 + m;
          rt_slope[m][n] = (30 * (n + 1) - ((n + 1) * (n + 1)) / 4) - (30 * n - (n * n) / 4);
        end
    endfunction

    // Linear r(t) with 15 F per TDC count and zero t0, for searched candidates
    function void linear_rt(int bin_count);
      rt_bins = bin_count;
      for (int m = 0; m < 2; m++)
        for (int n = 0; n < bin_count; n++) begin
          rt_value[m][n] = 60 * n;
          rt_slope[m][n] = 60;
        end
    endfunction

    function void place(int m, int index, int py, int pz, int pt0);
      y[m][index] = py;
      z[m][index] = pz;
      t0[m][index] = pt0;
    endfunction

    // Entries and r(t) bin that a hit reads
    function void mark(raw_hit_t h);
      int  index;
      longint tc;
      index = h.layer * 64 + h.tube;
      used[h.ml][index] = 1;
      tc = 16 * h.drift - t0[h.ml][index];
      if (tc < 0)
        tc = 0;
      rt_used[h.ml][(tc & 16'h3FFF) >>> 6] = 1;
    endfunction

    // Radius of a drift time, as the conversion computes it
    function int radius_of(int m, int index, int drift);
      longint tc;
      longint r;
      tc = 16 * drift - t0[m][index];
      if (tc < 0)
        tc = 0;
      tc &= 16'h3FFF;
      r = rt_value[m][tc >>> 6] + ((sign_extend(rt_slope[m][tc >>> 6], 16) * (tc & 63)) >>> 6);
      if (r < 0)
        r = 0;
      if (r > 65535)
        r = 65535;
      return int'(r);
    endfunction

    // Smallest drift time whose radius reaches r within the loaded bins
    function int drift_for(int m, int index, int r);
      int lo;
      int hi;
      lo = (t0[m][index] + 15) / 16;
      hi = (t0[m][index] + rt_bins * 64 - 1) / 16;
      if (hi > 1023)
        hi = 1023;
      for (int d = lo; d <= hi; d++)
        if (radius_of(m, index, d) >= r)
          return d;
      return hi;
    endfunction

    function int max_drift(int m, int index);
      int hi;
      hi = (t0[m][index] + rt_bins * 64 - 1) / 16;
      return (hi > 1023) ? 1023 : hi;
    endfunction

    // Register writes that load every entry the run uses
    function void load_list(ref int addr[$], ref int data[$]);
      for (int m = 0; m < 2; m++) begin
        for (int i = 0; i < 256; i++)
          if (used[m][i]) begin
            addr.push_back(ADDR_T0 + 256 * m + i);
            data.push_back(t0[m][i] & 16'hFFFF);
            addr.push_back(ADDR_GEOM + 512 * m + 2 * i);
            data.push_back(y[m][i] & 16'hFFFF);
            addr.push_back(ADDR_GEOM + 512 * m + 2 * i + 1);
            data.push_back(z[m][i] & 16'hFFFF);
          end
        for (int n = 0; n < 256; n++) begin
          if (!rt_used[m][n])
            continue;
          addr.push_back(ADDR_RT + 512 * m + 2 * n);
          data.push_back(rt_value[m][n] & 16'hFFFF);
          addr.push_back(ADDR_RT + 512 * m + 2 * n + 1);
          data.push_back(rt_slope[m][n] & 16'hFFFF);
        end
      end
      for (int i = 0; i < 4; i++) begin
        addr.push_back(ADDR_WEIGHT + i);
        data.push_back(weight_reg[i]);
      end
    endfunction

    // Converted hit as the block will see it, from this chamber's tables
    function conv_hit_t convert(raw_hit_t h);
      conv_hit_t c;
      int index;
      index = h.layer * 64 + h.tube;
      c.y = y[h.ml][index];
      c.z = z[h.ml][index];
      c.radius = radius_of(h.ml, index, h.drift);
      c.k = weight[(c.radius >>> 7) > 15 ? 15 : (c.radius >>> 7)];
      return c;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Words
  // -------------------------------------------------------------------------

  function automatic logic [31:0] hit_word(raw_hit_t h, int id, bit last);
    logic [31:0] w;
    w[9:0]   = 10'(h.drift);
    w[15:10] = 6'(h.tube);
    w[17:16] = 2'(h.layer);
    w[18]    = 1'(h.ml);
    w[22:19] = 4'(id >> 8);
    w[30:23] = 8'(id);
    w[31]    = last;
    return w;
  endfunction

  function automatic logic [47:0] seed_word(int slope, int intercept, int id);
    return {4'h0, 4'(id >> 8), 8'(id), 16'(intercept), 16'(slope)};
  endfunction

  // -------------------------------------------------------------------------
  // Tracks
  // -------------------------------------------------------------------------

  // Hits of a line y = intercept + slope * z through the standard chamber,
  // one per layer, with noise hits at the given rate
  function automatic void track_hits(chamber ch, prng rng, int intercept, int slope, int count,
                                     int noise_percent, ref raw_hit_t hits[$], input bit inside_only = 0);
    real    b;
    real    cosine;
    hits.delete();
    b = slope / 4096.0;
    cosine = 1.0 / $sqrt(1.0 + b * b);
    for (int i = 0; i < 8 && hits.size() < count; i++) begin
      raw_hit_t h;
      int  index;
      real line_y;
      int  tube;
      real distance;
      h.ml = i / 4;
      h.layer = i % 4;
      line_y = intercept + b * chamber::layer_z(h.ml, h.layer);
      tube = int'($floor((line_y - chamber::tube_y(h.layer, 0)) / TUBE_PITCH + 0.5));
      if (inside_only && (tube < ch.tube_lo || tube > ch.tube_hi))
        continue;
      if (tube < ch.tube_lo)
        tube = ch.tube_lo;
      if (tube > ch.tube_hi)
        tube = ch.tube_hi;
      h.tube = tube;
      index = h.layer * 64 + tube;
      distance = (line_y - ch.y[h.ml][index]) * cosine * 4.0;
      if (distance < 0)
        distance = -distance;
      if (rng.chance(noise_percent))
        h.drift = rng.range((ch.t0[h.ml][index] + 15) / 16, ch.max_drift(h.ml, index));
      else
        h.drift = ch.drift_for(h.ml, index, int'(distance) + rng.range(-6, 6));
      hits.push_back(h);
    end
    while (hits.size() < count && !inside_only) begin
      raw_hit_t h;
      h.ml = rng.range(0, 1);
      h.layer = rng.range(0, 3);
      h.tube = rng.range(ch.tube_lo, ch.tube_hi);
      h.drift = rng.range(30, ch.max_drift(h.ml, h.layer * 64 + h.tube));
      hits.push_back(h);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Ring packets
  // -------------------------------------------------------------------------

  typedef enum int {
    EXPECT_PERFORMED,
    EXPECT_NOT_ACCEPTED,
    EXPECT_ERROR,
    EXPECT_PASSED,
    EXPECT_UNCHANGED
  } ring_expect_t;

  class ring_packet;
    logic [7:0]   bytes[$];
    logic [7:0]   result[$];
    ring_expect_t outcome;
    int           expect_data;
    bit           may_vanish;
    bit           vanished;
    bit           done;
    longint       entry;
    string        what;
    int           spacing;
    int           ring_reset_at;
    bit           release_ring_reset;
    bit           release_core_reset;
    int           release_core_after;
    int           table_write;

    function new(string name, int hop, int command, int flags, int addr, int data, ring_expect_t e);
      what = name;
      bytes.push_back(8'({flags[1:0], command[1:0], hop[3:0]}));
      bytes.push_back(8'(addr >> 8));
      bytes.push_back(8'(addr));
      bytes.push_back(8'(data >> 8));
      bytes.push_back(8'(data));
      outcome = e;
      expect_data = -1;
      may_vanish = 0;
      vanished = 0;
      done = 0;
      entry = -1;
      spacing = 16;
      ring_reset_at = -1;
      release_ring_reset = 0;
      release_core_reset = 0;
      release_core_after = -1;
      table_write = 0;
    endfunction

    function int address();
      return {bytes[1], bytes[2]};
    endfunction

    function int read_data();
      return (result.size() >= 5) ? int'({result[3], result[4]}) : -1;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Searched candidates
  // -------------------------------------------------------------------------

  typedef struct {
    int       slope;
    int       intercept;
    raw_hit_t hits[$];
  } template_t;

  function automatic fit_result_t template_fit(chamber ch, template_t t, int cut, int tol);
    conv_hit_t conv[$];
    seed_t     s;
    foreach (t.hits[i])
      conv.push_back(ch.convert(t.hits[i]));
    s.slope = t.slope & 16'hFFFF;
    s.intercept = t.intercept & 16'hFFFF;
    s.id = 0;
    return fit_candidate(s, conv, cut, tol);
  endfunction

  // Hill climb on the geometry of the template's own entries, its drift
  // times and its seed, towards four passes with the most side changes
  function automatic void virus_search(chamber ch, prng rng, int tube, int steps, output template_t best);
    template_t   cur;
    fit_result_t r;
    int          score;
    int          best_score;
    int          moved_ml;
    int          y;
    int          z;

    // One draw a statement, since simulators order a call's arguments
    // differently
    cur.hits.delete();
    for (int i = 0; i < 8; i++) begin
      raw_hit_t h;
      h.ml = i / 4;
      h.layer = i % 4;
      h.tube = tube;
      h.drift = rng.range(0, 30);
      y = rng.range(-300, 300);
      z = rng.range(-300, 300);
      ch.place(h.ml, h.layer * 64 + tube, y, z, 0);
      cur.hits.push_back(h);
    end
    cur.slope = rng.range(-8000, 8000);
    cur.intercept = rng.range(-300, 300);
    r = template_fit(ch, cur, 65535, 0);
    best_score = (r.passes == 4 && r.fitted) ? r.flips : -1;
    best = cur;
    for (int step = 0; step < steps; step++) begin
      template_t next;
      int        pick;
      int        index;
      int        old_y;
      int        old_z;
      next = best;
      pick = rng.range(0, 9);
      index = -1;
      moved_ml = 0;
      old_y = 0;
      old_z = 0;
      if (pick < 4) begin
        int i;
        i = rng.range(0, 7);
        index = next.hits[i].layer * 64 + tube;
        old_y = ch.y[next.hits[i].ml][index];
        old_z = ch.z[next.hits[i].ml][index];
        ch.y[next.hits[i].ml][index] = old_y + rng.range(-60, 60);
        ch.z[next.hits[i].ml][index] = old_z + rng.range(-60, 60);
        moved_ml = next.hits[i].ml;
      end else if (pick < 8) begin
        int i;
        i = rng.range(0, 7);
        next.hits[i].drift = next.hits[i].drift + rng.range(-5, 5);
        if (next.hits[i].drift < 0)
          next.hits[i].drift = 0;
        if (next.hits[i].drift > 63)
          next.hits[i].drift = 63;
      end else if (pick == 8) begin
        next.slope = sat(next.slope + rng.range(-2000, 2000), 16);
      end else begin
        next.intercept = next.intercept + rng.range(-100, 100);
      end
      r = template_fit(ch, next, 65535, 0);
      score = (r.passes == 4 && r.fitted) ? r.flips : -1;
      if (score >= best_score) begin
        best = next;
        best_score = score;
      end else if (index >= 0) begin
        ch.y[moved_ml][index] = old_y;
        ch.z[moved_ml][index] = old_z;
      end
    end
  endfunction

endpackage
