// Palomar-FEXT top-level testbench
`timescale 1ns / 1ps

package fext_bench_pkg;

  import fext_model_pkg::*;

  typedef struct packed {
    logic        valid;
    logic        start;
    logic [15:0] dec;
    int          block;
    int          symbol;
  } plan_t;

  typedef struct packed {
    int          in_cycle;
    int          seq;
    int          symbol;
    int          flat;
    int          state;
    logic        flagged;
  } expect_t;

  localparam int ST_PENDING = 0;
  localparam int ST_ACCEPTED = 1;
  localparam int ST_DROPPED = 2;

  localparam int PAT_EVEN = 0;
  localparam int PAT_FRONT = 1;
  localparam int PAT_BACK = 2;
  localparam int PAT_RANDOM = 3;

  localparam int ODD_NONE = 0;
  localparam int ODD_START2 = 1;
  localparam int ODD_START15 = 2;
  localparam int ODD_DOUBLE = 3;
  localparam int ODD_SEVENTEEN = 4;
  localparam int ODD_SHORT = 5;

  localparam logic [15:0] ID_VALUE = 16'hfe02;

  class fext_bench;
    int           errors;
    int           estimate_errors;
    int           max_shown;
    int           num_banks;

    // reference state
    fext_model    models[$];
    bit           applied[$];
    fext_framer   framer;
    bit           cfg_pending;
    int           cfg_addr;
    int           cfg_data;

    // output checking
    expect_t      expected[$];
    int           delay;
    int           delay_low;
    int           delay_high;
    bit           shift_known;
    int           shift;
    int           sync_cycle;
    int           open_symbols;
    int           checked;
    int           accepted_blocks;
    int           dropped_blocks;
    int           frame_errors;
    int           latency_max;
    int           run_number[int];
    int           nonzero;
    int           last_in[int];

    // line traffic
    plan_t        plan[$];
    logic [15:0]  flat_dec[$];
    logic [39:0]  flat_est[$];
    int           block_first[$];
    int           block_length[$];
    int           run_flat;
    int           run_block;
    int           coupling[4][4][3];
    int           noise;
    real          power[int];
    int           power_count[int];
    int           starts;
    longint       first_start_edge;
    longint       last_start_edge;

    // register side
    longint       frame_error_times[$];
    longint       fe_clear_lo;
    longint       fe_clear_hi;
    int           root_reset_state;  // 0 clear, 1 set, 2 unknown
    int           coef_sel;
    logic [45:0]  holding[$];

    // MUTE at the pins
    logic [3:0]   mute_now;
    logic [3:0]   mute_next;
    logic [3:0]   mute_changed;
    bit           mute_writing;
    bit           mute_acked;
    longint       mute_req_ps;
    longint       mute_ack_ps;
    longint       word_ps;
    int           last_seq;
    longint       last_ps;
    int           old_seq;
    int           new_seq;
    int           muted_words[4];
    int           open_words[4];
    int           window_words;
    int           window_old;
    int           window_new;
    int           acks_in_block;
    int           switches_in_block;

    function new(int banks);
      num_banks = banks;
      if (!$value$plusargs("show=%d", max_shown)) begin
        max_shown = 20;
      end
      errors = 0;
      estimate_errors = 0;
      nonzero = 0;
      delay = -1;
      delay_low = fext_pkg::EST_DELAY_QTR - 2;
      delay_high = fext_pkg::EST_DELAY_QTR + 3;
      checked = 0;
      accepted_blocks = 0;
      dropped_blocks = 0;
      frame_errors = 0;
      latency_max = 0;
      noise = 1;
      starts = 0;
      root_reset_state = 0;
      cfg_pending = 0;
      word_ps = 0;
      last_seq = -1;
      last_ps = 0;
      foreach (muted_words[v]) begin
        muted_words[v] = 0;
        open_words[v] = 0;
      end
      window_words = 0;
      window_old = 0;
      window_new = 0;
      acks_in_block = 0;
      switches_in_block = 0;
      framer = new();
      make_coupling();
      root_reset(0);
    endfunction

    function void fail(string text);
      errors++;
      if (errors - estimate_errors <= max_shown) begin
        $display("ERROR: %s", text);
      end
    endfunction

    function void fail_estimate(string text);
      estimate_errors++;
      errors++;
      if (estimate_errors <= max_shown) begin
        $display("ERROR: %s", text);
      end
    endfunction

    // Pick a coupling channel with at most 8 units of gain per victim
    function void make_coupling();
      int total;
      int i;
      int j;
      int t;
      for (int v = 0; v < 4; v++) begin
        total = 0;
        for (int a = 0; a < 4; a++) begin
          for (int d = 0; d < 3; d++) begin
            coupling[v][a][d] = (v == a) ? 0 : int'($urandom_range(2)) - 1;
            total += (coupling[v][a][d] != 0) ? 1 : 0;
          end
        end
        while (total > 8) begin
          i = v;
          j = int'($urandom_range(3));
          t = int'($urandom_range(2));
          if (coupling[i][j][t] != 0) begin
            coupling[i][j][t] = 0;
            total--;
          end
        end
      end
    endfunction

    // Reset of the root side: model, framing, line and holding register
    function void root_reset(longint now);
      fext_model m;
      m = new(num_banks);
      models.delete();
      applied.delete();
      models.push_back(m);
      applied.push_back(0);
      framer.reset();
      expected.delete();
      open_symbols = 0;
      plan.delete();
      run_flat = flat_dec.size();
      run_block = block_first.size();
      shift_known = 1;
      shift = 0;
      holding.delete();
      holding.push_back('0);
      coef_sel = 0;
      frame_error_times.delete();
      fe_clear_lo = now;
      fe_clear_hi = now;

      // rst_n clears MUTE and drops a CTRL write in flight
      mute_now = '0;
      mute_next = '0;
      mute_changed = '0;
      mute_writing = 0;
      mute_acked = 0;
    endfunction

    // Traffic plans

    function void plan_cycle(bit valid, bit start, int block, int symbol);
      plan_t p;
      p.valid = valid;
      p.start = start;
      p.block = block;
      p.symbol = symbol;
      p.dec = valid ? 16'($urandom) : 16'h0;
      plan.push_back(p);
    endfunction

    function void plan_idle(int cycles);
      for (int c = 0; c < cycles; c++) begin
        plan_cycle(0, 0, -1, 0);
      end
    endfunction

    function int new_block(int length);
      block_first.push_back(flat_dec.size() + planned_symbols());
      block_length.push_back(length);
      return block_first.size() - 1;
    endfunction

    function int planned_symbols();
      int n;
      n = 0;
      foreach (plan[i]) begin
        if (plan[i].valid) begin
          n++;
        end
      end
      return n;
    endfunction

    // One block of 16 valid symbols over the given period, with an optional framing fault
    function void plan_block(int period, int pattern, int oddity);
      bit slot[64];
      int count;
      int symbols;
      int block;
      int pick;
      int remaining;
      int span;
      for (int c = 0; c < period; c++) begin
        slot[c] = 0;
      end

      // keep the symbols within s..s+22 when the next start is late
      span = (period > 23) ? 22 : period;
      symbols = (oddity == ODD_SHORT) ? 15 : 16;
      if (oddity == ODD_SEVENTEEN) begin
        pattern = PAT_FRONT;
      end
      case (pattern)
        PAT_EVEN: begin
          for (int i = 0; i < symbols; i++) begin
            slot[(i * span) / 16] = 1;
          end
        end
        PAT_FRONT: begin
          for (int i = 0; i < symbols; i++) begin
            slot[i] = 1;
          end
        end
        PAT_BACK: begin
          slot[0] = 1;
          for (int i = 1; i < symbols; i++) begin
            slot[span - symbols + i] = 1;
          end
        end
        default: begin
          slot[0] = 1;
          remaining = symbols - 1;
          while (remaining > 0) begin
            pick = 1 + int'($urandom_range(span - 2));
            if (!slot[pick]) begin
              slot[pick] = 1;
              remaining--;
            end
          end
        end
      endcase

      if (oddity == ODD_DOUBLE) begin
        block = new_block(1);
        plan_cycle(1, 1, block, 0);
      end
      block = new_block(oddity == ODD_SEVENTEEN ? 17 : symbols);
      count = 0;
      for (int c = 0; c < period; c++) begin
        if (slot[c]) begin
          plan_cycle(1, count == 0 || (oddity == ODD_START2 && count == 1) || (oddity == ODD_START15 && count == 14), block, count);
          count++;
        end else if (oddity == ODD_SEVENTEEN && c == span - 1 && count == 16) begin
          plan_cycle(1, 0, block, count);
          count++;
        end else begin
          plan_cycle(0, 0, -1, 0);
        end
      end
    endfunction

    // Valid symbols with no block start, a few idle cycles apart
    function void plan_strays(int symbols);
      for (int i = 0; i < symbols; i++) begin
        plan_cycle(1, 0, -1, 0);
        plan_idle(1 + int'($urandom_range(3)));
      end
    endfunction

    function int plan_length();
      return plan.size();
    endfunction

    // Error of one symbol: coupling of the last three decisions less the estimate seen
    function logic [31:0] error_word(int block, int symbol);
      logic [31:0] word;
      int target;
      int flat;
      int acc;
      int e;
      word = '0;
      target = block - 4;
      for (int i = 0; i < 4; i++) begin
        if (block < 0 || target < run_block || symbol >= block_length[target]) begin
          e = int'($urandom_range(14)) - 7;
        end else begin
          flat = block_first[target] + symbol;
          acc = 0;
          for (int j = 0; j < 4; j++) begin
            for (int d = 0; d < 3; d++) begin
              if (flat - d >= run_flat) begin
                acc += coupling[i][j][d] * (2 * int'(flat_dec[flat - d][4 * j +: 4]) - 15);
              end
            end
          end
          e = acc - int'($signed(flat_est[flat][10 * i +: 10])) + int'($urandom_range(2 * noise)) - noise;
          if (e > 127) begin
            e = 127;
          end
          if (e < -128) begin
            e = -128;
          end
          if (!power.exists(block)) begin
            power[block] = 0.0;
            power_count[block] = 0;
          end
          power[block] = power[block] + real'(e * e);
          power_count[block] = power_count[block] + 1;
        end
        word[8 * i +: 8] = 8'(e);
      end
      return word;
    endfunction

    // Drive one line cycle; returns 0 when the plan is empty
    function bit drive(int cycle, longint now, longint root_edge, bit hold, output logic valid, output logic start, output logic [15:0] dec, output logic [31:0] err);
      plan_t p;
      logic [3:0] codes[4];
      logic [7:0] errs[4];
      int joined;
      expect_t e;
      bit have;
      have = (plan.size() > 0) && !hold;
      if (have) begin
        p = plan.pop_front();
      end else begin
        p.valid = 0;
        p.start = 0;
        p.dec = '0;
        p.block = -1;
        p.symbol = 0;
      end
      valid = p.valid;
      start = p.valid && p.start;
      dec = p.dec;
      err = p.valid ? error_word(p.block, p.symbol) : 32'h0;
      if (!p.valid) begin
        dec = 16'($urandom);
        err = 32'($urandom);
        start = 1'($urandom);
      end
      for (int q = 0; q < 4; q++) begin
        codes[q] = dec[4 * q +: 4];
        errs[q] = err[8 * q +: 8];
      end
      joined = framer.step(cycle, valid, start, codes, errs);
      if (valid && start) begin
        if (starts == 0) begin
          first_start_edge = root_edge;
        end
        last_start_edge = root_edge;
        starts++;
      end
      if (valid) begin
        flat_dec.push_back(dec);
        flat_est.push_back('0);
        e.in_cycle = cycle;
        e.seq = joined;
        e.symbol = (joined >= 0) ? framer.count - 1 : 0;
        e.flat = flat_dec.size() - 1;
        e.state = (joined >= 0) ? ST_PENDING : ST_DROPPED;
        e.flagged = 0;
        expected.push_back(e);
        if (joined >= 0) begin
          open_symbols++;
          last_in[joined] = cycle;
        end
      end
      handle_events(now);
      return have;
    endfunction

    function void handle_events(longint now);
      frame_event_t ev;
      fext_model c;
      int n;
      while (framer.events.size() > 0) begin
        ev = framer.events.pop_front();
        case (ev.kind)
          EV_ACCEPT: begin
            accepted_blocks++;
            n = models.size();
            if (cfg_pending) begin
              for (int i = 0; i < n; i++) begin
                if (!applied[i]) begin
                  c = models[i].copy();
                  c.write_reg(cfg_addr, cfg_data);
                  models.push_back(c);
                  applied.push_back(1);
                end
              end
            end
            run_number[ev.seq] = ev.new_run ? 0 : models[0].block_number;
            foreach (models[i]) begin
              models[i].accept(ev.seq, ev.new_run, ev.dec, ev.err, now);
            end
            settle(ev.seq, ST_ACCEPTED);
            merge_models();
          end
          EV_DROP: begin
            dropped_blocks++;
            settle(ev.seq, ST_DROPPED);
          end
          default: begin
            frame_errors++;
            frame_error_times.push_back(now);
          end
        endcase
      end
    endfunction

    function void settle(int seq, int state);
      foreach (expected[i]) begin
        if (expected[i].seq == seq && expected[i].state == ST_PENDING) begin
          expected[i].state = state;
          if (state == ST_DROPPED) begin
            open_symbols--;
          end
        end
      end
    endfunction

    // Drop reference candidates that have become identical
    function void merge_models();
      int i;
      int j;
      i = 0;
      while (i < models.size()) begin
        j = i + 1;
        while (j < models.size()) begin
          if (applied[i] == applied[j] && models[i].same_state(models[j])) begin
            models.delete(j);
            applied.delete(j);
          end else begin
            j++;
          end
        end
        i++;
      end
      if (models.size() > 16) begin
        fail($sformatf("%0d reference candidates open", models.size()));
        while (models.size() > 1) begin
          void'(models.pop_back());
          void'(applied.pop_back());
        end
      end
    endfunction

    // Configuration writes that may meet a frame start
    function void config_begin(int addr, int data);
      cfg_pending = 1;
      cfg_addr = addr;
      cfg_data = data;
      foreach (applied[i]) begin
        applied[i] = 0;
      end
    endfunction

    function void config_end();
      foreach (models[i]) begin
        if (!applied[i]) begin
          models[i].write_reg(cfg_addr, cfg_data);
        end
        applied[i] = 0;
      end
      cfg_pending = 0;
      merge_models();
    endfunction

    function int out_time(expect_t e);
      return e.in_cycle + delay + (e.flagged ? shift : 0);
    endfunction

    // First accepted symbol that a realignment left in flight
    function int first_flagged();
      foreach (expected[i]) begin
        if (expected[i].flagged && expected[i].state != ST_DROPPED && expected[i].in_cycle + delay >= sync_cycle + 1) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Check one output cycle of the line
    function void observe(int cycle, bit valid, logic [39:0] est, longint now);
      expect_t e;
      int index;
      int first;

      // learn the output delay from the first estimate
      if (delay < 0) begin
        first = -1;
        foreach (expected[i]) begin
          if (expected[i].state != ST_DROPPED) begin
            first = i;
            break;
          end
        end
        if (first < 0) begin
          if (valid) begin
            fail($sformatf("line_est_valid in cycle %0d with no accepted block", cycle));
          end
          return;
        end
        if (valid) begin
          delay = cycle - expected[first].in_cycle;
          $display("output delay %0d qtr cycles from driving a decision to sampling its estimate", delay);
          if (delay < delay_low || delay > delay_high) begin
            fail($sformatf("output delay %0d outside %0d..%0d", delay, delay_low, delay_high));
          end
        end else begin
          if (cycle - expected[first].in_cycle > delay_high) begin
            fail($sformatf("no estimate for the first accepted block by cycle %0d", cycle));
            delay = delay_high;
          end
          return;
        end
      end

      // settle the realignment shift
      if (!shift_known) begin
        index = first_flagged();
        if (index < 0) begin
          shift_known = 1;
          shift = 0;
        end else if (cycle == expected[index].in_cycle + delay - 1) begin
          shift_known = 1;
          shift = valid ? -1 : 0;
          $display("realignment moved estimates in flight by %0d qtr cycles", shift);
        end
      end

      // retire symbols whose time has passed
      while (expected.size() > 0 && out_time(expected[0]) < cycle) begin
        e = expected.pop_front();
        if (e.state != ST_DROPPED) begin
          open_symbols--;
          if (!e.flagged) begin
            fail($sformatf("symbol of cycle %0d missed its output cycle", e.in_cycle));
          end
        end
      end

      if (expected.size() > 0 && out_time(expected[0]) == cycle) begin
        e = expected.pop_front();
        if (e.state == ST_PENDING) begin
          fail($sformatf("block %0d still pending at its output", e.seq));
        end else if (e.state == ST_ACCEPTED) begin
          open_symbols--;
          if (!valid) begin
            fail($sformatf("block %0d symbol %0d: line_est_valid low in cycle %0d", e.seq, e.symbol, cycle));
          end else begin
            compare(e, est, cycle);
          end
        end else begin
          if (valid) begin
            fail($sformatf("line_est_valid high in cycle %0d for a symbol of a dropped or unframed block", cycle));
          end else if (est != '0) begin
            fail($sformatf("line_est %h not zero for a dropped symbol in cycle %0d", est, cycle));
          end
        end
      end else if (valid) begin
        fail($sformatf("line_est_valid high in cycle %0d with no symbol due", cycle));
      end
    endfunction

    function void compare(expect_t e, logic [39:0] est, int cycle);
      logic [639:0] p;
      logic [39:0] want;
      logic [39:0] shown;
      logic [3:0] mute;
      logic [3:0] loose;
      int keep;
      int i;
      mute_state(e.seq, mute, loose);
      keep = 0;
      for (i = 0; i < models.size(); i++) begin
        if (models[i].prediction(e.seq, p) && word_fits(p[e.symbol * 40 +: 40], est, mute, loose)) begin
          keep++;
        end
      end
      if (keep == 0) begin
        void'(models[0].prediction(e.seq, p));
        want = p[e.symbol * 40 +: 40];
        shown = fext_math::mute_word(want, mute);
        for (int v = 0; v < 4; v++) begin
          if (!victim_fits(want[10 * v +: 10], est[10 * v +: 10], mute[v], loose[v])) begin
            fail_estimate($sformatf("estimate mismatch: block %0d (run block %0d), victim %0d, symbol %0d, cycle %0d: expected %0d%s got %0d", e.seq, block_number_of(e.seq), v, e.symbol, cycle, $signed(loose[v] ? want[10 * v +: 10] : shown[10 * v +: 10]), loose[v] ? " or 0 (MUTE changing)" : (mute[v] ? " (muted)" : ""), $signed(est[10 * v +: 10])));
          end
        end
        while (models.size() > 1) begin
          void'(models.pop_back());
          void'(applied.pop_back());
        end
      end else if (keep < models.size()) begin
        i = 0;
        while (i < models.size()) begin
          if (models[i].prediction(e.seq, p) && word_fits(p[e.symbol * 40 +: 40], est, mute, loose)) begin
            i++;
          end else begin
            models.delete(i);
            applied.delete(i);
          end
        end
      end
      void'(models[0].prediction(e.seq, p));
      mute_account(e.seq, p[e.symbol * 40 +: 40], est, mute, loose);
      checked++;
      if (est != '0 && nonzero == 0) begin
        $display("first nonzero estimate at the pins: block %0d (run block %0d), symbol %0d, cycle %0d", e.seq, block_number_of(e.seq), e.symbol, cycle);
      end
      nonzero += (est != '0) ? 1 : 0;
      flat_est[e.flat] = est;
      if (e.symbol == 0) begin
        if (last_in.exists(e.seq)) begin
          if (cycle - last_in[e.seq] > latency_max) begin
            latency_max = cycle - last_in[e.seq];
          end
        end
      end
      if (e.symbol == 15) begin
        foreach (models[m]) begin
          models[m].retire(e.seq);
        end
      end
    endfunction

    function int block_number_of(int seq);
      return run_number.exists(seq) ? run_number[seq] : -1;
    endfunction

    // MUTE

    // A CTRL write raised its request
    function void mute_request(logic [15:0] data, longint now);
      if (mute_writing && mute_acked) begin
        mute_settle();
      end
      mute_next = data[11:8];
      mute_changed = mute_now ^ data[11:8];
      mute_writing = 1;
      mute_acked = 0;
      mute_req_ps = now;
      old_seq = -1;
      new_seq = -1;
    endfunction

    function void mute_acknowledged(longint now);
      if (mute_writing && !mute_acked) begin
        mute_acked = 1;
        mute_ack_ps = now;
      end
    endfunction

    function void mute_settle();
      mute_now = mute_next;
      mute_writing = 0;
    endfunction

    // MUTE of the word launched at word_ps. Every word launched after the
    // acknowledge rose carries the new value. A word launched from the
    // request up to that edge may carry either, and loose marks the victims
    // whose bit changes.
    function void mute_state(int seq, output logic [3:0] mute, output logic [3:0] loose);
      if (mute_writing && mute_acked && word_ps > mute_ack_ps) begin
        if (last_ps > mute_req_ps && last_ps <= mute_ack_ps && last_seq == seq) begin
          acks_in_block++;
        end
        mute_settle();
      end
      mute = mute_now;
      loose = (mute_writing && word_ps > mute_req_ps) ? mute_changed : 4'h0;
    endfunction

    function bit victim_fits(logic [9:0] want, logic [9:0] est, bit muted, bit loose);
      if (loose) begin
        return est == want || est == '0;
      end
      return est == (muted ? 10'h0 : want);
    endfunction

    function bit word_fits(logic [39:0] want, logic [39:0] est, logic [3:0] mute, logic [3:0] loose);
      for (int v = 0; v < 4; v++) begin
        if (!victim_fits(want[10 * v +: 10], est[10 * v +: 10], mute[v], loose[v])) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Count what a checked word showed of MUTE, where the estimate is not 0
    function void mute_account(int seq, logic [39:0] want, logic [39:0] est, logic [3:0] mute, logic [3:0] loose);
      bit shows_old;
      bit shows_new;
      bit zero;
      shows_old = 0;
      shows_new = 0;
      for (int v = 0; v < 4; v++) begin
        if (want[10 * v +: 10] == '0) begin
          continue;
        end
        zero = (est[10 * v +: 10] == '0);
        if (!loose[v] && mute[v] && zero) begin
          muted_words[v]++;
        end
        if (!loose[v] && !mute[v] && est[10 * v +: 10] == want[10 * v +: 10]) begin
          open_words[v]++;
        end
        if (mute_changed[v] && zero == mute_next[v]) begin
          shows_new = 1;
        end else if (mute_changed[v]) begin
          shows_old = 1;
        end
      end
      if (loose != '0) begin
        window_words++;
        window_old += shows_old ? 1 : 0;
        window_new += shows_new ? 1 : 0;
      end

      // The first word with the new value ends the switch. It is inside a
      // block when the last word with the old value came from that block.
      if (shows_old && new_seq < 0) begin
        old_seq = seq;
      end
      if (shows_new && new_seq < 0) begin
        new_seq = seq;
        if (old_seq == seq) begin
          switches_in_block++;
        end
      end
      last_seq = seq;
      last_ps = word_ps;
    endfunction

    // Mark symbols in flight at a realignment
    function void realign(int cycle);
      foreach (expected[i]) begin
        expected[i].flagged = 1;
      end
      sync_cycle = cycle;
      shift_known = 0;
    endfunction

    // A realignment is safe when no accepted symbol is due near it
    function bit quiet_output(int cycle);
      if (delay < 0 || !shift_known) begin
        return 0;
      end
      foreach (expected[i]) begin
        if (expected[i].state != ST_DROPPED && expected[i].in_cycle + delay >= cycle - 1 && expected[i].in_cycle + delay <= cycle + 2) begin
          return 0;
        end
        if (expected[i].flagged) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit between_blocks();
      if (framer.active && !framer.complete) begin
        return 0;
      end
      return plan.size() == 0 || !plan[0].valid;
    endfunction

    function bit line_busy();
      return open_symbols > 0 || plan.size() > 0;
    endfunction

    // Register checks

    function bit frame_error_allowed(bit value, longint a, longint b);
      bit definite;
      bit possible;
      longint settle_time;
      settle_time = 64'd300000;
      definite = 0;
      possible = 0;
      foreach (frame_error_times[i]) begin
        if (frame_error_times[i] > fe_clear_hi && frame_error_times[i] + settle_time < a) begin
          definite = 1;
        end
        if (frame_error_times[i] <= b && frame_error_times[i] + settle_time >= fe_clear_lo) begin
          possible = 1;
        end
      end
      return value ? possible : !definite;
    endfunction

    function void check_read(int addr, logic [15:0] data, longint a, longint b);
      logic [45:0] found[$];
      logic [45:0] kept[$];
      int low;
      int high;
      bit ok;
      int t;
      int k;
      case (addr)
        0: begin
          ok = 0;
          foreach (models[i]) begin
            ok |= (data == 16'(models[i].ctrl_value()));
          end
          if (!ok) begin
            fail($sformatf("CTRL read %h, expected %h", data, models[0].ctrl_value()));
          end
        end
        1: begin
          ok = 0;
          foreach (models[i]) begin
            ok |= (data == 16'(models[i].freeze));
          end
          if (!ok) begin
            fail($sformatf("FREEZE read %h, expected %h", data, models[0].freeze));
          end
        end
        2: begin
          if (data != 16'(coef_sel)) begin
            fail($sformatf("COEF_SEL read %h, expected %h", data, coef_sel));
          end
        end
        3: begin
          t = (coef_sel >> 4) & 15;
          k = coef_sel & 15;
          if (t >= 12) begin
            found.push_back('0);
          end else begin
            foreach (models[i]) begin
              models[i].coef_candidates(t, k, a, b, found);
            end
          end
          holding.delete();
          foreach (found[i]) begin
            if (found[i][15:0] == data) begin
              holding.push_back(found[i]);
            end
          end
          if (holding.size() == 0) begin
            fail($sformatf("COEF0 of term %0d word %0d read %h at %0d ns, expected %h (re %0d im %0d), rounds %0d", t, k, data, b / 1000, found[0][15:0], $signed(found[0][22:0]), $signed(found[0][45:23]), models[0].rounds));
          end
        end
        4, 5: begin
          if (holding.size() == 0) begin
            return;
          end
          foreach (holding[i]) begin
            if ((addr == 4 && data == {holding[i][31:23], holding[i][22:16]}) || (addr == 5 && data == {2'b00, holding[i][45:32]})) begin
              kept.push_back(holding[i]);
            end
          end
          if (kept.size() == 0) begin
            fail($sformatf("COEF%0d read %h, expected %h", addr - 3, data, addr == 4 ? {holding[0][31:23], holding[0][22:16]} : {2'b00, holding[0][45:32]}));
          end else begin
            holding = kept;
          end
        end
        6: begin
          models[0].rounds_range(a, b, low, high);
          if (!frame_error_allowed(data[0], a, b)) begin
            fail($sformatf("STATUS FRAME_ERR read %0d", data[0]));
          end
          if (root_reset_state != 2 && data[1] != 1'(root_reset_state)) begin
            fail($sformatf("STATUS ROOT_RESET read %0d, expected %0d", data[1], root_reset_state));
          end
          if (data[2] != 1'b1) begin
            fail("STATUS READY low on an acknowledged read");
          end
          if (data[7:3] != 5'h0) begin
            fail($sformatf("STATUS reserved bits %h", data[7:3]));
          end
          ok = 0;
          for (int r = low; r <= high; r++) begin
            ok |= (data[15:8] == 8'(r));
          end
          if (!ok) begin
            fail($sformatf("STATUS rounds %0d, expected %0d..%0d", data[15:8], low, high));
          end
        end
        7: begin
          if (data != ID_VALUE) begin
            fail($sformatf("ID read %h", data));
          end
        end
        default: begin
          if (data != 16'h0) begin
            fail($sformatf("unmapped address %h read %h", addr, data));
          end
        end
      endcase
    endfunction

    function void status_cleared(logic [15:0] data, longint a, longint b);
      if (data[0]) begin
        fe_clear_lo = a;
        fe_clear_hi = b;
      end
      if (data[1] && root_reset_state != 2) begin
        root_reset_state = 0;
      end
    endfunction

    function real power_over(int first, int last);
      real sum;
      int n;
      sum = 0;
      n = 0;
      for (int b = first; b <= last; b++) begin
        if (power.exists(b)) begin
          sum += power[b];
          n += power_count[b];
        end
      end
      return (n == 0) ? 0.0 : sum / real'(n);
    endfunction
  endclass

endpackage

module fext_tb;

  import fext_bench_pkg::*;

  logic         clk_root;
  logic         clk_sync;
  logic         rst_n;
  logic [15:0]  line_dec;
  logic [31:0]  line_err;
  logic         line_in_valid;
  logic         line_block_start;
  wire  [39:0]  line_est;
  wire          line_est_valid;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [15:0]  reg_wdata;
  wire          reg_ack;
  wire  [15:0]  reg_rdata;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  fext dut (
    .clk_root         (clk_root),
    .clk_sync         (clk_sync),
    .rst_n            (rst_n),
    .line_dec         (line_dec),
    .line_err         (line_err),
    .line_in_valid    (line_in_valid),
    .line_block_start (line_block_start),
    .line_est         (line_est),
    .line_est_valid   (line_est_valid),
    .clk_reg          (clk_reg),
    .rst_reg_n        (rst_reg_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  fext_bench    bench;
  string        test_name;
  string        then_name;
  int           seed;
  real          period_ns;
  real          reg_period_ns;
  longint       root_edge;
  longint       sync_edge;
  bit           synced;
  bit           dsp_edge;
  int           dsp_cycle;
  bit           traffic_on;
  bit           sync_request;
  int           sync_phase;
  int           sync_countdown;
  int           sync_state;
  longint       reset_fall_edge;
  longint       release_edge;
  logic         cycle_valid;
  int           unknown_outputs;
  int           phase_errors;
  longint       cycle_edge;
  bit           cycle_fresh;
  longint       change_edge;
  logic [39:0]  cycle_est;
  int           syncs_done;
  int           reg_reads;
  int           reg_writes;
  int           ack_worst;
  bit           reg_abort;
  bit           in_reset;
  bit           func_clocks_off = 0;
  bit           clamp_due = 0;
  int           clamp_misses = 0;
  bit           scan_clock_on = 0;
  real          scan_period_ns = 10.0;
  longint       qtr_edge_ps = 0;
  bit           feeding = 0;

  // Root edges after the rst_n release through which the line inputs are held
  // and must be ignored. Inputs captured at the 12th edge are framed, so the
  // check stops two edges short of it.
  localparam int IGNORED_EDGES = 10;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    reg_period_ns = 20.07;
    clk_root = 0;
    clk_reg = 0;
    scan_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    forever begin
      #(period_ns / 2.0);
      clk_root = func_clocks_off ? 1'b0 : ~clk_root;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = func_clocks_off ? 1'b0 : ~clk_reg;
    end
  end

  // scan_clk runs only in the scan test
  initial begin
    forever begin
      #(scan_period_ns / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Count root edges and follow the clk_sync rule for the line clock
  initial begin
    root_edge = 0;
    sync_edge = 0;
    synced = 0;
    dsp_edge = 0;
  end

  always @(posedge clk_root) begin
    root_edge <= root_edge + 1;
    dsp_edge <= synced && (root_edge + 1 - sync_edge >= 8) && ((root_edge + 1 - sync_edge) % 4 == 0);
    if (clk_sync) begin
      sync_edge <= root_edge + 1;
      synced <= rst_n;
    end
  end

  function automatic bit next_is_dsp_edge();
    return synced && (root_edge + 1 - sync_edge >= 8) && ((root_edge + 1 - sync_edge) % 4 == 0);
  endfunction

  // Time each clk_qtr edge, which launches the word on the line outputs
  always @(posedge clk_root) begin
    if (next_is_dsp_edge()) begin
      qtr_edge_ps = now_ps();
    end
  end

  // Line side: drive after each line clock edge, sample before the next
  always @(negedge clk_root) begin
    logic v;
    logic s;
    logic [15:0] d;
    logic [31:0] e;
    if (bench != null) begin
      if (!rst_n && line_est_valid && root_edge > reset_fall_edge + 8) begin
        bench.fail("line_est_valid high during rst_n");
      end
      if (bench.open_symbols == 0 && bench.delay >= 0 && line_est_valid && rst_n) begin
        bench.fail($sformatf("line_est_valid high at %0.3f ns in line cycle %0d with no accepted symbol in flight (%0d queued)", $realtime, dsp_cycle, bench.expected.size()));
      end
      if (rst_n && synced && dsp_edge) begin
        cycle_valid = line_est_valid;
        cycle_est = line_est;
        cycle_edge = root_edge;
        change_edge = 0;
        cycle_fresh = 1;
        dsp_cycle++;
        if (sync_state == 3 && root_edge == sync_edge + 8) begin
          sync_state = 0;
        end
        if (sync_request && sync_state == 0 && bench.quiet_output(dsp_cycle) && bench.between_blocks()) begin
          sync_request = 0;
          sync_state = 1;
          sync_countdown = sync_phase;
        end
        void'(bench.drive(dsp_cycle, now_ps(), root_edge, sync_state != 0 || !traffic_on, v, s, d, e));
        line_in_valid <= v;
        line_block_start <= s;
        line_dec <= d;
        line_err <= e;
      end

      // raise clk_sync for one root edge, then wait for the first realigned edge
      if (sync_state == 1) begin
        if (sync_countdown == 0) begin
          clk_sync <= 1;
          sync_state = 2;
        end
        sync_countdown--;
      end else if (sync_state == 2) begin
        clk_sync <= 0;
        sync_state = 3;
        syncs_done++;
        bench.realign(dsp_cycle);
      end
      if (change_edge == 0 && (line_est_valid != cycle_valid || line_est != cycle_est)) begin
        change_edge = root_edge;
      end
      if (rst_n && !in_reset && $isunknown({line_est_valid, line_est})) begin
        unknown_outputs++;
        bench.errors++;
        if (unknown_outputs <= 3) begin
          $display("ERROR: line_est_valid or line_est unknown at %0.3f ns in line cycle %0d", $realtime, dsp_cycle);
        end
      end
      if (rst_n && next_is_dsp_edge()) begin
        if (cycle_fresh && sync_state == 0 && change_edge != 0) begin
          phase_errors++;
          bench.errors++;
          if (phase_errors <= 3) begin
            $display("ERROR: line outputs changed inside line cycle %0d, %0d root cycles after the clk_qtr edge that the clk_sync rule gives", dsp_cycle, change_edge - cycle_edge);
          end
        end
        bench.word_ps = qtr_edge_ps;
        bench.observe(dsp_cycle, line_est_valid, line_est, now_ps());
        cycle_fresh = 0;
      end
    end
  end

  // Hold the line outputs at 0 from one root period after rst_n falls. Whole
  // picoseconds round 888.9 ps up, so the check starts at 888 ps.
  always @(negedge rst_n) begin
    #0.888;
    clamp_due = !rst_n;
  end

  always @(posedge rst_n) begin
    clamp_due = 0;
  end

  always @(line_est or line_est_valid or clamp_due) begin
    if (bench != null && clamp_due && (line_est_valid || line_est != '0)) begin
      clamp_misses++;
      if (clamp_misses <= 3) begin
        bench.fail($sformatf("line_est_valid %0d, line_est %h at %0.3f ns, over one clk_root period into rst_n", line_est_valid, line_est, $realtime));
      end else begin
        bench.errors++;
      end
    end
  end

  // Time the acknowledge that ends a CTRL write's window
  always @(posedge reg_ack) begin
    if (bench != null) begin
      bench.mute_acknowledged(now_ps());
    end
  end

  // Register port master

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] rdata, output longint t_req, output longint t_ack, output bit done);
    int waited;
    done = 0;
    rdata = '0;
    @(negedge clk_reg);
    if (!rst_reg_n) begin
      return;
    end
    reg_req = 1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    t_req = now_ps();
    if (write && addr == 8'h00) begin
      bench.mute_request(wdata, t_req);
    end
    waited = 0;
    while (1) begin
      @(negedge clk_reg);
      if (!rst_reg_n || reg_abort) begin
        reg_req = 0;
        return;
      end
      if ($isunknown({reg_ack, reg_rdata})) begin
        bench.fail($sformatf("reg_ack or reg_rdata unknown while a request to %h is pending", addr));
      end
      if (reg_ack) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        bench.fail($sformatf("no reg_ack for address %h after 400 clk_reg cycles", addr));
        reg_req = 0;
        return;
      end
    end
    t_ack = now_ps();
    rdata = reg_rdata;
    if (waited > ack_worst && !in_reset) begin
      ack_worst = waited;
    end
    reg_req = 0;
    waited = 0;
    while (1) begin
      @(negedge clk_reg);
      if (!rst_reg_n) begin
        break;
      end
      if (!reg_ack) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        bench.fail("reg_ack stuck high after the request fell");
        break;
      end
    end
    done = 1;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    longint a;
    longint b;
    bit done;
    reg_access(0, addr, 16'h0, data, a, b, done);
    if (done) begin
      reg_reads++;
      bench.check_read(int'(addr), data, a, b);
    end
  endtask

  task automatic reg_write_checked(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    longint a;
    longint b;
    bit done;
    if (addr == 8'h00 || addr == 8'h01) begin
      bench.config_begin(int'(addr), int'(data));
    end
    reg_access(1, addr, data, unused, a, b, done);
    if (addr == 8'h00 || addr == 8'h01) begin
      bench.config_end();
    end
    if (done) begin
      reg_writes++;
      if (addr == 8'h02) begin
        bench.coef_sel = int'(data[7:0]);
      end
      if (addr == 8'h06) begin
        bench.status_cleared(data, a, b);
      end
    end
  endtask

  task automatic read_coef(input int term, input int word);
    logic [15:0] data;
    reg_write_checked(8'h02, 16'((term << 4) | word));
    reg_read(8'h03, data);
    reg_read(8'h04, data);
    reg_read(8'h05, data);
  endtask

  // Resets at their minimum lengths
  task automatic pulse_rst_n(input int extra_cycles = 0);
    real hold;
    hold = 8.0 * 4.0 * period_ns;
    if (3.0 * reg_period_ns > hold) begin
      hold = 3.0 * reg_period_ns;
    end
    hold += real'(extra_cycles) * period_ns;
    rst_n = 0;
    reset_fall_edge = root_edge;
    cycle_fresh = 0;
    in_reset = 1;
    synced = 0;
    traffic_on = 0;
    line_in_valid = 0;
    line_block_start = 0;
    sync_request = 0;
    sync_state = 0;
    bench.root_reset(now_ps());
    #(hold + 0.05);
    rst_n = 1;
    release_edge = root_edge;
  endtask

  task automatic pulse_rst_reg_n();
    reg_abort = 1;
    rst_reg_n = 0;
    #(4.0 * reg_period_ns + 0.05);
    rst_reg_n = 1;
    reg_abort = 0;
    bench.root_reset_state = 0;
  endtask

  // Pulse clk_sync once the root side is out of its two-stage reset synchronizer
  task automatic align(input int phase);
    @(negedge clk_root);
    while (root_edge < release_edge + 4) begin
      @(negedge clk_root);
    end
    repeat (phase) @(negedge clk_root);
    clk_sync = 1;
    @(negedge clk_root);
    clk_sync = 0;
    $display("clk_sync sampled at root edge %0d, %0d root edges after rst_n rose", root_edge, root_edge - release_edge);
    repeat (12) @(negedge clk_root);
    in_reset = 0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles * 4) @(posedge clk_root);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while (bench.line_busy() && guard < 200000) begin
      @(posedge clk_root);
      guard++;
    end
    repeat (40) @(posedge clk_root);
  endtask

  // Traffic helpers
  function automatic int pick_period();
    return ($urandom_range(3) == 0) ? 23 : 22;
  endfunction

  task automatic run_blocks(input int blocks, input int pattern);
    for (int b = 0; b < blocks; b++) begin
      while (bench.plan_length() > 60) begin
        @(posedge clk_root);
      end
      bench.plan_block(pick_period(), pattern < 0 ? int'($urandom_range(3)) : pattern, ODD_NONE);
    end
  endtask

  task automatic finish_bench();
    $display("nonzero estimates at the pins %0d", bench.nonzero);
    if (phase_errors > 0) begin
      $display("line outputs changed inside %0d line cycles", phase_errors);
    end
    if (unknown_outputs > 0) begin
      $display("line outputs unknown in %0d root cycles", unknown_outputs);
    end
    $display("estimates checked %0d, blocks accepted %0d, dropped %0d, framing errors %0d, register reads %0d, writes %0d, syncs %0d", bench.checked, bench.accepted_blocks, bench.dropped_blocks, bench.frame_errors, reg_reads, reg_writes, syncs_done);
    if (bench.checked == 0) begin
      bench.fail("no estimate was checked");
    end
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", bench.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Test bodies

  task automatic test_workload();
    logic [15:0] data;
    int blocks;
    int patterns[4];
    patterns = '{PAT_EVEN, PAT_BACK, PAT_FRONT, PAT_RANDOM};
    blocks = 220;
    $display("workload: %0d blocks, mixed valid patterns", blocks);
    fork
      begin
        for (int b = 0; b < blocks; b++) begin
          while (bench.plan_length() > 60) begin
            @(posedge clk_root);
          end
          bench.plan_block(($urandom_range(3) == 0) ? 23 : 22, patterns[(b / 4) % 4], ODD_NONE);
          if (b % 50 == 49) begin
            $display("workload: %0d blocks planned, %0d estimates checked", b + 1, bench.checked);
          end
        end
      end
      begin
        while (bench.plan_length() > 0 || bench.accepted_blocks < 10) begin
          read_coef(int'($urandom_range(11)), int'($urandom_range(15)));
          reg_read(8'h06, data);
        end
      end
    join
    wait_drained();
    $display("FIGURE root_cycles_per_block %0d", (bench.last_start_edge - bench.first_start_edge) / (longint'(bench.starts) - 64'sd1));
    $display("FIGURE latency_qtr_cycles %0d", bench.latency_max);
  endtask

  task automatic test_converge();
    real power_start;
    real power_end;
    int blocks;
    blocks = 256;
    reg_write_checked(8'h00, 16'h0002);
    $display("converge: step 2, leakage off, %0d blocks on a fixed coupling channel", blocks);
    for (int b = 0; b < blocks; b++) begin
      while (bench.plan_length() > 60) begin
        @(posedge clk_root);
      end
      bench.plan_block(22, b % 4, ODD_NONE);
      if (b % 64 == 63) begin
        $display("converge: %0d blocks, error power of recent blocks %0.2f", b + 1, bench.power_over(bench.run_block + b - 40, bench.run_block + b - 8));
      end
    end
    wait_drained();
    power_start = bench.power_over(bench.run_block + 4, bench.run_block + 11);
    power_end = bench.power_over(bench.run_block + blocks - 32, bench.run_block + blocks - 1);
    $display("converge: error power %0.2f at the start, %0.2f at the end", power_start, power_end);
    if (power_end * 20.0 > power_start) begin
      bench.fail($sformatf("residual error power fell by %0.1f, less than the required factor of 20", power_start / (power_end > 0.0 ? power_end : 1.0)));
    end
  endtask

  task automatic check_idle_reads();
    logic [15:0] data;
    reg_read(8'h06, data);
    for (int i = 0; i < 6; i++) begin
      read_coef(int'($urandom_range(11)), int'($urandom_range(15)));
    end
    reg_read(8'h00, data);
    reg_read(8'h07, data);
  endtask

  // Hold block starts with random symbols on the line pins from the fall of
  // rst_n until the given number of root edges after its release
  task automatic drive_through_reset(input int edges);
    #0.1;
    while (!rst_n || root_edge < release_edge + edges) begin
      line_in_valid = 1;
      line_block_start = 1;
      line_dec = 16'($urandom);
      line_err = 32'($urandom);
      @(negedge clk_root);
    end
    line_in_valid = 0;
    line_block_start = 0;
  endtask

  task automatic restart_traffic(input int blocks);
    align(int'($urandom_range(3)));
    traffic_on = 1;
    run_blocks(blocks, -1);
  endtask

  task automatic test_resets();
    logic [15:0] data;
    logic [15:0] first;
    logic [15:0] status;
    int reset_answers;
    longint a;
    longint b;
    bit done;
    int latency;

    // rst_n alone in mid-traffic, then an access in the first clk_reg cycle
    $display("resets: rst_n alone in mid-traffic, after a COEF_SEL write");
    reg_write_checked(8'h02, 16'(8'h5a + $urandom_range(15)));
    run_blocks(20, -1);
    wait_cycles(int'($urandom_range(40)));
    fork
      pulse_rst_n();
      begin
        @(posedge rst_n);
        reg_read(8'h02, data);
        reg_read(8'h00, data);
        reg_read(8'h06, data);
      end
    join
    check_idle_reads();
    restart_traffic(16);
    wait_drained();

    // rst_reg_n alone in mid-traffic, with a read pending
    $display("resets: rst_reg_n alone in mid-traffic with a coefficient read pending");
    reg_write_checked(8'h02, 16'h0013);
    run_blocks(24, -1);
    wait_cycles(60);
    fork
      begin
        reg_access(0, 8'h03, 16'h0, data, a, b, done);
      end
      begin
        @(posedge reg_req);
        @(negedge clk_reg);
        pulse_rst_reg_n();
      end
    join
    reg_read(8'h07, data);
    reg_read(8'h06, data);
    reg_read(8'h02, data);
    wait_drained();

    // both together, then accesses in the first cycle
    $display("resets: rst_n and rst_reg_n together");
    run_blocks(16, -1);
    wait_cycles(30);
    fork
      pulse_rst_n();
      pulse_rst_reg_n();
    join
    fork
      begin
        reg_read(8'h06, data);
        reg_read(8'h00, data);
      end
    join
    restart_traffic(12);
    wait_drained();

    // requests raised while the root side is held in reset get no acknowledge
    $display("resets: request during rst_n");
    fork
      pulse_rst_n();
      begin
        @(negedge clk_reg);
        reg_req = 1;
        reg_write = 0;
        reg_addr = 8'h07;
        while (!rst_n) begin
          @(negedge clk_root);
          if (reg_ack) begin
            bench.fail("reg_ack raised while rst_n held the root side in reset");
          end
        end
        while (!reg_ack) begin
          @(negedge clk_reg);
        end
        if (reg_rdata != ID_VALUE) begin
          bench.fail($sformatf("ID read across rst_n returned %h", reg_rdata));
        end
        reg_req = 0;
        while (reg_ack) begin
          @(negedge clk_reg);
        end
      end
    join
    align(int'($urandom_range(3)));

    // rst_n at each root cycle offset within two clk_reg cycles before a read acknowledge
    $display("resets: rst_n swept around a read acknowledge");
    reg_access(0, 8'h07, 16'h0, first, a, b, done);
    latency = int'((b - a) / 1000);
    reset_answers = 0;
    $display("resets: ID read acknowledged %0d ns after the request", latency);
    for (int offset = 0; offset < 46; offset++) begin
      traffic_on = 1;
      run_blocks(1, -1);
      fork
        begin
          reg_access(0, 8'h07, 16'h0, data, a, b, done);
        end
        begin
          @(posedge reg_req);
          #(real'(latency) - 45.0 + real'(offset) * period_ns);
          pulse_rst_n();
        end
      join
      if (!done) begin
        bench.fail($sformatf("ID read not completed with rst_n at offset %0d", offset));
      end else if (data == 16'h0) begin
        bench.root_reset_state = 1;
        reset_answers++;
      end else if (data != ID_VALUE) begin
        bench.fail($sformatf("ID read with rst_n at offset %0d returned %h", offset, data));
      end
      reg_read(8'h06, data);
      reg_write_checked(8'h06, 16'h0003);
      reg_read(8'h00, data);
      align(offset & 3);
    end
    $display("resets: %0d of 46 reads completed with ROOT_RESET, the rest with data", reset_answers);

    // rst_n around a write acknowledge
    $display("resets: rst_n swept around a write acknowledge");
    for (int offset = 0; offset < 46; offset += 3) begin
      fork
        begin
          reg_access(1, 8'h00, 16'h0025, data, a, b, done);
        end
        begin
          @(posedge reg_req);
          #(real'(latency) - 45.0 + real'(offset) * period_ns);
          pulse_rst_n();
        end
      join
      bench.root_reset_state = 2;
      reg_access(0, 8'h06, 16'h0, status, a, b, done);
      reg_access(0, 8'h00, 16'h0, data, a, b, done);
      if (data != 16'h0043 && (data != 16'h0025 || status[1])) begin
        bench.fail($sformatf("CTRL after a write met rst_n at offset %0d reads %h, ROOT_RESET %0d", offset, data, status[1]));
      end
      foreach (bench.models[i]) begin
        bench.models[i].write_reg(0, int'(data));
      end
      reg_write_checked(8'h06, 16'h0003);
      bench.root_reset_state = 0;
      align(offset & 3);
    end
    restart_traffic(10);
    wait_drained();
    check_idle_reads();

    // Block starts held on the line pins through rst_n must leave no trace.
    // The reset length steps through the four root phases of clk_qtr.
    $display("resets: block starts on the line through rst_n and %0d root edges past its release", IGNORED_EDGES);
    for (int phase = 0; phase < 4; phase++) begin
      run_blocks(6, -1);
      wait_cycles(int'($urandom_range(20)));
      @(negedge clk_root);
      while (!next_is_dsp_edge()) begin
        @(negedge clk_root);
      end
      fork
        pulse_rst_n(phase);
        drive_through_reset(IGNORED_EDGES);
      join
      align(phase);
      wait_cycles(30);
      reg_read(8'h06, data);
      if (data[0]) begin
        bench.fail($sformatf("FRAME_ERR set by line inputs held %0d root edges past the rst_n release (reset %0d cycles over its minimum)", IGNORED_EDGES, phase));
        reg_write_checked(8'h06, 16'h0001);
      end
      traffic_on = 1;
      run_blocks(10, -1);
      wait_drained();
    end
    $display("resets: worst acknowledge %0d clk_reg cycles", ack_worst);
  endtask

  task automatic test_regs();
    logic [15:0] data;
    logic [15:0] value;
    logic [7:0] unmapped[5];

    // reset values with the line idle
    $display("regs: reset values with the line idle");
    for (int addr = 0; addr < 8; addr++) begin
      reg_read(8'(addr), data);
    end
    unmapped = '{8'h08, 8'h10, 8'h3f, 8'h80, 8'hff};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write_checked(unmapped[i], 16'($urandom));
      reg_read(unmapped[i], data);
    end
    for (int t = 0; t < 12; t += 3) begin
      read_coef(t, int'($urandom_range(15)));
    end

    // read and write every writable register
    $display("regs: write and read back");
    for (int i = 0; i < 6; i++) begin
      value = 16'($urandom_range(255));
      reg_write_checked(8'h00, value);
      reg_read(8'h00, data);
      value = 16'($urandom_range(4095));
      reg_write_checked(8'h01, value);
      reg_read(8'h01, data);
      value = 16'($urandom_range(255));
      reg_write_checked(8'h02, value);
      reg_read(8'h02, data);
    end
    reg_write_checked(8'h03, 16'hffff);
    reg_write_checked(8'h07, 16'h1234);
    reg_read(8'h07, data);
    reg_write_checked(8'h01, 16'h0000);
    reg_write_checked(8'h00, 16'h0043);
    reg_read(8'h00, data);

    // out of range terms read 0
    reg_write_checked(8'h02, 16'h00c5);
    reg_read(8'h03, data);
    reg_read(8'h04, data);
    reg_read(8'h05, data);
    reg_write_checked(8'h02, 16'h00f0);
    reg_read(8'h03, data);

    // traffic with freeze, step and leak changes during rounds
    $display("regs: freeze, step and leak changes during rounds");
    traffic_on = 1;
    fork
      run_blocks(150, -1);
      begin
        while (bench.plan_length() > 0) begin
          case ($urandom_range(5))
            0: reg_write_checked(8'h01, 16'($urandom_range(4095)));
            1: reg_write_checked(8'h00, 16'({4'($urandom_range(6)), 4'(1 + $urandom_range(4))}));
            2: reg_read(8'h06, data);
            3: reg_read(8'h01, data);
            default: read_coef(int'($urandom_range(11)), int'($urandom_range(15)));
          endcase
        end
      end
    join
    wait_drained();

    // every coefficient word of two terms, with the line idle
    $display("regs: coefficient words with the line idle");
    for (int t = 0; t < 12; t += 6) begin
      for (int k = 0; k < 16; k++) begin
        read_coef(t + int'($urandom_range(5)), k);
      end
    end
    reg_read(8'h06, data);
    reg_write_checked(8'h06, 16'h0007);
    reg_read(8'h06, data);
  endtask

  task automatic test_framing();
    logic [15:0] data;
    int oddities[6];
    oddities = '{ODD_START2, ODD_START15, ODD_DOUBLE, ODD_SEVENTEEN, ODD_SHORT, ODD_NONE};
    traffic_on = 1;
    $display("framing: valid symbols with no block start after reset");
    bench.plan_strays(12);
    wait_drained();
    reg_read(8'h06, data);
    if (data[0]) begin
      bench.fail("FRAME_ERR set by valid symbols with no block start after reset");
      reg_write_checked(8'h06, 16'h0001);
    end

    $display("framing: faults between runs of good blocks, then valid symbols with no block start");
    for (int round = 0; round < 2; round++) begin
      foreach (oddities[i]) begin
        run_blocks(8 + int'($urandom_range(6)), -1);
        bench.plan_block(22, int'($urandom_range(3)), oddities[i]);
        bench.plan_idle(2 + int'($urandom_range(4)));
        wait_drained();
        wait_cycles(100);
        reg_read(8'h06, data);
        if (oddities[i] != ODD_NONE && !data[0]) begin
          bench.fail($sformatf("FRAME_ERR not set after fault %0d", oddities[i]));
        end
        reg_write_checked(8'h06, 16'h0001);

        // After a dropped block stray symbols are ignored. After an accepted
        // block (a doubled start ends in one) the first stray is an error.
        bench.plan_strays(6);
        wait_drained();
        wait_cycles(20);
        reg_read(8'h06, data);
        if (oddities[i] == ODD_DOUBLE || oddities[i] == ODD_NONE) begin
          if (!data[0]) begin
            bench.fail($sformatf("FRAME_ERR not set by a stray symbol after the accepted block of case %0d", oddities[i]));
          end
        end else if (data[0]) begin
          bench.fail($sformatf("FRAME_ERR set by valid symbols with no block start after fault %0d", oddities[i]));
        end
        wait_cycles(100);
        reg_write_checked(8'h06, 16'h0001);
        run_blocks(7, -1);
        wait_drained();
        reg_read(8'h06, data);
        read_coef(int'($urandom_range(11)), int'($urandom_range(15)));
      end
    end

    // Each late start comes after frames of both parities in turn, so that
    // some late blocks follow a round frame and meet its window job.
    $display("framing: late starts by 1 to 30 cycles");
    for (int late = 1; late <= 30; late++) begin
      run_blocks(2 + late % 2, -1);
      bench.plan_block(22 + late, int'($urandom_range(3)), ODD_NONE);
      run_blocks(1, -1);
      wait_drained();
      reg_read(8'h06, data);
      if (data[0]) begin
        bench.fail($sformatf("FRAME_ERR set by a block start %0d cycles late", late));
        reg_write_checked(8'h06, 16'h0001);
      end
    end

    $display("framing: line stopped after a block and restarted");
    for (int stop = 0; stop < 3; stop++) begin
      run_blocks(5 + stop, PAT_FRONT);
      bench.plan_idle(150 + 40 * stop);
      read_coef(int'($urandom_range(11)), int'($urandom_range(15)));
    end
    run_blocks(10, -1);
    wait_drained();
    reg_read(8'h06, data);
  endtask

  task automatic test_sync();
    logic [15:0] data;
    traffic_on = 1;
    $display("sync: realignment at each phase in mid-traffic");
    for (int i = 0; i < 12; i++) begin
      run_blocks(6 + int'($urandom_range(4)), PAT_FRONT);
      sync_phase = i % 4;
      sync_request = 1;
      while (sync_request) begin
        @(posedge clk_root);
      end
      run_blocks(2, -1);
      if (i % 3 == 0) begin
        read_coef(int'($urandom_range(11)), int'($urandom_range(15)));
      end
    end
    run_blocks(12, -1);
    wait_drained();
    reg_read(8'h06, data);
  endtask

  // A round frame's window job meets the next frame's DEC commands. At 4 banks
  // a next block start 34 to 40 cycles after the round block's start makes the
  // forward engine hold the window taps behind some DEC jobs. A start 41 cycles
  // after it brings the first DEC command in the second input cycle of the
  // running window job, so the engine queues it, and each later DEC command of
  // that frame queues behind the one before.
  task automatic plan_round_gap(input int gap, input int after, inout int planned);

    // plan up to an even block from block 8 on, whose frame is a round frame
    while (planned < 8 || planned % 2 != 0) begin
      run_blocks(1, -1);
      planned++;
    end

    // the round block with the late next start, then the window frame and more
    while (bench.plan_length() > 60) begin
      @(posedge clk_root);
    end
    bench.plan_block(gap, int'($urandom_range(3)), ODD_NONE);
    run_blocks(after, -1);
    planned += 1 + after;
  endtask

  task automatic test_window();
    logic [15:0] data;
    int planned;
    planned = 0;
    traffic_on = 1;
    fork
      begin
        $display("window: next block start 30 to 48 cycles after a round block's start");
        for (int gap = 30; gap <= 48; gap++) begin
          plan_round_gap(gap, 3, planned);
        end

        // Five rounds apart, so that each of the 12 terms is windowed once
        $display("window: DEC commands queued behind the window job of every term");
        for (int i = 0; i < 12; i++) begin
          plan_round_gap(41, 9, planned);
        end
        $display("window: %0d blocks planned, %0d estimates checked", planned, bench.checked);
      end
      begin
        while (bench.plan_length() > 0 || bench.accepted_blocks < 10) begin
          read_coef(int'($urandom_range(11)), int'($urandom_range(15)));
          reg_read(8'h06, data);
        end
      end
    join
    wait_drained();

    // one word of every term with the line idle
    for (int t = 0; t < 12; t++) begin
      read_coef(t, int'($urandom_range(15)));
    end
    reg_read(8'h06, data);
    if (data[0]) begin
      bench.fail("FRAME_ERR set by late block starts");
    end
  endtask

  // Register access on scan_clk, for scan mode
  task automatic scan_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] rdata);
    int waited;
    rdata = '0;
    @(negedge scan_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge scan_clk);
      waited++;
      if (waited > 400) begin
        bench.fail($sformatf("scan mode: no reg_ack for address %h after 400 scan_clk cycles", addr));
        reg_req = 0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_req = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge scan_clk);
      waited++;
      if (waited > 800) begin
        bench.fail("scan mode: reg_ack stuck high");
        return;
      end
    end
    if (write) begin
      reg_writes++;
    end else begin
      reg_reads++;
    end
  endtask

  task automatic scan_expect(input logic [7:0] addr, input logic [15:0] want);
    logic [15:0] data;
    scan_access(0, addr, 16'h0, data);
    if (data !== want) begin
      bench.fail($sformatf("scan mode: register %h read %h, expected %h", addr, data, want));
    end
  endtask

  // Register accesses with every domain on scan_clk, after a reset
  task automatic scan_registers(input logic [7:0] ctrl_value, input logic [7:0] select);
    logic [15:0] data;
    scan_expect(8'h07, ID_VALUE);
    scan_expect(8'h06, 16'h0004);
    scan_expect(8'h00, 16'h0043);
    scan_access(1, 8'h00, 16'(ctrl_value), data);
    scan_expect(8'h00, 16'(ctrl_value));
    scan_access(1, 8'h02, 16'(select), data);
    scan_expect(8'h02, 16'(select));
    scan_expect(8'h03, 16'h0000);
    scan_expect(8'h04, 16'h0000);
    scan_expect(8'h05, 16'h0000);
  endtask

  // Run the block from scan_clk with the dividers bypassed (scan_mode 1, scan_en 0)
  task automatic test_scan();
    logic [15:0] data;
    int cycle;
    int blocks;
    int spacing;
    int delay;
    int captured[$];
    int block_of[$];
    int valid_out;
    int nonzero_coef;
    int moved;
    int due;
    int block;

    // functional traffic first
    $display("scan: %0d blocks in func mode", 12);
    run_blocks(12, -1);
    wait_drained();
    read_coef(int'($urandom_range(11)), int'($urandom_range(15)));

    // stop the functional clocks low and switch every tree to scan_clk
    $display("scan: clk_root and clk_reg stopped, scan_mode 1, scan_en 0, scan_clk %0.1f ns", scan_period_ns);
    traffic_on = 0;
    func_clocks_off = 1;
    #(2.0 * reg_period_ns);
    scan_mode = 1;
    scan_en = 0;
    #(scan_period_ns);
    scan_clock_on = 1;

    // reset both sides on scan_clk
    repeat (4) @(negedge scan_clk);
    rst_n = 0;
    rst_reg_n = 0;
    repeat (40) @(negedge scan_clk);
    rst_n = 1;
    rst_reg_n = 1;
    repeat (2) @(negedge scan_clk);
    bench.root_reset(now_ps());
    $display("scan: register accesses after reset");
    scan_registers(8'h25, 8'h37);

    // Blocks in scan mode. The frame schedule is set for divided clocks, so
    // the estimates are not defined and only their valid pattern is checked.
    blocks = 12;
    spacing = 120;
    $display("scan: %0d blocks, %0d scan_clk cycles apart", blocks, spacing);
    cycle = 0;
    delay = fext_pkg::EST_DELAY_QTR;
    valid_out = 0;
    nonzero_coef = 0;
    while (cycle < blocks * spacing + delay + 40) begin
      @(negedge scan_clk);
      cycle++;

      // outputs launched at the edge of this cycle
      due = -1;
      block = -1;
      foreach (captured[i]) begin
        if (captured[i] + delay == cycle) begin
          due = i;
          block = block_of[i];
        end
      end
      if ($isunknown({line_est_valid, line_est})) begin
        bench.fail($sformatf("scan mode: line outputs unknown in cycle %0d", cycle));
      end else if (due < 0) begin
        if (line_est_valid || line_est != '0) begin
          bench.fail($sformatf("scan mode: line_est_valid %0d, line_est %h in cycle %0d with no symbol due", line_est_valid, line_est, cycle));
        end
      end else begin
        if (!line_est_valid) begin
          bench.fail($sformatf("scan mode: line_est_valid low in cycle %0d for block %0d", cycle, block));
        end
        valid_out++;
      end

      // drive the next symbol, captured at the next edge
      block = (cycle - 1) / spacing;
      if (block < blocks && (cycle - 1) % spacing < 16) begin
        line_in_valid = 1;
        line_block_start = ((cycle - 1) % spacing == 0);
        line_dec = 16'($urandom);
        line_err = 32'($urandom);
        captured.push_back(cycle + 1);
        block_of.push_back(block);
      end else begin
        line_in_valid = 0;
        line_block_start = 0;
        line_dec = 16'($urandom);
        line_err = 32'($urandom);
      end
    end
    $display("scan: %0d valid estimates", valid_out);
    if (valid_out != 16 * blocks) begin
      bench.fail($sformatf("scan mode: %0d valid estimates, expected %0d", valid_out, 16 * blocks));
    end

    // Two rounds land (frames 8 and 10). Their operands come through the
    // engines, so a term that stays 0 shows a domain that did not run.
    scan_expect(8'h06, 16'h0204);
    for (int t = 0; t < 12; t++) begin
      moved = 0;
      for (int k = 0; k < 16; k++) begin
        scan_access(1, 8'h02, 16'((t << 4) | k), data);
        scan_access(0, 8'h03, 16'h0, data);
        moved += (data != 16'h0) ? 1 : 0;
      end
      if (moved == 0) begin
        bench.fail($sformatf("scan mode: every word of term %0d still 0 after two rounds", t));
      end
      nonzero_coef += moved;
    end
    $display("scan: %0d of 192 coefficient words nonzero after the rounds", nonzero_coef);
  endtask

  // MUTE tests

  // Print a check's verdict, and count a missing outcome as a bench error
  task automatic verdict(input string name, input int errors_start, input bit ok, input string detail);
    if (ok && bench.errors == errors_start) begin
      $display("PASS %s", name);
    end else if (!ok) begin
      bench.errors++;
      $display("FAIL %s: %s", name, detail);
    end else begin
      $display("FAIL %s: %0d bench errors", name, bench.errors - errors_start);
    end
  endtask

  // Write CTRL with a new MUTE and the current step and leak
  task automatic write_mute(input logic [3:0] mute);
    reg_write_checked(8'h00, {4'h0, mute, 8'(bench.models[0].ctrl_value())});
  endtask

  function automatic logic [3:0] victims_muted(input int start[4]);
    logic [3:0] seen;
    for (int v = 0; v < 4; v++) begin
      seen[v] = bench.muted_words[v] > start[v];
    end
    return seen;
  endfunction

  function automatic logic [3:0] victims_open(input int start[4]);
    logic [3:0] seen;
    for (int v = 0; v < 4; v++) begin
      seen[v] = bench.open_words[v] > start[v];
    end
    return seen;
  endfunction

  // Plan blocks back to back until feeding is cleared
  task automatic feed_line();
    while (feeding) begin
      if (bench.plan_length() > 60) begin
        @(posedge clk_root);
      end else begin
        bench.plan_block(pick_period(), int'($urandom_range(3)), ODD_NONE);
      end
    end
  endtask

  task automatic wait_estimates(input int count);
    int target;
    int guard;
    target = bench.checked + count;
    guard = 0;
    while (bench.checked < target && guard < 100000) begin
      @(posedge clk_root);
      guard++;
    end
  endtask

  // Return to the reset settings and run until the estimates are past 0
  task automatic mute_warm_up();
    reg_write_checked(8'h00, 16'h0043);
    reg_write_checked(8'h01, 16'h0000);
    traffic_on = 1;
    run_blocks(20, -1);
  endtask

  task automatic test_mute_regs();
    logic [15:0] data;
    logic [15:0] id_after;
    logic [15:0] value;
    int errors_start;
    int wrong;

    $display("mute_regs: ID with the line idle");
    errors_start = bench.errors;
    reg_read(8'h07, data);
    reg_write_checked(8'h07, 16'h0000);
    reg_read(8'h07, id_after);
    verdict("mute_regs ID", errors_start, data == ID_VALUE && id_after == ID_VALUE, $sformatf("ID read %h, then %h after a write, expected %h", data, id_after, ID_VALUE));

    // every MUTE value, with random step, leak and unused bits
    $display("mute_regs: each MUTE value written and read back with CTRL[7:0]");
    errors_start = bench.errors;
    wrong = 0;
    for (int i = 0; i < 16; i++) begin
      value = 16'($urandom);
      value[11:8] = 4'(i);
      reg_write_checked(8'h00, value);
      reg_read(8'h00, data);
      if (data !== {4'h0, value[11:0]}) begin
        wrong++;
        $display("mute_regs: CTRL written %h read %h", value, data);
      end
    end

    // writes of the other registers leave MUTE alone
    reg_write_checked(8'h01, 16'($urandom));
    reg_write_checked(8'h02, 16'($urandom));
    reg_read(8'h00, data);
    if (data !== {4'h0, value[11:0]}) begin
      wrong++;
      $display("mute_regs: CTRL read %h after FREEZE and COEF_SEL writes, expected %h", data, {4'h0, value[11:0]});
    end
    verdict("mute_regs read-back", errors_start, wrong == 0, $sformatf("%0d of 17 CTRL reads wrong", wrong));

    // the line after the register writes
    mute_warm_up();
    wait_drained();
  endtask

  task automatic test_mute_idle();
    int errors_start;
    int windows;
    int muted_start[4];
    int open_start[4];
    logic [3:0] mask;
    logic [3:0] muted;
    logic [3:0] unmuted;

    mute_warm_up();
    wait_drained();
    for (int step = 0; step < 2; step++) begin
      mask = (step == 0) ? 4'($urandom_range(14, 1)) : 4'h0;
      $display("mute_idle: MUTE %b written with the line idle", mask);
      errors_start = bench.errors;
      windows = bench.window_words;
      muted_start = bench.muted_words;
      open_start = bench.open_words;
      write_mute(mask);
      run_blocks(8, -1);
      wait_drained();
      muted = victims_muted(muted_start);
      unmuted = victims_open(open_start);
      verdict(step == 0 ? "mute_idle set" : "mute_idle clear", errors_start, bench.window_words == windows && muted == mask && unmuted == ~mask,
        $sformatf("nonzero estimates muted for victims %b and unmuted for %b, expected %b and %b, %0d valid words during the write", muted, unmuted, mask, ~mask, bench.window_words - windows));
    end
  endtask

  task automatic test_mute_victims();
    int errors_start;
    int muted_start[4];
    int open_start[4];
    logic [3:0] mask;
    logic [3:0] muted;
    logic [3:0] unmuted;
    string name;

    mute_warm_up();
    feeding = 1;
    fork
      feed_line();
      begin
        for (int step = 0; step < 6; step++) begin
          case (step)
            4: begin
              mask = 4'hf;
              name = "mute_victims all four";
            end
            5: begin
              mask = 4'h0;
              name = "mute_victims unmuted";
            end
            default: begin
              mask = 4'(1 << step);
              name = $sformatf("mute_victims victim %0d alone", step);
            end
          endcase
          $display("mute_victims: MUTE %b in mid-traffic", mask);
          errors_start = bench.errors;
          write_mute(mask);
          muted_start = bench.muted_words;
          open_start = bench.open_words;
          wait_estimates(96);
          muted = victims_muted(muted_start);
          unmuted = victims_open(open_start);
          verdict(name, errors_start, muted == mask && unmuted == ~mask,
            $sformatf("nonzero estimates muted for victims %b and unmuted for %b, expected %b and %b", muted, unmuted, mask, ~mask));
        end
        feeding = 0;
      end
    join
    wait_drained();
  endtask

  task automatic test_mute_block();
    int errors_start;
    int writes;
    int windows;
    int olds;
    int news;
    int acks;
    int switches;
    logic [3:0] mask;

    mute_warm_up();
    writes = 24;
    $display("mute_block: %0d CTRL writes that change MUTE at random points of the blocks", writes);
    errors_start = bench.errors;
    windows = bench.window_words;
    olds = bench.window_old;
    news = bench.window_new;
    acks = bench.acks_in_block;
    switches = bench.switches_in_block;
    mask = 4'h0;
    feeding = 1;
    fork
      feed_line();
      begin
        for (int i = 0; i < writes; i++) begin
          wait_cycles(int'($urandom_range(11)));
          repeat ($urandom_range(3)) @(posedge clk_root);
          mask ^= 4'($urandom_range(15, 1));
          write_mute(mask);
        end
        write_mute(4'h0);
        wait_estimates(32);
        feeding = 0;
      end
    join
    wait_drained();
    windows = bench.window_words - windows;
    olds = bench.window_old - olds;
    news = bench.window_new - news;
    acks = bench.acks_in_block - acks;
    switches = bench.switches_in_block - switches;
    $display("mute_block: %0d valid words between request and acknowledge, %0d with the old MUTE and %0d with the new", windows, olds, news);
    $display("mute_block: %0d acknowledges and %0d switches of MUTE fell inside a block", acks, switches);
    verdict("mute_block", errors_start, olds > 0 && news > 0 && acks > 0 && switches > 0,
      $sformatf("%0d old and %0d new words in the windows, %0d acknowledges and %0d switches inside a block, each must be nonzero", olds, news, acks, switches));
  endtask

  task automatic test_mute_reset();
    logic [15:0] data;
    logic [15:0] set_value;
    int errors_start;
    int muted_start[4];
    int open_start[4];
    logic [3:0] mask;
    logic [3:0] muted;
    logic [3:0] unmuted;

    mute_warm_up();
    mask = 4'($urandom_range(15, 1));
    feeding = 1;
    fork
      feed_line();
      begin
        write_mute(mask);
        wait_estimates(32);

        // rst_reg_n leaves MUTE set
        $display("mute_reset: rst_reg_n with MUTE %b in mid-traffic", mask);
        errors_start = bench.errors;
        pulse_rst_reg_n();
        muted_start = bench.muted_words;
        open_start = bench.open_words;
        wait_estimates(64);
        reg_read(8'h00, data);
        muted = victims_muted(muted_start);
        unmuted = victims_open(open_start);
        verdict("mute_reset rst_reg_n keeps MUTE", errors_start, data[11:8] == mask && muted == mask && unmuted == ~mask,
          $sformatf("MUTE read %b, nonzero estimates muted for victims %b and unmuted for %b, expected %b", data[11:8], muted, unmuted, mask));
        reg_read(8'h00, set_value);
        wait_estimates(int'($urandom_range(40)));
        feeding = 0;
      end
    join

    // rst_n clears MUTE and every victim's estimates come back
    $display("mute_reset: rst_n with MUTE %b in mid-traffic", mask);
    errors_start = bench.errors;
    pulse_rst_n();
    reg_read(8'h00, data);
    verdict("mute_reset MUTE reads 0 after rst_n", errors_start, set_value[11:8] == mask && data == 16'h0043,
      $sformatf("CTRL read %h before rst_n and %h after, expected MUTE %b before and 0043 after", set_value, data, mask));
    errors_start = bench.errors;
    muted_start = bench.muted_words;
    open_start = bench.open_words;
    restart_traffic(24);
    wait_drained();
    muted = victims_muted(muted_start);
    unmuted = victims_open(open_start);
    verdict("mute_reset outputs resume", errors_start, muted == 4'h0 && unmuted == 4'hf,
      $sformatf("nonzero estimates muted for victims %b and unmuted for %b after rst_n", muted, unmuted));
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "converge": test_converge();
      "resets": test_resets();
      "regs": begin
        traffic_on = 0;
        test_regs();
      end
      "framing": test_framing();
      "sync": test_sync();
      "window": test_window();
      "scan": test_scan();
      "mute_regs": test_mute_regs();
      "mute_idle": test_mute_idle();
      "mute_victims": test_mute_victims();
      "mute_block": test_mute_block();
      "mute_reset": test_mute_reset();
      "mute": begin
        test_mute_regs();
        test_mute_idle();
        test_mute_victims();
        test_mute_block();
        test_mute_reset();
      end
      default: bench.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Watchdog
  initial begin
    #400000;
    if (bench != null) begin
      bench.fail("watchdog: the run did not finish in 400 us");
    end
    finish_bench();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    bench = new(fext_pkg::NUM_BANKS);
    $display("test %s, seed %0d, clk_root %0.4f ns, clk_reg %0.2f ns", test_name, seed, period_ns, reg_period_ns);
    dsp_cycle = 0;
    phase_errors = 0;
    unknown_outputs = 0;
    traffic_on = 0;
    sync_request = 0;
    sync_state = 0;
    reset_fall_edge = 0;
    syncs_done = 0;
    reg_abort = 0;
    ack_worst = 0;
    reg_reads = 0;
    reg_writes = 0;
    clk_sync = 0;
    rst_n = 1;
    rst_reg_n = 1;
    in_reset = 1;
    line_in_valid = 0;
    line_block_start = 0;
    line_dec = '0;
    line_err = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;

    // assert both resets shortly after power-up, so that each is a real falling edge
    #1.3;
    rst_n = 0;
    rst_reg_n = 0;
    #(4.0 * reg_period_ns + 1.0);
    rst_n = 1;
    rst_reg_n = 1;
    release_edge = root_edge;
    align(int'($urandom_range(3)));
    traffic_on = 1;

    run_test(test_name);

    // A second test can follow in the same run, from the state the first left
    if ($value$plusargs("then=%s", then_name)) begin
      $display("then test %s", then_name);
      run_test(then_name);
    end
    finish_bench();
  end

endmodule
