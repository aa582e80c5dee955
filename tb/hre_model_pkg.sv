// Slot-level reference model of the enhancer, for the testbench
package hre_model_pkg;

  localparam int TAPS   = 16;
  localparam int WINDOW = TAPS + 4;
  localparam int BANDS  = 32;
  localparam int DEPTH  = 256;

  // Register map
  localparam int REG_ID     = 8'h00;
  localparam int REG_CTRL   = 8'h01;
  localparam int REG_BAND   = 8'h02;
  localparam int REG_H3MASK = 8'h03;
  localparam int REG_H5MASK = 8'h04;
  localparam int REG_DELAY  = 8'h05;
  localparam int REG_LMS    = 8'h06;
  localparam int REG_DC     = 8'h07;
  localparam int REG_STATUS = 8'h08;
  localparam int REG_ERRPOW = 8'h09;
  localparam int REG_REVISION = 8'h0A;

  localparam int unsigned ID_VALUE = 32'h4852_4531;
  localparam int unsigned REVISION_VALUE = 1;
  localparam int STATUS_CLIPPED = 5;

  // What a slot with a word shows at dem_valid
  localparam int OUT_STOPPED = -1;
  localparam int OUT_MISSING = 0;
  localparam int OUT_SHOWN   = 1;
  localparam int OUT_STALE   = 2;

  function automatic int unsigned reset_value(int addr);
    case (addr)
      REG_ID:     return ID_VALUE;
      REG_REVISION: return REVISION_VALUE;
      REG_H3MASK: return 32'hFFFF_FFFF;
      REG_H5MASK: return 32'hFFFF_FFFF;
      REG_DELAY:  return 8;
      REG_LMS:    return 32'h0000_000A;
      REG_DC:     return 10;
      default:    return 0;
    endcase
  endfunction

  // Value that a register takes from a write, as the ring node stores it
  function automatic int unsigned stored_value(int addr, int unsigned data);
    int unsigned d;
    case (addr)
      REG_CTRL:   return data & 32'h1F;
      REG_BAND:   return data & 32'h1F;
      REG_H3MASK: return data;
      REG_H5MASK: return data;
      REG_DELAY: begin
        d = data & 32'hFF;
        if (d < 8) d = 8;
        if (d > 200) d = 200;
        return d;
      end
      REG_LMS:    return data & 32'h1F0F;
      REG_DC:     return data & 32'hF;
      default:    return 0;
    endcase
  endfunction

  function automatic bit is_core_register(int addr);
    return addr >= REG_CTRL && addr <= REG_DC;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int sign12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  // xorshift, so that every simulator draws the same stimulus from one seed
  class hre_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  class hre_canceller_model;
    // Accumulators of band b, tap k at b * TAPS + k
    int coef_i[];
    int coef_q[];
    int win_i[WINDOW];
    int win_q[WINDOW];
    bit was_on;
    int adapt_count;
    int contribute_count;

    // Last sample's flags, for reports
    bit on;
    bit adapted;
    bit contributed;

    function new();
      coef_i = new[BANDS * TAPS];
      coef_q = new[BANDS * TAPS];
      clear();
    endfunction

    function void clear();
      for (int n = 0; n < BANDS * TAPS; n++) begin
        coef_i[n] = 0;
        coef_q[n] = 0;
      end
      foreach (win_i[p]) begin
        win_i[p] = 0;
        win_q[p] = 0;
      end
      was_on = 0;
      adapt_count = 0;
      contribute_count = 0;
      on = 0;
      adapted = 0;
      contributed = 0;
    endfunction

    function hre_canceller_model copy();
      hre_canceller_model c = new();
      c.coef_i = coef_i;
      c.coef_q = coef_q;
      c.win_i = win_i;
      c.win_q = win_q;
      c.was_on = was_on;
      c.adapt_count = adapt_count;
      c.contribute_count = contribute_count;
      c.on = on;
      c.adapted = adapted;
      c.contributed = contributed;
      return c;
    endfunction

    function bit same_as(hre_canceller_model o);
      if (was_on != o.was_on || adapt_count != o.adapt_count ||
          contribute_count != o.contribute_count) return 0;
      if (win_i != o.win_i || win_q != o.win_q) return 0;
      for (int n = 0; n < BANDS * TAPS; n++)
        if (coef_i[n] != o.coef_i[n] || coef_q[n] != o.coef_q[n]) return 0;
      return 1;
    endfunction

    function void shift_in(int xi, int xq);
      for (int p = WINDOW - 1; p > 0; p--) begin
        win_i[p] = win_i[p - 1];
        win_q[p] = win_q[p - 1];
      end
      win_i[0] = xi;
      win_q[0] = xq;
    endfunction

    // One slot: LMS update of every tap, then the replica with the new operands
    function void slot(int band, bit adapt, bit sign_i, bit sign_q, int mu, int leak,
                       output int rep_i, output int rep_q);
      int ci;
      int cq;
      int re;
      int im;
      int step_i;
      int step_q;
      int xi;
      int xq;
      int sum_i;
      int sum_q;

      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        int n;
        n = band * TAPS + k;
        if (adapt) begin
          xi = win_i[k + 3];
          xq = win_q[k + 3];
          re = (sign_i ? -xi : xi) + (sign_q ? -xq : xq);
          im = (sign_q ? -xi : xi) - (sign_i ? -xq : xq);
          step_i = (re <<< 16) >>> mu;
          step_q = (im <<< 16) >>> mu;
          coef_i[n] = int'(saturate(longint'(coef_i[n])
                                          - (leak == 0 ? 0 : longint'(coef_i[n] >>> leak))
                                          + longint'(step_i), 32));
          coef_q[n] = int'(saturate(longint'(coef_q[n])
                                          - (leak == 0 ? 0 : longint'(coef_q[n] >>> leak))
                                          + longint'(step_q), 32));
        end
        ci = coef_i[n] >>> 18;
        cq = coef_q[n] >>> 18;
        sum_i += ci * win_i[k] - cq * win_q[k];
        sum_q += ci * win_q[k] + cq * win_i[k];
      end
      rep_i = sum_i >>> 11;
      rep_q = sum_q >>> 11;
    endfunction
  endclass

  class hre_model;
    int unsigned regs[16];
    int dc_acc[6];
    int hist_i[];
    int hist_q[];
    bit hist_missing[];
    int written;
    int age;
    bit after_gap;
    int last_band;
    int last_delay;
    bit fresh;
    bit sign_i[3];
    bit sign_q[3];
    int unsigned power;
    hre_canceller_model h3;
    hre_canceller_model h5;

    // Last sample's replicas, for reports
    int rep3_i, rep3_q, rep5_i, rep5_q, wanted_i, wanted_q;

    // Last slot's saturation: clip_i and clip_q for its output, silent_clip when the slot gave
    // no output but the entry D slots back, had it been shown, would have been saturated
    bit clip_i;
    bit clip_q;
    bit silent_clip;

    function new();
      h3 = new();
      h5 = new();
      hist_i = new[DEPTH];
      hist_q = new[DEPTH];
      hist_missing = new[DEPTH];
      reset();
    endfunction

    // Core reset followed by the coefficient clear
    function void reset();
      foreach (regs[a]) regs[a] = reset_value(a);
      foreach (dc_acc[n]) dc_acc[n] = 0;
      for (int n = 0; n < DEPTH; n++) begin
        hist_i[n] = 0;
        hist_q[n] = 0;
        hist_missing[n] = 0;
      end
      written = 0;
      age = 0;
      after_gap = 0;
      last_band = 0;
      last_delay = 8;
      fresh = 1;
      sign_i = '{0, 0, 0};
      sign_q = '{0, 0, 0};
      power = 0;
      h3.clear();
      h5.clear();
      rep3_i = 0;
      rep3_q = 0;
      rep5_i = 0;
      rep5_q = 0;
      wanted_i = 0;
      wanted_q = 0;
      clip_i = 0;
      clip_q = 0;
      silent_clip = 0;
    endfunction

    function hre_model copy();
      hre_model m = new();
      m.regs = regs;
      m.dc_acc = dc_acc;
      m.hist_i = hist_i;
      m.hist_q = hist_q;
      m.hist_missing = hist_missing;
      m.written = written;
      m.age = age;
      m.after_gap = after_gap;
      m.last_band = last_band;
      m.last_delay = last_delay;
      m.fresh = fresh;
      m.sign_i = sign_i;
      m.sign_q = sign_q;
      m.power = power;
      m.h3 = h3.copy();
      m.h5 = h5.copy();
      return m;
    endfunction

    // Entries are compared from the newest back, and only those that a later slot can still
    // read, the last A written. Two histories that differ in older entries or in their
    // count behave alike.
    function bit same_as(hre_model o);
      if (regs != o.regs || fresh != o.fresh) return 0;
      if (after_gap != o.after_gap || age != o.age) return 0;
      if (last_band != o.last_band || last_delay != o.last_delay || power != o.power) return 0;
      if (dc_acc != o.dc_acc || sign_i != o.sign_i || sign_q != o.sign_q) return 0;
      if (!h3.same_as(o.h3) || !h5.same_as(o.h5)) return 0;
      for (int n = 1; n <= age; n++)
        if (hist_i[(written - n) % DEPTH] != o.hist_i[(o.written - n) % DEPTH] ||
            hist_q[(written - n) % DEPTH] != o.hist_q[(o.written - n) % DEPTH] ||
            hist_missing[(written - n) % DEPTH] != o.hist_missing[(o.written - n) % DEPTH]) return 0;
      return 1;
    endfunction

    function void write(int addr, int unsigned value);
      regs[addr] = value;
    endfunction

    function bit run();
      return regs[REG_CTRL][0];
    endfunction

    function int band();
      return int'(regs[REG_BAND] & 32'h1F);
    endfunction

    function int delay();
      return int'(regs[REG_DELAY] & 32'hFF);
    endfunction

    function bit h3_on();
      return regs[REG_CTRL][0] && regs[REG_CTRL][1] && regs[REG_H3MASK][band()];
    endfunction

    function bit h5_on();
      return regs[REG_CTRL][0] && regs[REG_CTRL][2] && regs[REG_H5MASK][band()];
    endfunction

    function int dc_remove(int stream, int x);
      int shift;
      int mean;
      int y;
      shift = int'(regs[REG_DC] & 32'hF);
      if (shift == 0) return x;
      mean = dc_acc[stream] >>> 16;
      y = int'(saturate(longint'(x) - longint'(mean), 12));
      dc_acc[stream] = int'(saturate(longint'(dc_acc[stream]) + longint'(y <<< (16 - shift)), 28));
      return y;
    endfunction

    // Restart rules of one canceller at the head of a slot
    function void count_events(hre_canceller_model c, bit on, bit restart, bit band_changed,
                               bit delay_changed);
      if (restart || (on && !c.was_on)) begin
        c.adapt_count = 0;
        c.contribute_count = 0;
      end else begin
        if (c.adapt_count < 1_000_000) c.adapt_count++;
        if (c.contribute_count < 1_000_000) c.contribute_count++;
        if (band_changed || delay_changed) c.adapt_count = 0;
      end
      c.was_on = on;
      c.on = on;
    endfunction

    // Delay line: the entry D slots back, then this slot's own entry. The entry is read only
    // when the stream is at least D slots old, so that no entry of an earlier stream, of the
    // clear or of a raised D comes out.
    function int delay_line(int d, bit missing, int x_i, int x_q, output int w_i, output int w_q);
      int slot;
      int shown;
      w_i = 0;
      w_q = 0;
      shown = OUT_STALE;
      if (d <= age) begin
        slot = (written - d) % DEPTH;
        w_i = hist_i[slot];
        w_q = hist_q[slot];
        shown = hist_missing[slot] ? OUT_MISSING : OUT_SHOWN;
        age = d;
      end else begin
        age++;
      end
      hist_i[written % DEPTH] = missing ? 0 : x_i;
      hist_q[written % DEPTH] = missing ? 0 : x_q;
      hist_missing[written % DEPTH] = missing;
      written++;
      wanted_i = w_i;
      wanted_q = w_q;
      return shown;
    endfunction

    // Whether the entry that a stale slot skips would have been saturated, as release 1.0
    // showed it. Called after the slot's own write.
    function bit stale_clips(int d, int c_i, int c_q);
      int slot;
      longint v_i;
      longint v_q;
      if (written - 1 - d < 0) return 0;
      slot = (written - 1 - d) % DEPTH;
      if (hist_missing[slot]) return 0;
      v_i = longint'(hist_i[slot] <<< 2) - c_i;
      v_q = longint'(hist_q[slot] <<< 2) - c_q;
      return v_i != saturate(v_i, 14) || v_q != saturate(v_q, 14);
    endfunction

    // Combiner and monitor. A slot whose delayed entry is missing or not read has no output
    // and keeps the latest error sign.
    function int combine(int shown, int w_i, int w_q, int c_i, int c_q, output int dem_i,
                         output int dem_q);
      longint e_i, e_q;
      int unsigned e2;
      sign_i[2] = sign_i[1];
      sign_q[2] = sign_q[1];
      sign_i[1] = sign_i[0];
      sign_q[1] = sign_q[0];
      clip_i = 0;
      clip_q = 0;
      if (shown != OUT_SHOWN) return shown;
      e_i = saturate(longint'(w_i <<< 2) - c_i, 14);
      e_q = saturate(longint'(w_q <<< 2) - c_q, 14);
      clip_i = e_i != longint'(w_i <<< 2) - c_i;
      clip_q = e_q != longint'(w_q <<< 2) - c_q;
      dem_i = int'(e_i);
      dem_q = int'(e_q);
      sign_i[0] = e_i < 0;
      sign_q[0] = e_q < 0;
      e2 = int'(e_i * e_i + e_q * e_q);
      power = power - (power >> 8) + (e2 >> 4);
      return OUT_SHOWN;
    endfunction

    // A slot of a stream that ended before its first output. Of all that such a slot
    // changes, only the DC estimates can reach a later output: the next stream restarts the
    // sample counts, refills the windows before they are used and never reads this entry.
    function bit unseen_step(logic [71:0] word, bit gap);
      if (!run()) return 0;
      if (gap) return 1;
      for (int n = 0; n < 6; n++) void'(dc_remove(n, sign12(word[12 * n +: 12])));
      return 1;
    endfunction

    // One slot with a word, a sample or a gap (adc_valid low). Returns OUT_SHOWN with the
    // output, OUT_MISSING or OUT_STALE for a slot without dem_valid, or OUT_STOPPED while
    // CTRL.run is 0. With restart set the slot is the first of a stream.
    function int step(logic [71:0] word, bit gap, bit restart, output int dem_i,
                      output int dem_q);
      int x[6];
      int d;
      int b;
      int mu;
      int leak;
      bit on3;
      bit on5;
      bit band_changed;
      bit delay_changed;
      bit adapt3;
      bit adapt5;
      bit contribute3;
      bit contribute5;
      int c3_i, c3_q, c5_i, c5_q;
      int w_i, w_q;
      int shown;

      dem_i = 0;
      dem_q = 0;
      silent_clip = 0;
      if (!run()) return OUT_STOPPED;
      d = delay();
      if (restart) age = 0;

      // Gap slot: windows, DC estimates and coefficients hold, the cancellers do not run
      if (gap) begin
        after_gap = 1;
        h3.on = 0;
        h5.on = 0;
        h3.adapted = 0;
        h5.adapted = 0;
        h3.contributed = 0;
        h5.contributed = 0;
        rep3_i = 0;
        rep3_q = 0;
        rep5_i = 0;
        rep5_q = 0;
        shown = delay_line(d, 1, 0, 0, w_i, w_q);
        return combine(shown, w_i, w_q, 0, 0, dem_i, dem_q);
      end

      b = band();
      mu = int'(regs[REG_LMS] & 32'hF);
      leak = int'((regs[REG_LMS] >> 8) & 32'h1F);
      on3 = h3_on();
      on5 = h5_on();
      restart = restart || fresh || after_gap;
      after_gap = 0;
      band_changed = !fresh && b != last_band;
      delay_changed = !fresh && d != last_delay;
      fresh = 0;
      last_band = b;
      last_delay = d;

      count_events(h3, on3, restart, band_changed, delay_changed);
      count_events(h5, on5, restart, band_changed, delay_changed);

      for (int n = 0; n < 6; n++) x[n] = dc_remove(n, sign12(word[12 * n +: 12]));

      h3.shift_in(x[2], x[3]);
      h5.shift_in(x[4], x[5]);

      adapt3 = on3 && !regs[REG_CTRL][3] && h3.adapt_count >= d + TAPS + 7;
      adapt5 = on5 && !regs[REG_CTRL][4] && h5.adapt_count >= d + TAPS + 7;
      contribute3 = on3 && h3.contribute_count >= TAPS + 4;
      contribute5 = on5 && h5.contribute_count >= TAPS + 4;

      c3_i = 0;
      c3_q = 0;
      c5_i = 0;
      c5_q = 0;
      rep3_i = 0;
      rep3_q = 0;
      rep5_i = 0;
      rep5_q = 0;
      if (on3) h3.slot(b, adapt3, sign_i[2], sign_q[2], mu, leak, rep3_i, rep3_q);
      if (on5) h5.slot(b, adapt5, sign_i[2], sign_q[2], mu, leak, rep5_i, rep5_q);
      if (contribute3) begin
        c3_i = rep3_i;
        c3_q = rep3_q;
      end
      if (contribute5) begin
        c5_i = rep5_i;
        c5_q = rep5_q;
      end
      h3.adapted = adapt3;
      h5.adapted = adapt5;
      h3.contributed = contribute3;
      h5.contributed = contribute5;

      shown = delay_line(d, 0, x[0], x[1], w_i, w_q);
      if (shown == OUT_STALE) silent_clip = stale_clips(d, c3_i + c5_i, c3_q + c5_q);
      return combine(shown, w_i, w_q, c3_i + c5_i, c3_q + c5_q, dem_i, dem_q);
    endfunction
  endclass

endpackage
