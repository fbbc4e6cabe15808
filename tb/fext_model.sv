// Palomar-FEXT reference model
`timescale 1ns / 1ps
package fext_model_pkg;

  import fext_pkg::T16_RE;
  import fext_pkg::T16_IM;
  import fext_pkg::T32_RE;
  import fext_pkg::T32_IM;

  typedef struct packed {
    logic signed [63:0] re;
    logic signed [63:0] im;
  } cplx_t;

  typedef struct packed {
    logic [7:0]  index;
    longint      lo;
    longint      hi;
    cplx_t       value;
  } change_t;

  typedef struct packed {
    longint      lo;
    longint      hi;
  } span_t;

  typedef struct packed {
    int          seq;
    logic [639:0] est;
  } prediction_t;

  typedef enum int {
    EV_ACCEPT,
    EV_DROP,
    EV_ERROR
  } event_kind_t;

  typedef struct packed {
    event_kind_t kind;
    int          seq;
    int          cycle;
    logic        new_run;
    logic [255:0] dec;
    logic [511:0] err;
  } frame_event_t;

  localparam int NUM_TERMS = 12;
  localparam int NUM_WORDS = 16;
  localparam int FIRST_ROUND_BLOCK = 6;

  // Transform arithmetic
  class fext_math;
    static int span16 = 16;
    static int span4 = 4;

    // Rounding and saturation

    static function longint rnd14(longint v);
      return (v + 64'sd8192) >>> 14;
    endfunction

    static function longint rnd1(longint v);
      return (v + 64'sd1) >>> 1;
    endfunction

    static function longint rs(longint v, int s);
      if (s == 0) begin
        return v;
      end
      return (v + (64'sd1 <<< (s - 1))) >>> s;
    endfunction

    static function longint sat(longint v, int bits);
      longint hi;
      longint lo;
      hi = (64'sd1 <<< (bits - 1)) - 64'sd1;
      lo = -(64'sd1 <<< (bits - 1));
      if (v > hi) begin
        return hi;
      end
      if (v < lo) begin
        return lo;
      end
      return v;
    endfunction

    static function cplx_t mk(longint re, longint im);
      cplx_t c;
      c.re = re;
      c.im = im;
      return c;
    endfunction

    static function cplx_t cadd(cplx_t a, cplx_t b);
      return mk(a.re + b.re, a.im + b.im);
    endfunction

    static function cplx_t csub(cplx_t a, cplx_t b);
      return mk(a.re - b.re, a.im - b.im);
    endfunction

    static function cplx_t cconj(cplx_t a);
      return mk(a.re, -a.im);
    endfunction

    static function cplx_t cmul14(cplx_t a, longint tre, longint tim);
      return mk(rnd14(a.re * tre - a.im * tim), rnd14(a.re * tim + a.im * tre));
    endfunction

    // Multiply by (-j)^e
    static function cplx_t rot(cplx_t a, int e);
      case (e % 4)
        0: return a;
        1: return mk(a.im, -a.re);
        2: return mk(-a.re, -a.im);
        default: return mk(-a.im, a.re);
      endcase
    endfunction

    // Transforms

    static function void dft16(input cplx_t z[16], output cplx_t y[16]);
      cplx_t b1[4][4];
      cplx_t acc;
      for (int m2 = 0; m2 < fext_math::span4; m2++) begin
        for (int k1 = 0; k1 < fext_math::span4; k1++) begin
          acc = mk(0, 0);
          for (int m1 = 0; m1 < fext_math::span4; m1++) begin
            acc = cadd(acc, rot(z[4 * m1 + m2], m1 * k1));
          end
          if (m2 * k1 == 0) begin
            b1[m2][k1] = acc;
          end else begin
            b1[m2][k1] = cmul14(acc, longint'(T16_RE[m2 * k1]), longint'(T16_IM[m2 * k1]));
          end
        end
      end
      for (int k1 = 0; k1 < fext_math::span4; k1++) begin
        for (int k2 = 0; k2 < fext_math::span4; k2++) begin
          acc = mk(0, 0);
          for (int m2 = 0; m2 < fext_math::span4; m2++) begin
            acc = cadd(acc, rot(b1[m2][k1], m2 * k2));
          end
          y[k1 + 4 * k2] = acc;
        end
      end
    endfunction

    static function void fwd(input longint s[32], output cplx_t x[16]);
      cplx_t z[16];
      cplx_t zf[16];
      cplx_t zc;
      cplx_t f;
      cplx_t g;
      cplx_t h;
      for (int m = 0; m < fext_math::span16; m++) begin
        z[m] = mk(s[2 * m], s[2 * m + 1]);
      end
      dft16(z, zf);
      x[0] = mk(zf[0].re + zf[0].im, zf[0].re - zf[0].im);
      for (int k = 1; k < fext_math::span16; k++) begin
        zc = cconj(zf[16 - k]);
        f = cadd(zf[k], zc);
        g = csub(zf[k], zc);
        h = cmul14(g, longint'(T32_RE[k]), longint'(T32_IM[k]));
        x[k] = mk(rnd1(f.re + h.re), rnd1(f.im + h.im));
      end
    endfunction

    static function void inv(input cplx_t y[16], output longint s[32]);
      cplx_t zi[16];
      cplx_t zt[16];
      cplx_t yc;
      cplx_t f;
      cplx_t g;
      zi[0] = mk(y[0].re + y[0].im, y[0].re - y[0].im);
      for (int k = 1; k < fext_math::span16; k++) begin
        yc = cconj(y[16 - k]);
        f = cadd(y[k], yc);
        g = csub(y[k], yc);
        zi[k] = cadd(f, cmul14(g, longint'(T32_RE[k]), -longint'(T32_IM[k])));
      end
      for (int k = 0; k < fext_math::span16; k++) begin
        zi[k] = cconj(zi[k]);
      end
      dft16(zi, zt);
      for (int m = 0; m < fext_math::span16; m++) begin
        s[2 * m] = (zt[m].re + 64'sd16) >>> 5;
        s[2 * m + 1] = (-zt[m].im + 64'sd16) >>> 5;
      end
    endfunction

    // Spectrum of a pair or victim, sat16 per component
    static function void spectrum(input longint s[32], output cplx_t x[16]);
      cplx_t raw[16];
      fwd(s, raw);
      for (int k = 0; k < fext_math::span16; k++) begin
        x[k] = mk(sat(raw[k].re, 16), sat(raw[k].im, 16));
      end
    endfunction

    static function int level(logic [3:0] code);
      return 2 * int'(code) - 15;
    endfunction

    static function int term_of(int victim, int aggressor);
      return 3 * victim + (aggressor < victim ? aggressor : aggressor - 1);
    endfunction

    static function logic [45:0] pack_word(cplx_t w);
      logic [22:0] re;
      logic [22:0] im;
      re = w.re[22:0];
      im = w.im[22:0];
      return {im, re};
    endfunction

    // Line word at the pins, with the victims that MUTE selects at 0
    static function logic [39:0] mute_word(logic [39:0] est, logic [3:0] mute);
      logic [39:0] word;
      word = est;
      for (int p = 0; p < fext_math::span4; p++) begin
        if (mute[p]) begin
          word[10 * p +: 10] = '0;
        end
      end
      return word;
    endfunction

    // Window of one term: 16 taps kept
    static function void window_term(input cplx_t v[16], output cplx_t w[16]);
      cplx_t scaled[16];
      longint taps[32];
      cplx_t u[16];
      for (int k = 0; k < fext_math::span16; k++) begin
        scaled[k] = mk(sat(rs(v[k].re, 4), 19), sat(rs(v[k].im, 4), 19));
      end
      inv(scaled, taps);
      for (int n = 16; n < 2 * fext_math::span16; n++) begin
        taps[n] = 0;
      end
      fwd(taps, u);
      for (int k = 0; k < fext_math::span16; k++) begin
        w[k] = mk(sat(u[k].re <<< 4, 23), sat(u[k].im <<< 4, 23));
      end
    endfunction

    // Largest tap 16 to 31 of a windowed term, through the same inverse path
    static function longint window_tail(input cplx_t w[16]);
      cplx_t scaled[16];
      longint taps[32];
      longint worst;
      for (int k = 0; k < fext_math::span16; k++) begin
        scaled[k] = mk(sat(rs(w[k].re, 4), 19), sat(rs(w[k].im, 4), 19));
      end
      inv(scaled, taps);
      worst = 0;
      for (int n = 16; n < 2 * fext_math::span16; n++) begin
        if (taps[n] > worst) begin
          worst = taps[n];
        end
        if (-taps[n] > worst) begin
          worst = -taps[n];
        end
      end
      return worst;
    endfunction
  endclass

  // Block framing of the line input
  class fext_framer;
    bit     active;
    bit     complete;
    bit     accepted;
    int     start_cycle;
    int     count;
    int     seq;
    logic [255:0] dec_buf;
    logic [511:0] err_buf;
    bit     held;
    int     held_start;
    int     held_seq;
    logic [255:0] held_dec;
    logic [511:0] held_err;
    bit     held_new_run;
    bit     cur_new_run;
    bit     run_broken;
    int     next_seq;
    frame_event_t events[$];

    function new();
      reset();
    endfunction

    function void reset();
      active = 0;
      complete = 0;
      accepted = 0;
      held = 0;
      run_broken = 1;
      count = 0;
      events.delete();
    endfunction

    function void post(event_kind_t kind, int which, int cycle, bit new_run, logic [255:0] dec, logic [511:0] err);
      frame_event_t ev;
      ev.kind = kind;
      ev.seq = which;
      ev.cycle = cycle;
      ev.new_run = new_run;
      ev.dec = dec;
      ev.err = err;
      events.push_back(ev);
    endfunction

    function void framing_error(int cycle);
      if (active && !accepted) begin
        post(EV_DROP, seq, cycle, 0, '0, '0);
      end
      post(EV_ERROR, -1, cycle, 0, '0, '0);
      active = 0;
      run_broken = 1;
    endfunction

    function void begin_block(int cycle, logic [3:0] dec[4], logic [7:0] err[4]);
      active = 1;
      complete = 0;
      accepted = 0;
      start_cycle = cycle;
      count = 0;
      seq = next_seq;
      next_seq++;
      cur_new_run = run_broken;
      run_broken = 0;
      dec_buf = '0;
      err_buf = '0;
      take(dec, err);
    endfunction

    function void take(logic [3:0] dec[4], logic [7:0] err[4]);
      for (int p = 0; p < fext_math::span4; p++) begin
        dec_buf[count * 16 + 4 * p +: 4] = dec[p];
        err_buf[count * 32 + 8 * p +: 8] = err[p];
      end
      count++;
      if (count == 16) begin
        complete = 1;
      end
    endfunction

    // Return the block sequence number that a valid symbol joins, or -1
    function int step(int cycle, bit valid, bit start, logic [3:0] dec[4], logic [7:0] err[4]);
      int joined;
      int offset;
      joined = -1;

      // accept a finished block at s+23
      if (held && cycle == held_start + 23) begin
        post(EV_ACCEPT, held_seq, cycle, held_new_run, held_dec, held_err);
        held = 0;
      end
      if (active && !accepted && complete && cycle == start_cycle + 23) begin
        post(EV_ACCEPT, seq, cycle, cur_new_run, dec_buf, err_buf);
        accepted = 1;
      end

      // take the symbol
      if (valid && start) begin
        if (active) begin
          offset = cycle - start_cycle;
          if (offset <= 21 || !complete) begin
            framing_error(cycle);
          end else if (!accepted) begin
            held = 1;
            held_start = start_cycle;
            held_seq = seq;
            held_dec = dec_buf;
            held_err = err_buf;
            held_new_run = cur_new_run;
          end
        end
        begin_block(cycle, dec, err);
        joined = seq;
      end else if (valid && active) begin
        if (!complete && cycle - start_cycle <= 22) begin
          joined = seq;
          take(dec, err);
        end else begin
          framing_error(cycle);
        end
      end

      // drop a short block at s+22
      if (active && !complete && cycle == start_cycle + 22) begin
        framing_error(cycle);
      end
      return joined;
    endfunction
  endclass

  // Filter, estimates, update rounds and register state of one numbering history
  class fext_model;
    int           num_banks;
    int           step_shift;
    int           leak_shift;
    int           mute;
    int           freeze;
    int           coef_sel;
    cplx_t        w[];
    int           block_number;
    int           prev_level[];
    cplx_t        x_ring[];
    cplx_t        e_ring[];
    int           rounds;
    bit           window_pending;
    int           window_term_index;
    cplx_t        window_value[];
    cplx_t        base_w[];
    change_t      changes[$];
    int           base_rounds;
    span_t        round_spans[$];
    prediction_t  predictions[$];
    int           max_window_tail;
    longint       land_margin;

    function new(int banks = 4);
      num_banks = banks;
      land_margin = 64'd600000;
      max_window_tail = 0;
      w = new[NUM_TERMS * NUM_WORDS];
      base_w = new[NUM_TERMS * NUM_WORDS];
      prev_level = new[64];
      x_ring = new[8 * 64];
      e_ring = new[8 * 64];
      window_value = new[16];
      reset(0);
    endfunction

    function fext_model copy();
      fext_model c;
      c = new(num_banks);
      c.step_shift = step_shift;
      c.leak_shift = leak_shift;
      c.mute = mute;
      c.freeze = freeze;
      c.coef_sel = coef_sel;
      c.w = w;
      c.block_number = block_number;
      c.prev_level = prev_level;
      c.x_ring = x_ring;
      c.e_ring = e_ring;
      c.rounds = rounds;
      c.window_pending = window_pending;
      c.window_term_index = window_term_index;
      c.window_value = window_value;
      c.base_w = base_w;
      c.changes = changes;
      c.base_rounds = base_rounds;
      c.round_spans = round_spans;
      c.predictions = predictions;
      c.max_window_tail = max_window_tail;
      c.land_margin = land_margin;
      return c;
    endfunction

    function bit same_state(fext_model o);
      if (o.step_shift != step_shift || o.leak_shift != leak_shift || o.mute != mute || o.freeze != freeze) begin
        return 0;
      end
      if (o.rounds != rounds || o.window_pending != window_pending || o.block_number != block_number) begin
        return 0;
      end
      if (o.predictions.size() != predictions.size() || o.window_term_index != window_term_index) begin
        return 0;
      end
      foreach (w[i]) begin
        if (w[i] != o.w[i]) begin
          return 0;
        end
      end
      foreach (window_value[i]) begin
        if (window_pending && window_value[i] != o.window_value[i]) begin
          return 0;
        end
      end
      foreach (predictions[i]) begin
        if (predictions[i] != o.predictions[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void clear_levels();
      foreach (prev_level[i]) begin
        prev_level[i] = 0;
      end
    endfunction

    function void reset(longint now);
      step_shift = 3;
      leak_shift = 4;
      mute = 0;
      freeze = 0;
      coef_sel = 0;
      rounds = 0;
      block_number = 0;
      window_pending = 0;
      foreach (w[i]) begin
        w[i] = fext_math::mk(0, 0);
        base_w[i] = fext_math::mk(0, 0);
      end
      clear_levels();
      changes.delete();
      round_spans.delete();
      base_rounds = 0;
      predictions.delete();
    endfunction

    // Register writes of the root side
    function void write_reg(int addr, int data);
      case (addr)
        0: begin
          step_shift = data & 15;
          leak_shift = (data >> 4) & 15;
          mute = (data >> 8) & 15;
        end
        1: freeze = data & 32'hfff;
        2: coef_sel = data & 32'hff;
        default: ;
      endcase
    endfunction

    function int ctrl_value();
      return (mute << 8) | (leak_shift << 4) | step_shift;
    endfunction

    function cplx_t word(int t, int k);
      return w[t * 16 + k];
    endfunction

    function void record(int index, longint now);
      change_t c;
      c.index = 8'(index);
      c.lo = now;
      c.hi = now + land_margin;
      c.value = w[index];
      changes.push_back(c);
    endfunction

    function void prune(longint now);
      while (changes.size() > 0 && changes[0].hi + 64'd20000000 < now) begin
        base_w[changes[0].index] = changes[0].value;
        void'(changes.pop_front());
      end
      while (round_spans.size() > 0 && round_spans[0].hi + 64'd20000000 < now) begin
        base_rounds++;
        void'(round_spans.pop_front());
      end
    endfunction

    // Values that word k of term t may hold at some instant in [a, b]
    function void coef_candidates(int t, int k, longint a, longint b, ref logic [45:0] found[$]);
      cplx_t value;
      int index;
      int list[$];
      bit possible;
      index = t * 16 + k;
      foreach (changes[i]) begin
        if (int'(changes[i].index) == index) begin
          list.push_back(i);
        end
      end
      value = base_w[index];
      for (int i = 0; i <= list.size(); i++) begin
        if (i > 0) begin
          value = changes[list[i - 1]].value;
        end
        possible = 1;
        if (i > 0 && changes[list[i - 1]].lo > b) begin
          possible = 0;
        end
        if (i < list.size() && changes[list[i]].hi < a) begin
          possible = 0;
        end
        if (possible) begin
          found.push_back(fext_math::pack_word(value));
        end
      end
    endfunction

    // Range of the rounds counter at some instant in [a, b]
    function void rounds_range(longint a, longint b, output int low, output int high);
      low = base_rounds;
      high = base_rounds;
      foreach (round_spans[i]) begin
        if (round_spans[i].hi < a) begin
          low++;
        end
        if (round_spans[i].lo <= b) begin
          high++;
        end
      end
    endfunction

    function bit round_exists(int n);
      if (n < FIRST_ROUND_BLOCK) begin
        return 0;
      end
      if (num_banks < 8 && (n % 2) != 0) begin
        return 0;
      end
      return 1;
    endfunction

    // One accepted block: filter pass, then the landings that follow it
    function void accept(int seq, bit new_run, logic [255:0] dec, logic [511:0] err, longint now);
      longint s[32];
      cplx_t x[16];
      cplx_t y[16];
      cplx_t acc;
      cplx_t cw;
      cplx_t cx;
      longint out[32];
      prediction_t pred;
      int n;
      int slot;

      if (new_run) begin
        block_number = 0;
        window_pending = 0;
        clear_levels();
      end
      n = block_number;
      slot = (n % 8) * 64;

      // transform decisions and errors
      for (int p = 0; p < fext_math::span4; p++) begin
        for (int m = 0; m < fext_math::span16; m++) begin
          s[m] = longint'(prev_level[p * 16 + m]);
          s[16 + m] = longint'(fext_math::level(dec[m * 16 + 4 * p +: 4]));
        end
        fext_math::spectrum(s, x);
        for (int k = 0; k < fext_math::span16; k++) begin
          x_ring[slot + p * 16 + k] = x[k];
        end
        for (int m = 0; m < fext_math::span16; m++) begin
          prev_level[p * 16 + m] = int'(s[16 + m]);
          s[m] = 0;
          s[16 + m] = longint'($signed(err[m * 32 + 8 * p +: 8]));
        end
        fext_math::spectrum(s, x);
        for (int k = 0; k < fext_math::span16; k++) begin
          e_ring[slot + p * 16 + k] = x[k];
        end
      end

      // filter pass and estimates
      pred.seq = seq;
      pred.est = '0;
      for (int i = 0; i < fext_math::span4; i++) begin
        for (int k = 0; k < fext_math::span16; k++) begin
          acc = fext_math::mk(0, 0);
          for (int j = 0; j < fext_math::span4; j++) begin
            if (j == i) begin
              continue;
            end
            cw = w[fext_math::term_of(i, j) * 16 + k];
            cx = x_ring[slot + j * 16 + k];
            if (k == 0) begin
              acc = fext_math::cadd(acc, fext_math::mk(cw.re * cx.re, cw.im * cx.im));
            end else begin
              acc = fext_math::cadd(acc, fext_math::mk(cw.re * cx.re - cw.im * cx.im, cw.re * cx.im + cw.im * cx.re));
            end
          end
          y[k] = fext_math::mk(fext_math::sat((acc.re + 64'sd2048) >>> 12, 19), fext_math::sat((acc.im + 64'sd2048) >>> 12, 19));
        end
        fext_math::inv(y, out);
        for (int m = 0; m < fext_math::span16; m++) begin
          pred.est[m * 40 + 10 * i +: 10] = 10'(fext_math::sat(out[16 + m], 10));
        end
      end
      predictions.push_back(pred);

      // land the window of the round from block n-3
      if (window_pending) begin
        for (int k = 0; k < fext_math::span16; k++) begin
          w[window_term_index * 16 + k] = window_value[k];
          record(window_term_index * 16 + k, now);
        end
        window_pending = 0;
      end

      // land the round from block n-2
      if (round_exists(n - 2)) begin
        apply_round(n - 2, now);
      end

      block_number++;
      prune(now);
    endfunction

    function void apply_round(int n, longint now);
      int es;
      int xs;
      int t;
      int tw;
      span_t span;
      cplx_t g;
      cplx_t e;
      cplx_t x;
      cplx_t old;
      cplx_t v[16];
      cplx_t windowed[16];
      longint tail;
      es = (n % 8) * 64;
      xs = ((n - 4) % 8) * 64;
      for (int i = 0; i < fext_math::span4; i++) begin
        for (int j = 0; j < fext_math::span4; j++) begin
          if (j == i) begin
            continue;
          end
          t = fext_math::term_of(i, j);
          if (freeze[t]) begin
            continue;
          end
          for (int k = 0; k < fext_math::span16; k++) begin
            e = e_ring[es + i * 16 + k];
            x = x_ring[xs + j * 16 + k];
            if (k == 0) begin
              g = fext_math::mk(e.re * x.re, e.im * x.im);
            end else begin
              g = fext_math::mk(e.re * x.re + e.im * x.im, e.im * x.re - e.re * x.im);
            end
            old = w[t * 16 + k];
            w[t * 16 + k] = fext_math::mk(update(old.re, g.re), update(old.im, g.im));
            record(t * 16 + k, now);
          end
        end
      end

      // form the window of this round
      tw = rounds % NUM_TERMS;
      if (!freeze[tw]) begin
        for (int k = 0; k < fext_math::span16; k++) begin
          v[k] = w[tw * 16 + k];
        end
        fext_math::window_term(v, windowed);

        // check that the window left taps 16 to 31 at zero, within the round trip's 1 LSB
        tail = fext_math::window_tail(windowed);
        if (tail > 1) begin
          $error("window of term %0d in round %0d: a tap from 16 to 31 is %0d, not 0", tw, rounds, tail);
        end
        for (int k = 0; k < fext_math::span16; k++) begin
          window_value[k] = windowed[k];
        end
        window_term_index = tw;
        window_pending = 1;
      end
      span.lo = now;
      span.hi = now + land_margin;
      round_spans.push_back(span);
      rounds++;
    endfunction

    function longint update(longint old, longint gradient);
      longint leak;
      leak = (leak_shift == 0) ? 64'sd0 : fext_math::rs(old, leak_shift);
      return fext_math::sat(old + fext_math::rs(gradient, step_shift) - leak, 23);
    endfunction

    // Predicted estimates of one block
    function bit prediction(int seq, output logic [639:0] est);
      foreach (predictions[i]) begin
        if (predictions[i].seq == seq) begin
          est = predictions[i].est;
          return 1;
        end
      end
      est = '0;
      return 0;
    endfunction

    function void retire(int seq);
      while (predictions.size() > 0 && predictions[0].seq <= seq) begin
        void'(predictions.pop_front());
      end
    endfunction
  endclass

endpackage
