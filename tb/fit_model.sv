// ---------------------------------------------------------------------------
// fit_model.sv    Bit-accurate reference model of the segment fitter
// ---------------------------------------------------------------------------

package fit_model_pkg;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam int ADDR_T0           = 16'h0000;
  localparam int ADDR_RT           = 16'h0200;
  localparam int ADDR_GEOM         = 16'h0600;
  localparam int ADDR_CONTROL      = 16'h1000;
  localparam int ADDR_BIST_MASK    = 16'h1001;
  localparam int ADDR_RESIDUAL_CUT = 16'h1002;
  localparam int ADDR_SETTLE_TOL   = 16'h1003;
  localparam int ADDR_WEIGHT       = 16'h1004;
  localparam int ADDR_STATUS       = 16'h1010;
  localparam int ADDR_BIST_FAIL    = 16'h1011;
  localparam int ADDR_STALE_GROUPS = 16'h1012;
  localparam int ADDR_DROPPED_HITS = 16'h1013;
  localparam int ADDR_SEGMENTS     = 16'h1014;

  localparam int NOT_FITTED = 16'hFFFF;
  localparam int CHI_MAX    = 24'hFFFFFF;

  typedef struct {
    longint v;
    int     e;
  } scaled_t;

  typedef struct {
    longint sw;
    longint sz;
    longint sy;
    longint szz;
    longint szy;
  } sums_t;

  // -------------------------------------------------------------------------
  // Converted hit, seed and fit result
  // -------------------------------------------------------------------------

  // A hit accepted while a table write could still enter the conversion
  // pipeline carries its conversion with that write in effect as well
  typedef struct {
    int y;
    int z;
    int radius;
    int k;
    int order;
    int write;
    int new_y;
    int new_z;
    int new_radius;
    int new_k;
  } conv_hit_t;

  typedef struct {
    int slope;
    int intercept;
    int id;
  } seed_t;

  typedef struct {
    logic [63:0] word;
    bit          fitted;
    bit          singular;
    int          passes;
    int          flips;
    int          flip_chances;
    int          drops;
    int          chi_pass[4];
    int          mask_pass[4];
    int          above_cut[4];
    int          saturations;
    longint      sy_lengths;
    logic [63:0] entry_word;
  } fit_result_t;

  // Saturation events of a fit, as bits of fit_result_t.saturations
  localparam int SAT_SEED_HIGH  = 1;
  localparam int SAT_SEED_LOW   = 2;
  localparam int SAT_SOLVE_HIGH = 4;
  localparam int SAT_SOLVE_LOW  = 8;
  localparam int SAT_SLOPE      = 16;
  localparam int SAT_OUT_HIGH   = 32;
  localparam int SAT_OUT_LOW    = 64;
  localparam int SAT_CHI        = 128;

  // -------------------------------------------------------------------------
  // Arithmetic of the fit
  // -------------------------------------------------------------------------

  // Kept in a class so that the simulator compiles each function once
  // instead of expanding it into every caller
  class fit_math;

    // -------------------------------------------------------------------------
    // Integer helpers
    // -------------------------------------------------------------------------

    static function longint sat(longint x, int n);
      longint hi;
      longint lo;
      hi = (64'sd1 <<< (n - 1)) - 1;
      lo = -(64'sd1 <<< (n - 1));
      if (x > hi)
        return hi;
      if (x < lo)
        return lo;
      return x;
    endfunction

    static function longint sign_extend(longint x, int n);
      longint m;
      m = x & ((64'sd1 <<< n) - 1);
      if (m[n - 1])
        m = m - (64'sd1 <<< n);
      return m;
    endfunction

    static function int bitlen(longint x);
      longint v;
      v = (x < 0) ? ~x : x;
      for (int n = 63; n >= 0; n--)
        if (v[n])
          return n + 2;
      return 1;
    endfunction

    // Shift right by k, left where k is negative. A left shift that would leave
    // 64 bits is returned as a value beyond any saturation range, with its sign.
    static function longint shift_right(longint x, int k);
      if (k >= 0)
        return (k > 62) ? ((x < 0) ? -64'sd1 : 64'sd0) : (x >>> k);
      if (x == 0)
        return 0;
      if (bitlen(x) - k > 62)
        return (x < 0) ? -(64'sd1 <<< 60) : (64'sd1 <<< 60);
      return x <<< (-k);
    endfunction

    static function longint abs64(longint x);
      return (x < 0) ? -x : x;
    endfunction

    // -------------------------------------------------------------------------
    // Cosine and reciprocal tables
    // -------------------------------------------------------------------------

    static int     cosine_table[129];
    static longint reciprocal_table[64];
    static bit     tables_built = 0;

    static function void build_tables();
      real v;
      longint d;
      for (int j = 0; j <= 128; j++) begin
        v = 16384.0 / $sqrt(1.0 + (j / 16.0) * (j / 16.0)) + 0.5;
        cosine_table[j] = int'($floor(v));
      end
      for (int j = 0; j < 64; j++) begin
        d = 65536 + 1024 * j + 512;
        reciprocal_table[j] = ((64'sd1 <<< 34) + d) / (2 * d);
      end
      tables_built = 1;
    endfunction

    static function void cos_sin(longint b, output longint c, output longint s);
      longint m;
      longint j;
      longint f;
      longint cj;
      if (!tables_built)
        build_tables();
      m = abs64(b);
      j = m >>> 8;
      f = m & 255;
      cj = cosine_table[j];
      if (j == 128)
        c = cj;
      else
        c = cj + (((cosine_table[j + 1] - cj) * f) >>> 8);
      s = (b * c) >>> 12;
    endfunction

    // -------------------------------------------------------------------------
    // Solve
    // -------------------------------------------------------------------------

    static function scaled_t norm(longint x);
      scaled_t r;
      r.e = bitlen(x) - 18;
      if (r.e < 0)
        r.e = 0;
      r.v = x >>> r.e;
      return r;
    endfunction

    static function scaled_t mul(longint x, longint y);
      scaled_t nx;
      scaled_t ny;
      scaled_t r;
      nx = norm(x);
      ny = norm(y);
      r.v = nx.v * ny.v;
      r.e = nx.e + ny.e;
      return r;
    endfunction

    static function scaled_t sub(scaled_t p1, scaled_t p2);
      scaled_t r;
      r.e = (p1.e > p2.e) ? p1.e : p2.e;
      r.v = (p1.v >>> (r.e - p1.e)) - (p2.v >>> (r.e - p2.e));
      return r;
    endfunction

    static int solve_saturations;

    // Returns 0 on a singular system
    static function bit solve_line(sums_t s, output longint b, output longint a);
      scaled_t d;
      scaled_t nb;
      scaled_t na;
      scaled_t mb;
      scaled_t ma;
      int n;
      longint md;
      longint r0;
      longint t;
      longint rcp;
      d  = sub(mul(s.sw, s.szz), mul(s.sz, s.sz));
      nb = sub(mul(s.sw, s.szy), mul(s.sz, s.sy));
      na = sub(mul(s.szz, s.sy), mul(s.sz, s.szy));
      b = 0;
      a = 0;
      if (d.v <= 0)
        return 0;
      n = bitlen(d.v) - 18;
      md = (n >= 0) ? (d.v >>> n) : (d.v <<< (-n));
      if (!tables_built)
        build_tables();
      r0 = reciprocal_table[(md >>> 10) & 63];
      t = ((64'sd1 <<< 34) - md * r0) >>> 17;
      rcp = (r0 * t) >>> 16;
      mb = norm(nb.v);
      b = shift_right(mb.v * rcp, 21 - nb.e - mb.e + n + d.e);
      if (b != sat(b, 16))
        solve_saturations |= SAT_SLOPE;
      b = sat(b, 16);
      ma = norm(na.v);
      a = shift_right(ma.v * rcp, 33 - na.e - ma.e + n + d.e);
      if (a > sat(a, 20))
        solve_saturations |= SAT_SOLVE_HIGH;
      if (a < sat(a, 20))
        solve_saturations |= SAT_SOLVE_LOW;
      a = sat(a, 20);
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // The fit of one candidate
    // -------------------------------------------------------------------------

    static function fit_result_t fit_candidate(seed_t seed, conv_hit_t hits[$], int cut, int tol);
      fit_result_t res;
      longint y0;
      longint z0;
      longint ry[8];
      longint rz[8];
      bit     in_mask[8];
      int     side[8];
      int     count;
      longint b;
      longint a;
      longint nb;
      longint na;
      longint c;
      longint s;
      longint prev_chi;
      int     mask_bits;
      logic [15:0] chi_word;
      longint intercept;

      res.fitted = 0;
      res.singular = 0;
      res.passes = 0;
      res.flips = 0;
      res.flip_chances = 0;
      res.drops = 0;
      res.saturations = 0;
      res.sy_lengths = 0;
      solve_saturations = 0;
      for (int p = 0; p < 4; p++) begin
        res.chi_pass[p] = -1;
        res.mask_pass[p] = 0;
        res.above_cut[p] = 0;
      end
      res.word = {8'(seed.id), 8'h00, 16'hFFFF, 16'(seed.intercept), 16'(seed.slope)};
      res.entry_word = res.word;

      // Relative frame
      y0 = (hits.size() > 0) ? hits[0].y : 0;
      z0 = (hits.size() > 0) ? hits[0].z : 0;
      count = 0;
      for (int i = 0; i < 8; i++) begin
        in_mask[i] = 0;
        side[i] = 0;
        ry[i] = 0;
        rz[i] = 0;
        if (i < hits.size()) begin
          ry[i] = sign_extend(hits[i].y - y0, 16);
          rz[i] = sign_extend(hits[i].z - z0, 16);
          in_mask[i] = (hits[i].k != 15);
          if (in_mask[i])
            count++;
        end
      end
      if (count < 3)
        return res;

      // Seed load
      b = sign_extend(seed.slope, 16);
      a = 4 * (sign_extend(seed.intercept, 16) - y0) + ((b * z0) >>> 10);
      if (a > sat(a, 20))
        res.saturations |= SAT_SEED_HIGH;
      if (a < sat(a, 20))
        res.saturations |= SAT_SEED_LOW;
      a = sat(a, 20);
      prev_chi = 0;

      for (int p = 1; p <= 4; p++) begin
        sums_t  sums;
        longint chi;
        int     worst;
        longint worst_res;
        bit     drop;
        bit     stop;

        res.passes = p;
        cos_sin(b, c, s);
        sums = '{0, 0, 0, 0, 0};
        chi = 0;
        worst = -1;
        worst_res = -1;
        mask_bits = 0;
        for (int i = 0; i < 8; i++) begin
          longint u;
          longint d;
          longint g;
          longint r;
          longint resid;
          longint ty;
          longint tz;
          longint w;
          longint mag;
          if (!in_mask[i])
            continue;
          mask_bits |= 1 << i;
          r = hits[i].radius;
          u = 4 * ry[i] - a - ((b * rz[i]) >>> 10);
          d = (c * u) >>> 14;
          g = (d >= 0) ? 1 : -1;
          resid = d - g * r;
          ty = 4 * ry[i] - g * ((r * c) >>> 14);
          tz = 4 * rz[i] + g * ((r * s) >>> 14);
          w = 64'sd1 <<< (8 - ((hits[i].k < 8) ? hits[i].k : 8));
          mag = abs64(resid);
          if (mag > 65535)
            mag = 65535;
          chi += (mag * mag * w) >>> 12;
          sums.sw  += w;
          sums.sz  += w * tz;
          sums.sy  += w * ty;
          sums.szz += w * tz * tz;
          sums.szy += w * tz * ty;
          if (mag > cut)
            res.above_cut[p - 1]++;
          if (mag > cut && mag > worst_res) begin
            worst = i;
            worst_res = mag;
          end
          if (p > 1) begin
            res.flip_chances++;
            if (side[i] != int'(g))
              res.flips++;
          end
          side[i] = int'(g);
        end
        if (chi > CHI_MAX) begin
          chi = CHI_MAX;
          res.saturations |= SAT_CHI;
        end
        res.sy_lengths |= 64'd1 << bitlen(sums.sy);
        res.chi_pass[p - 1] = int'(chi);
        res.mask_pass[p - 1] = mask_bits;

        // Rules after the pass
        if (!solve_line(sums, nb, na)) begin
          res.singular = 1;
          res.saturations |= solve_saturations;
          return res;
        end
        res.saturations |= solve_saturations;
        drop = (worst >= 0) && (count >= 4);
        stop = (p == 4) || (p >= 2 && !drop && abs64(chi - prev_chi) <= tol);
        chi_word = (chi > 16'hFFFE) ? 16'hFFFE : 16'(chi);
        intercept = sat((a + 4 * y0 - ((b * z0) >>> 10)) >>> 2, 16);
        res.entry_word = {8'(seed.id), 8'(mask_bits), chi_word, 16'(intercept), 16'(b)};
        b = nb;
        a = na;
        if (stop) begin
          intercept = (a + 4 * y0 - ((b * z0) >>> 10)) >>> 2;
          if (intercept > sat(intercept, 16))
            res.saturations |= SAT_OUT_HIGH;
          if (intercept < sat(intercept, 16))
            res.saturations |= SAT_OUT_LOW;
          intercept = sat(intercept, 16);
          res.fitted = 1;
          res.word = {8'(seed.id), 8'(mask_bits), chi_word, 16'(intercept), 16'(b)};
          return res;
        end
        if (drop) begin
          in_mask[worst] = 0;
          count--;
          res.drops++;
        end
        prev_chi = chi;
      end
      return res;
    endfunction

  endclass

  function automatic longint sat(longint x, int n);
    return fit_math::sat(x, n);
  endfunction

  function automatic longint sign_extend(longint x, int n);
    return fit_math::sign_extend(x, n);
  endfunction

  function automatic fit_result_t fit_candidate(seed_t seed, conv_hit_t hits[$], int cut, int tol);
    return fit_math::fit_candidate(seed, hits, cut, tol);
  endfunction

  // -------------------------------------------------------------------------
  // Registers and calibration tables
  // -------------------------------------------------------------------------

  localparam int TABLE_T0   = 0;
  localparam int TABLE_RT   = 1;
  localparam int TABLE_GEOM = 2;

  // A table write sent on the ring, with the entry as it stood before it
  typedef struct {
    int serial;
    int kind;
    int ml;
    int index;
    int value;
    int other;
    bit loaded;
  } table_write_t;

  class register_model;
    int t0[2][256];
    int rt_value[2][256];
    int rt_slope[2][256];
    int geom_y[2][256];
    int geom_z[2][256];
    bit t0_loaded[2][256];
    bit rt_loaded[2][256];
    bit geom_loaded[2][256];
    int staged;
    int weight_reg[4];
    int residual_cut;
    int settle_tol;
    int bist_mask;
    bit configured;
    int stale_groups;
    int dropped_hits;
    int segments;
    string unloaded_use;

    // The tables hold every write sent. Hits see a write only from its
    // access slot on, so the writes whose slot has not passed are listed
    // here, oldest first, and undone for the conversion.
    table_write_t in_flight[$];
    int           write_serial;

    function new();
      for (int m = 0; m < 2; m++)
        for (int i = 0; i < 256; i++) begin
          t0[m][i] = 0;
          rt_value[m][i] = 0;
          rt_slope[m][i] = 0;
          geom_y[m][i] = 0;
          geom_z[m][i] = 0;
          t0_loaded[m][i] = 0;
          rt_loaded[m][i] = 0;
          geom_loaded[m][i] = 0;
        end
      staged = 0;
      unloaded_use = "";
      write_serial = 0;
      core_reset();
    endfunction

    // Tables keep their contents over a core reset
    function void core_reset();
      for (int i = 0; i < 4; i++)
        weight_reg[i] = 0;
      residual_cut = 16'h0140;
      settle_tol = 16'h0040;
      bist_mask = 16'hFFFF;
      configured = 0;
      stale_groups = 0;
      dropped_hits = 0;
      segments = 0;
    endfunction

    // After BIST the tables hold test patterns
    function void forget_tables();
      for (int m = 0; m < 2; m++)
        for (int i = 0; i < 256; i++) begin
          t0_loaded[m][i] = 0;
          rt_loaded[m][i] = 0;
          geom_loaded[m][i] = 0;
        end
      in_flight.delete();
    endfunction

    local function void note_write(int kind, int ml, int index);
      table_write_t w;
      w.serial = ++write_serial;
      w.kind = kind;
      w.ml = ml;
      w.index = index;
      case (kind)
        TABLE_T0: begin
          w.value = t0[ml][index];
          w.other = 0;
          w.loaded = t0_loaded[ml][index];
        end
        TABLE_RT: begin
          w.value = rt_value[ml][index];
          w.other = rt_slope[ml][index];
          w.loaded = rt_loaded[ml][index];
        end
        default: begin
          w.value = geom_y[ml][index];
          w.other = geom_z[ml][index];
          w.loaded = geom_loaded[ml][index];
        end
      endcase
      in_flight.push_back(w);
    endfunction

    // The oldest write's slot has passed
    function void retire_write();
      if (in_flight.size() > 0)
        void'(in_flight.pop_front());
    endfunction

    // An entry as the hits see it with only the first 'applied' writes in
    // flight in effect
    local function void entry(int kind, int ml, int index, int applied,
                              output int value, output int other, output bit loaded);
      case (kind)
        TABLE_T0: begin
          value = t0[ml][index];
          other = 0;
          loaded = t0_loaded[ml][index];
        end
        TABLE_RT: begin
          value = rt_value[ml][index];
          other = rt_slope[ml][index];
          loaded = rt_loaded[ml][index];
        end
        default: begin
          value = geom_y[ml][index];
          other = geom_z[ml][index];
          loaded = geom_loaded[ml][index];
        end
      endcase
      for (int j = in_flight.size() - 1; j >= applied; j--)
        if (in_flight[j].kind == kind && in_flight[j].ml == ml && in_flight[j].index == index) begin
          value = in_flight[j].value;
          other = in_flight[j].other;
          loaded = in_flight[j].loaded;
        end
    endfunction

    function int weight_code(int bin);
      return (weight_reg[bin / 4] >> (4 * (bin % 4))) & 15;
    endfunction

    function void write(int addr, int data);
      int ml;
      int n;
      data &= 16'hFFFF;
      if (addr < 16'h0200) begin
        ml = addr >> 8;
        note_write(TABLE_T0, ml, addr & 255);
        t0[ml][addr & 255] = data;
        t0_loaded[ml][addr & 255] = 1;
      end else if (addr < 16'h0A00) begin
        if ((addr & 1) == 0) begin
          staged = data;
        end else if (addr < 16'h0600) begin
          ml = (addr - ADDR_RT) >> 9;
          n = ((addr - ADDR_RT) & 16'h1FF) >> 1;
          note_write(TABLE_RT, ml, n);
          rt_value[ml][n] = staged;
          rt_slope[ml][n] = data;
          rt_loaded[ml][n] = 1;
        end else begin
          ml = (addr - ADDR_GEOM) >> 9;
          n = ((addr - ADDR_GEOM) & 16'h1FF) >> 1;
          note_write(TABLE_GEOM, ml, n);
          geom_y[ml][n] = staged;
          geom_z[ml][n] = data;
          geom_loaded[ml][n] = 1;
        end
      end else begin
        case (addr)
          ADDR_CONTROL:      configured = data[0];
          ADDR_BIST_MASK:    bist_mask = data;
          ADDR_RESIDUAL_CUT: residual_cut = data;
          ADDR_SETTLE_TOL:   settle_tol = data;
          ADDR_WEIGHT + 0:   weight_reg[0] = data;
          ADDR_WEIGHT + 1:   weight_reg[1] = data;
          ADDR_WEIGHT + 2:   weight_reg[2] = data;
          ADDR_WEIGHT + 3:   weight_reg[3] = data;
          default: ;
        endcase
      end
    endfunction

    // Expected read of a table or configuration register; -1 where the
    // bench cannot know the value
    function int read(int addr);
      int ml;
      int n;
      if (addr < 16'h0200) begin
        ml = addr >> 8;
        return t0_loaded[ml][addr & 255] ? t0[ml][addr & 255] : -1;
      end
      if (addr < 16'h0600) begin
        ml = (addr - ADDR_RT) >> 9;
        n = ((addr - ADDR_RT) & 16'h1FF) >> 1;
        if (!rt_loaded[ml][n])
          return -1;
        return (addr & 1) ? rt_slope[ml][n] : rt_value[ml][n];
      end
      if (addr < 16'h0A00) begin
        ml = (addr - ADDR_GEOM) >> 9;
        n = ((addr - ADDR_GEOM) & 16'h1FF) >> 1;
        if (!geom_loaded[ml][n])
          return -1;
        return (addr & 1) ? geom_z[ml][n] : geom_y[ml][n];
      end
      case (addr)
        ADDR_CONTROL:      return int'(configured);
        ADDR_BIST_MASK:    return bist_mask;
        ADDR_RESIDUAL_CUT: return residual_cut;
        ADDR_SETTLE_TOL:   return settle_tol;
        ADDR_WEIGHT + 0:   return weight_reg[0];
        ADDR_WEIGHT + 1:   return weight_reg[1];
        ADDR_WEIGHT + 2:   return weight_reg[2];
        ADDR_WEIGHT + 3:   return weight_reg[3];
        ADDR_STATUS:       return -1;
        ADDR_BIST_FAIL:    return -1;
        ADDR_STALE_GROUPS: return stale_groups;
        ADDR_DROPPED_HITS: return dropped_hits;
        ADDR_SEGMENTS:     return segments;
        default:           return 0;
      endcase
    endfunction

    // Conversion of one raw hit word with the tables as the hit sees them,
    // the first 'applied' writes in flight in effect
    function conv_hit_t convert(logic [31:0] hit, int applied = 0);
      conv_hit_t h;
      int ml;
      int index;
      int t0_value;
      int rt_value_at;
      int rt_slope_at;
      int y;
      int z;
      int unused;
      bit t0_ok;
      bit rt_ok;
      bit geom_ok;
      longint tc;
      int bin;
      int fraction;
      longint radius;
      int wbin;
      ml = hit[18];
      index = {hit[17:16], hit[15:10]};
      entry(TABLE_T0, ml, index, applied, t0_value, unused, t0_ok);
      entry(TABLE_GEOM, ml, index, applied, y, z, geom_ok);
      if (!t0_ok || !geom_ok)
        unloaded_use = $sformatf("ml %0d index %0d", ml, index);
      tc = 16 * longint'(hit[9:0]) - t0_value;
      if (tc < 0)
        tc = 0;
      tc &= 16'h3FFF;
      bin = int'(tc >>> 6);
      fraction = int'(tc & 63);
      entry(TABLE_RT, ml, bin, applied, rt_value_at, rt_slope_at, rt_ok);
      if (!rt_ok)
        unloaded_use = $sformatf("ml %0d r(t) bin %0d", ml, bin);
      radius = rt_value_at + ((sign_extend(rt_slope_at, 16) * fraction) >>> 6);
      if (radius < 0)
        radius = 0;
      if (radius > 65535)
        radius = 65535;
      wbin = int'(radius >>> 7);
      if (wbin > 15)
        wbin = 15;
      h.y = int'(sign_extend(y, 16));
      h.z = int'(sign_extend(z, 16));
      h.radius = int'(radius);
      h.k = weight_code(wbin);
      h.order = 0;
      h.write = 0;
      h.new_y = h.y;
      h.new_z = h.z;
      h.new_radius = h.radius;
      h.new_k = h.k;
      return h;
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Pairing of seeds and hit groups
  // -------------------------------------------------------------------------

  typedef struct {
    seed_t     seed;
    conv_hit_t hits[$];
    bit        complete;
    int        cut;
    int        tol;
  } candidate_t;

  typedef enum int { GROUP_NONE, GROUP_PENDING, GROUP_PAIRED, GROUP_STALE } group_state_t;

  class pairing_model;
    seed_t        seeds[$];
    candidate_t   candidates[$];
    group_state_t group_state;
    int           group_id;
    int           group_hits;
    conv_hit_t    pending[$];
    bit           pending_last;
    register_model regs;

    function new(register_model r);
      regs = r;
      clear();
    endfunction

    function void clear();
      seeds.delete();
      candidates.delete();
      pending.delete();
      group_state = GROUP_NONE;
      group_id = 0;
      group_hits = 0;
      pending_last = 0;
    endfunction

    function void push_seed(logic [47:0] word);
      seed_t s;
      s.slope = word[15:0];
      s.intercept = word[31:16];
      s.id = {word[43:40], word[39:32]};
      seeds.push_back(s);
      resolve();
    endfunction

    local function void add_hit(conv_hit_t h, bit last);
      int top;
      top = candidates.size() - 1;
      // Hits beyond the eighth cannot change the fit, so the block may send
      // the segment before the last of them arrives
      // The candidate may have left with its eighth hit, so the count of the
      // group's hits decides, not the candidate's list
      if (group_state == GROUP_PAIRED) begin
        if (group_hits < 8) begin
          candidates[top].hits.push_back(h);
          group_hits++;
          if (last || group_hits == 8)
            candidates[top].complete = 1;
        end else if (regs.dropped_hits < 16'hFFFF) begin
          regs.dropped_hits++;
        end
      end
      if (last)
        group_state = GROUP_NONE;
    endfunction

    // Compare the oldest unpaired seed with the waiting group
    local function void resolve();
      while (group_state == GROUP_PENDING && seeds.size() > 0) begin
        int diff;
        candidate_t cand;
        diff = (seeds[0].id - group_id) & 12'hFFF;
        cand.seed = seeds[0];
        cand.cut = regs.residual_cut;
        cand.tol = regs.settle_tol;
        if (diff == 0) begin
          cand.complete = 0;
          candidates.push_back(cand);
          void'(seeds.pop_front());
          group_state = GROUP_PAIRED;
          group_hits = 0;
        end else if (diff < 2048) begin
          group_state = GROUP_STALE;
          if (regs.stale_groups < 16'hFFFF)
            regs.stale_groups++;
        end else begin
          cand.complete = 1;
          candidates.push_back(cand);
          void'(seeds.pop_front());
        end
      end
      if (group_state != GROUP_PENDING) begin
        while (pending.size() > 0 && group_state != GROUP_NONE) begin
          conv_hit_t h;
          bit last;
          h = pending.pop_front();
          last = (pending.size() == 0) && pending_last;
          add_hit(h, last);
        end
      end
    endfunction

    function void push_hit(logic [31:0] word, conv_hit_t h);
      bit last;
      last = word[31];
      if (group_state == GROUP_NONE) begin
        group_state = GROUP_PENDING;
        group_id = {word[22:19], word[30:23]};
        pending.delete();
        pending_last = 0;
      end
      if (group_state == GROUP_PENDING) begin
        pending.push_back(h);
        pending_last = last;
        resolve();
      end else begin
        add_hit(h, last);
      end
    endfunction

    // The oldest candidate, when its seed and every hit have been seen
    function bit front_ready();
      return candidates.size() > 0 && candidates[0].complete;
    endfunction
  endclass

endpackage
