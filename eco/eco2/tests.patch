--- a/tb/fext_model.sv
+++ b/tb/fext_model.sv
@@ -215,6 +215,18 @@
       return {im, re};
     endfunction
 
+    // Line word at the pins, with the victims that MUTE selects at 0
+    static function logic [39:0] mute_word(logic [39:0] est, logic [3:0] mute);
+      logic [39:0] word;
+      word = est;
+      for (int p = 0; p < fext_math::span4; p++) begin
+        if (mute[p]) begin
+          word[10 * p +: 10] = '0;
+        end
+      end
+      return word;
+    endfunction
+
     // Window of one term: 16 taps kept
     static function void window_term(input cplx_t v[16], output cplx_t w[16]);
       cplx_t scaled[16];
@@ -391,6 +403,7 @@
     int           num_banks;
     int           step_shift;
     int           leak_shift;
+    int           mute;
     int           freeze;
     int           coef_sel;
     cplx_t        w[];
@@ -428,6 +441,7 @@
       c = new(num_banks);
       c.step_shift = step_shift;
       c.leak_shift = leak_shift;
+      c.mute = mute;
       c.freeze = freeze;
       c.coef_sel = coef_sel;
       c.w = w;
@@ -450,7 +464,7 @@
     endfunction
 
     function bit same_state(fext_model o);
-      if (o.step_shift != step_shift || o.leak_shift != leak_shift || o.freeze != freeze) begin
+      if (o.step_shift != step_shift || o.leak_shift != leak_shift || o.mute != mute || o.freeze != freeze) begin
         return 0;
       end
       if (o.rounds != rounds || o.window_pending != window_pending || o.block_number != block_number) begin
@@ -486,6 +500,7 @@
     function void reset(longint now);
       step_shift = 3;
       leak_shift = 4;
+      mute = 0;
       freeze = 0;
       coef_sel = 0;
       rounds = 0;
@@ -508,6 +523,7 @@
         0: begin
           step_shift = data & 15;
           leak_shift = (data >> 4) & 15;
+          mute = (data >> 8) & 15;
         end
         1: freeze = data & 32'hfff;
         2: coef_sel = data & 32'hff;
@@ -516,7 +532,7 @@
     endfunction
 
     function int ctrl_value();
-      return (leak_shift << 4) | step_shift;
+      return (mute << 8) | (leak_shift << 4) | step_shift;
     endfunction
 
     function cplx_t word(int t, int k);
--- a/tb/fext_tb.sv
+++ b/tb/fext_tb.sv
@@ -38,6 +38,8 @@
   localparam int ODD_SEVENTEEN = 4;
   localparam int ODD_SHORT = 5;
 
+  localparam logic [15:0] ID_VALUE = 16'hfe02;
+
   class fext_bench;
     int           errors;
     int           estimate_errors;
@@ -94,6 +96,27 @@
     int           coef_sel;
     logic [45:0]  holding[$];
 
+    // MUTE at the pins
+    logic [3:0]   mute_now;
+    logic [3:0]   mute_next;
+    logic [3:0]   mute_changed;
+    bit           mute_writing;
+    bit           mute_acked;
+    longint       mute_req_ps;
+    longint       mute_ack_ps;
+    longint       word_ps;
+    int           last_seq;
+    longint       last_ps;
+    int           old_seq;
+    int           new_seq;
+    int           muted_words[4];
+    int           open_words[4];
+    int           window_words;
+    int           window_old;
+    int           window_new;
+    int           acks_in_block;
+    int           switches_in_block;
+
     function new(int banks);
       num_banks = banks;
       if (!$value$plusargs("show=%d", max_shown)) begin
@@ -114,6 +137,18 @@
       starts = 0;
       root_reset_state = 0;
       cfg_pending = 0;
+      word_ps = 0;
+      last_seq = -1;
+      last_ps = 0;
+      foreach (muted_words[v]) begin
+        muted_words[v] = 0;
+        open_words[v] = 0;
+      end
+      window_words = 0;
+      window_old = 0;
+      window_new = 0;
+      acks_in_block = 0;
+      switches_in_block = 0;
       framer = new();
       make_coupling();
       root_reset(0);
@@ -182,6 +217,13 @@
       frame_error_times.delete();
       fe_clear_lo = now;
       fe_clear_hi = now;
+
+      // rst_n clears MUTE and drops a CTRL write in flight
+      mute_now = '0;
+      mute_next = '0;
+      mute_changed = '0;
+      mute_writing = 0;
+      mute_acked = 0;
     endfunction
 
     // Traffic plans
@@ -595,20 +637,25 @@
     function void compare(expect_t e, logic [39:0] est, int cycle);
       logic [639:0] p;
       logic [39:0] want;
+      logic [39:0] shown;
+      logic [3:0] mute;
+      logic [3:0] loose;
       int keep;
       int i;
+      mute_state(e.seq, mute, loose);
       keep = 0;
       for (i = 0; i < models.size(); i++) begin
-        if (models[i].prediction(e.seq, p) && p[e.symbol * 40 +: 40] == est) begin
+        if (models[i].prediction(e.seq, p) && word_fits(p[e.symbol * 40 +: 40], est, mute, loose)) begin
           keep++;
         end
       end
       if (keep == 0) begin
         void'(models[0].prediction(e.seq, p));
         want = p[e.symbol * 40 +: 40];
+        shown = fext_math::mute_word(want, mute);
         for (int v = 0; v < 4; v++) begin
-          if (want[10 * v +: 10] != est[10 * v +: 10]) begin
-            fail_estimate($sformatf("estimate mismatch: block %0d (run block %0d), victim %0d, symbol %0d, cycle %0d: expected %0d got %0d", e.seq, block_number_of(e.seq), v, e.symbol, cycle, $signed(want[10 * v +: 10]), $signed(est[10 * v +: 10])));
+          if (!victim_fits(want[10 * v +: 10], est[10 * v +: 10], mute[v], loose[v])) begin
+            fail_estimate($sformatf("estimate mismatch: block %0d (run block %0d), victim %0d, symbol %0d, cycle %0d: expected %0d%s got %0d", e.seq, block_number_of(e.seq), v, e.symbol, cycle, $signed(loose[v] ? want[10 * v +: 10] : shown[10 * v +: 10]), loose[v] ? " or 0 (MUTE changing)" : (mute[v] ? " (muted)" : ""), $signed(est[10 * v +: 10])));
           end
         end
         while (models.size() > 1) begin
@@ -618,7 +665,7 @@
       end else if (keep < models.size()) begin
         i = 0;
         while (i < models.size()) begin
-          if (models[i].prediction(e.seq, p) && p[e.symbol * 40 +: 40] == est) begin
+          if (models[i].prediction(e.seq, p) && word_fits(p[e.symbol * 40 +: 40], est, mute, loose)) begin
             i++;
           end else begin
             models.delete(i);
@@ -626,6 +673,8 @@
           end
         end
       end
+      void'(models[0].prediction(e.seq, p));
+      mute_account(e.seq, p[e.symbol * 40 +: 40], est, mute, loose);
       checked++;
       if (est != '0 && nonzero == 0) begin
         $display("first nonzero estimate at the pins: block %0d (run block %0d), symbol %0d, cycle %0d", e.seq, block_number_of(e.seq), e.symbol, cycle);
@@ -650,6 +699,110 @@
       return run_number.exists(seq) ? run_number[seq] : -1;
     endfunction
 
+    // MUTE
+
+    // A CTRL write raised its request
+    function void mute_request(logic [15:0] data, longint now);
+      if (mute_writing && mute_acked) begin
+        mute_settle();
+      end
+      mute_next = data[11:8];
+      mute_changed = mute_now ^ data[11:8];
+      mute_writing = 1;
+      mute_acked = 0;
+      mute_req_ps = now;
+      old_seq = -1;
+      new_seq = -1;
+    endfunction
+
+    function void mute_acknowledged(longint now);
+      if (mute_writing && !mute_acked) begin
+        mute_acked = 1;
+        mute_ack_ps = now;
+      end
+    endfunction
+
+    function void mute_settle();
+      mute_now = mute_next;
+      mute_writing = 0;
+    endfunction
+
+    // MUTE of the word launched at word_ps. Every word launched after the
+    // acknowledge rose carries the new value. A word launched from the
+    // request up to that edge may carry either, and loose marks the victims
+    // whose bit changes.
+    function void mute_state(int seq, output logic [3:0] mute, output logic [3:0] loose);
+      if (mute_writing && mute_acked && word_ps > mute_ack_ps) begin
+        if (last_ps > mute_req_ps && last_ps <= mute_ack_ps && last_seq == seq) begin
+          acks_in_block++;
+        end
+        mute_settle();
+      end
+      mute = mute_now;
+      loose = (mute_writing && word_ps > mute_req_ps) ? mute_changed : 4'h0;
+    endfunction
+
+    function bit victim_fits(logic [9:0] want, logic [9:0] est, bit muted, bit loose);
+      if (loose) begin
+        return est == want || est == '0;
+      end
+      return est == (muted ? 10'h0 : want);
+    endfunction
+
+    function bit word_fits(logic [39:0] want, logic [39:0] est, logic [3:0] mute, logic [3:0] loose);
+      for (int v = 0; v < 4; v++) begin
+        if (!victim_fits(want[10 * v +: 10], est[10 * v +: 10], mute[v], loose[v])) begin
+          return 0;
+        end
+      end
+      return 1;
+    endfunction
+
+    // Count what a checked word showed of MUTE, where the estimate is not 0
+    function void mute_account(int seq, logic [39:0] want, logic [39:0] est, logic [3:0] mute, logic [3:0] loose);
+      bit shows_old;
+      bit shows_new;
+      bit zero;
+      shows_old = 0;
+      shows_new = 0;
+      for (int v = 0; v < 4; v++) begin
+        if (want[10 * v +: 10] == '0) begin
+          continue;
+        end
+        zero = (est[10 * v +: 10] == '0);
+        if (!loose[v] && mute[v] && zero) begin
+          muted_words[v]++;
+        end
+        if (!loose[v] && !mute[v] && est[10 * v +: 10] == want[10 * v +: 10]) begin
+          open_words[v]++;
+        end
+        if (mute_changed[v] && zero == mute_next[v]) begin
+          shows_new = 1;
+        end else if (mute_changed[v]) begin
+          shows_old = 1;
+        end
+      end
+      if (loose != '0) begin
+        window_words++;
+        window_old += shows_old ? 1 : 0;
+        window_new += shows_new ? 1 : 0;
+      end
+
+      // The first word with the new value ends the switch. It is inside a
+      // block when the last word with the old value came from that block.
+      if (shows_old && new_seq < 0) begin
+        old_seq = seq;
+      end
+      if (shows_new && new_seq < 0) begin
+        new_seq = seq;
+        if (old_seq == seq) begin
+          switches_in_block++;
+        end
+      end
+      last_seq = seq;
+      last_ps = word_ps;
+    endfunction
+
     // Mark symbols in flight at a realignment
     function void realign(int cycle);
       foreach (expected[i]) begin
@@ -796,7 +949,7 @@
           end
         end
         7: begin
-          if (data != 16'hfe01) begin
+          if (data != ID_VALUE) begin
             fail($sformatf("ID read %h", data));
           end
         end
@@ -889,6 +1042,7 @@
 
   fext_bench    bench;
   string        test_name;
+  string        then_name;
   int           seed;
   real          period_ns;
   real          reg_period_ns;
@@ -922,6 +1076,8 @@
   int           clamp_misses = 0;
   bit           scan_clock_on = 0;
   real          scan_period_ns = 10.0;
+  longint       qtr_edge_ps = 0;
+  bit           feeding = 0;
 
   // Root edges after the rst_n release through which the line inputs are held
   // and must be ignored. Inputs captured at the 12th edge are framed, so the
@@ -987,6 +1143,13 @@
     return synced && (root_edge + 1 - sync_edge >= 8) && ((root_edge + 1 - sync_edge) % 4 == 0);
   endfunction
 
+  // Time each clk_qtr edge, which launches the word on the line outputs
+  always @(posedge clk_root) begin
+    if (next_is_dsp_edge()) begin
+      qtr_edge_ps = now_ps();
+    end
+  end
+
   // Line side: drive after each line clock edge, sample before the next
   always @(negedge clk_root) begin
     logic v;
@@ -1053,6 +1216,7 @@
             $display("ERROR: line outputs changed inside line cycle %0d, %0d root cycles after the clk_qtr edge that the clk_sync rule gives", dsp_cycle, change_edge - cycle_edge);
           end
         end
+        bench.word_ps = qtr_edge_ps;
         bench.observe(dsp_cycle, line_est_valid, line_est, now_ps());
         cycle_fresh = 0;
       end
@@ -1081,6 +1245,13 @@
     end
   end
 
+  // Time the acknowledge that ends a CTRL write's window
+  always @(posedge reg_ack) begin
+    if (bench != null) begin
+      bench.mute_acknowledged(now_ps());
+    end
+  end
+
   // Register port master
 
   task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata, output logic [15:0] rdata, output longint t_req, output longint t_ack, output bit done);
@@ -1096,6 +1267,9 @@
     reg_addr = addr;
     reg_wdata = wdata;
     t_req = now_ps();
+    if (write && addr == 8'h00) begin
+      bench.mute_request(wdata, t_req);
+    end
     waited = 0;
     while (1) begin
       @(negedge clk_reg);
@@ -1451,7 +1625,7 @@
         while (!reg_ack) begin
           @(negedge clk_reg);
         end
-        if (reg_rdata != 16'hfe01) begin
+        if (reg_rdata != ID_VALUE) begin
           bench.fail($sformatf("ID read across rst_n returned %h", reg_rdata));
         end
         reg_req = 0;
@@ -1486,7 +1660,7 @@
       end else if (data == 16'h0) begin
         bench.root_reset_state = 1;
         reset_answers++;
-      end else if (data != 16'hfe01) begin
+      end else if (data != ID_VALUE) begin
         bench.fail($sformatf("ID read with rst_n at offset %0d returned %h", offset, data));
       end
       reg_read(8'h06, data);
@@ -1838,7 +2012,7 @@
   // Register accesses with every domain on scan_clk, after a reset
   task automatic scan_registers(input logic [7:0] ctrl_value, input logic [7:0] select);
     logic [15:0] data;
-    scan_expect(8'h07, 16'hfe01);
+    scan_expect(8'h07, ID_VALUE);
     scan_expect(8'h06, 16'h0004);
     scan_expect(8'h00, 16'h0043);
     scan_access(1, 8'h00, 16'(ctrl_value), data);
@@ -1967,6 +2141,320 @@
     $display("scan: %0d of 192 coefficient words nonzero after the rounds", nonzero_coef);
   endtask
 
+  // MUTE tests
+
+  // Print a check's verdict, and count a missing outcome as a bench error
+  task automatic verdict(input string name, input int errors_start, input bit ok, input string detail);
+    if (ok && bench.errors == errors_start) begin
+      $display("PASS %s", name);
+    end else if (!ok) begin
+      bench.errors++;
+      $display("FAIL %s: %s", name, detail);
+    end else begin
+      $display("FAIL %s: %0d bench errors", name, bench.errors - errors_start);
+    end
+  endtask
+
+  // Write CTRL with a new MUTE and the current step and leak
+  task automatic write_mute(input logic [3:0] mute);
+    reg_write_checked(8'h00, {4'h0, mute, 8'(bench.models[0].ctrl_value())});
+  endtask
+
+  function automatic logic [3:0] victims_muted(input int start[4]);
+    logic [3:0] seen;
+    for (int v = 0; v < 4; v++) begin
+      seen[v] = bench.muted_words[v] > start[v];
+    end
+    return seen;
+  endfunction
+
+  function automatic logic [3:0] victims_open(input int start[4]);
+    logic [3:0] seen;
+    for (int v = 0; v < 4; v++) begin
+      seen[v] = bench.open_words[v] > start[v];
+    end
+    return seen;
+  endfunction
+
+  // Plan blocks back to back until feeding is cleared
+  task automatic feed_line();
+    while (feeding) begin
+      if (bench.plan_length() > 60) begin
+        @(posedge clk_root);
+      end else begin
+        bench.plan_block(pick_period(), int'($urandom_range(3)), ODD_NONE);
+      end
+    end
+  endtask
+
+  task automatic wait_estimates(input int count);
+    int target;
+    int guard;
+    target = bench.checked + count;
+    guard = 0;
+    while (bench.checked < target && guard < 100000) begin
+      @(posedge clk_root);
+      guard++;
+    end
+  endtask
+
+  // Return to the reset settings and run until the estimates are past 0
+  task automatic mute_warm_up();
+    reg_write_checked(8'h00, 16'h0043);
+    reg_write_checked(8'h01, 16'h0000);
+    traffic_on = 1;
+    run_blocks(20, -1);
+  endtask
+
+  task automatic test_mute_regs();
+    logic [15:0] data;
+    logic [15:0] id_after;
+    logic [15:0] value;
+    int errors_start;
+    int wrong;
+
+    $display("mute_regs: ID with the line idle");
+    errors_start = bench.errors;
+    reg_read(8'h07, data);
+    reg_write_checked(8'h07, 16'h0000);
+    reg_read(8'h07, id_after);
+    verdict("mute_regs ID", errors_start, data == ID_VALUE && id_after == ID_VALUE, $sformatf("ID read %h, then %h after a write, expected %h", data, id_after, ID_VALUE));
+
+    // every MUTE value, with random step, leak and unused bits
+    $display("mute_regs: each MUTE value written and read back with CTRL[7:0]");
+    errors_start = bench.errors;
+    wrong = 0;
+    for (int i = 0; i < 16; i++) begin
+      value = 16'($urandom);
+      value[11:8] = 4'(i);
+      reg_write_checked(8'h00, value);
+      reg_read(8'h00, data);
+      if (data !== {4'h0, value[11:0]}) begin
+        wrong++;
+        $display("mute_regs: CTRL written %h read %h", value, data);
+      end
+    end
+
+    // writes of the other registers leave MUTE alone
+    reg_write_checked(8'h01, 16'($urandom));
+    reg_write_checked(8'h02, 16'($urandom));
+    reg_read(8'h00, data);
+    if (data !== {4'h0, value[11:0]}) begin
+      wrong++;
+      $display("mute_regs: CTRL read %h after FREEZE and COEF_SEL writes, expected %h", data, {4'h0, value[11:0]});
+    end
+    verdict("mute_regs read-back", errors_start, wrong == 0, $sformatf("%0d of 17 CTRL reads wrong", wrong));
+
+    // the line after the register writes
+    mute_warm_up();
+    wait_drained();
+  endtask
+
+  task automatic test_mute_idle();
+    int errors_start;
+    int windows;
+    int muted_start[4];
+    int open_start[4];
+    logic [3:0] mask;
+    logic [3:0] muted;
+    logic [3:0] unmuted;
+
+    mute_warm_up();
+    wait_drained();
+    for (int step = 0; step < 2; step++) begin
+      mask = (step == 0) ? 4'($urandom_range(14, 1)) : 4'h0;
+      $display("mute_idle: MUTE %b written with the line idle", mask);
+      errors_start = bench.errors;
+      windows = bench.window_words;
+      muted_start = bench.muted_words;
+      open_start = bench.open_words;
+      write_mute(mask);
+      run_blocks(8, -1);
+      wait_drained();
+      muted = victims_muted(muted_start);
+      unmuted = victims_open(open_start);
+      verdict(step == 0 ? "mute_idle set" : "mute_idle clear", errors_start, bench.window_words == windows && muted == mask && unmuted == ~mask,
+        $sformatf("nonzero estimates muted for victims %b and unmuted for %b, expected %b and %b, %0d valid words during the write", muted, unmuted, mask, ~mask, bench.window_words - windows));
+    end
+  endtask
+
+  task automatic test_mute_victims();
+    int errors_start;
+    int muted_start[4];
+    int open_start[4];
+    logic [3:0] mask;
+    logic [3:0] muted;
+    logic [3:0] unmuted;
+    string name;
+
+    mute_warm_up();
+    feeding = 1;
+    fork
+      feed_line();
+      begin
+        for (int step = 0; step < 6; step++) begin
+          case (step)
+            4: begin
+              mask = 4'hf;
+              name = "mute_victims all four";
+            end
+            5: begin
+              mask = 4'h0;
+              name = "mute_victims unmuted";
+            end
+            default: begin
+              mask = 4'(1 << step);
+              name = $sformatf("mute_victims victim %0d alone", step);
+            end
+          endcase
+          $display("mute_victims: MUTE %b in mid-traffic", mask);
+          errors_start = bench.errors;
+          write_mute(mask);
+          muted_start = bench.muted_words;
+          open_start = bench.open_words;
+          wait_estimates(96);
+          muted = victims_muted(muted_start);
+          unmuted = victims_open(open_start);
+          verdict(name, errors_start, muted == mask && unmuted == ~mask,
+            $sformatf("nonzero estimates muted for victims %b and unmuted for %b, expected %b and %b", muted, unmuted, mask, ~mask));
+        end
+        feeding = 0;
+      end
+    join
+    wait_drained();
+  endtask
+
+  task automatic test_mute_block();
+    int errors_start;
+    int writes;
+    int windows;
+    int olds;
+    int news;
+    int acks;
+    int switches;
+    logic [3:0] mask;
+
+    mute_warm_up();
+    writes = 24;
+    $display("mute_block: %0d CTRL writes that change MUTE at random points of the blocks", writes);
+    errors_start = bench.errors;
+    windows = bench.window_words;
+    olds = bench.window_old;
+    news = bench.window_new;
+    acks = bench.acks_in_block;
+    switches = bench.switches_in_block;
+    mask = 4'h0;
+    feeding = 1;
+    fork
+      feed_line();
+      begin
+        for (int i = 0; i < writes; i++) begin
+          wait_cycles(int'($urandom_range(11)));
+          repeat ($urandom_range(3)) @(posedge clk_root);
+          mask ^= 4'($urandom_range(15, 1));
+          write_mute(mask);
+        end
+        write_mute(4'h0);
+        wait_estimates(32);
+        feeding = 0;
+      end
+    join
+    wait_drained();
+    windows = bench.window_words - windows;
+    olds = bench.window_old - olds;
+    news = bench.window_new - news;
+    acks = bench.acks_in_block - acks;
+    switches = bench.switches_in_block - switches;
+    $display("mute_block: %0d valid words between request and acknowledge, %0d with the old MUTE and %0d with the new", windows, olds, news);
+    $display("mute_block: %0d acknowledges and %0d switches of MUTE fell inside a block", acks, switches);
+    verdict("mute_block", errors_start, olds > 0 && news > 0 && acks > 0 && switches > 0,
+      $sformatf("%0d old and %0d new words in the windows, %0d acknowledges and %0d switches inside a block, each must be nonzero", olds, news, acks, switches));
+  endtask
+
+  task automatic test_mute_reset();
+    logic [15:0] data;
+    logic [15:0] set_value;
+    int errors_start;
+    int muted_start[4];
+    int open_start[4];
+    logic [3:0] mask;
+    logic [3:0] muted;
+    logic [3:0] unmuted;
+
+    mute_warm_up();
+    mask = 4'($urandom_range(15, 1));
+    feeding = 1;
+    fork
+      feed_line();
+      begin
+        write_mute(mask);
+        wait_estimates(32);
+
+        // rst_reg_n leaves MUTE set
+        $display("mute_reset: rst_reg_n with MUTE %b in mid-traffic", mask);
+        errors_start = bench.errors;
+        pulse_rst_reg_n();
+        muted_start = bench.muted_words;
+        open_start = bench.open_words;
+        wait_estimates(64);
+        reg_read(8'h00, data);
+        muted = victims_muted(muted_start);
+        unmuted = victims_open(open_start);
+        verdict("mute_reset rst_reg_n keeps MUTE", errors_start, data[11:8] == mask && muted == mask && unmuted == ~mask,
+          $sformatf("MUTE read %b, nonzero estimates muted for victims %b and unmuted for %b, expected %b", data[11:8], muted, unmuted, mask));
+        reg_read(8'h00, set_value);
+        wait_estimates(int'($urandom_range(40)));
+        feeding = 0;
+      end
+    join
+
+    // rst_n clears MUTE and every victim's estimates come back
+    $display("mute_reset: rst_n with MUTE %b in mid-traffic", mask);
+    errors_start = bench.errors;
+    pulse_rst_n();
+    reg_read(8'h00, data);
+    verdict("mute_reset MUTE reads 0 after rst_n", errors_start, set_value[11:8] == mask && data == 16'h0043,
+      $sformatf("CTRL read %h before rst_n and %h after, expected MUTE %b before and 0043 after", set_value, data, mask));
+    errors_start = bench.errors;
+    muted_start = bench.muted_words;
+    open_start = bench.open_words;
+    restart_traffic(24);
+    wait_drained();
+    muted = victims_muted(muted_start);
+    unmuted = victims_open(open_start);
+    verdict("mute_reset outputs resume", errors_start, muted == 4'h0 && unmuted == 4'hf,
+      $sformatf("nonzero estimates muted for victims %b and unmuted for %b after rst_n", muted, unmuted));
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "converge": test_converge();
+      "resets": test_resets();
+      "regs": begin
+        traffic_on = 0;
+        test_regs();
+      end
+      "framing": test_framing();
+      "sync": test_sync();
+      "window": test_window();
+      "scan": test_scan();
+      "mute_regs": test_mute_regs();
+      "mute_idle": test_mute_idle();
+      "mute_victims": test_mute_victims();
+      "mute_block": test_mute_block();
+      "mute_reset": test_mute_reset();
+      "mute": begin
+        test_mute_regs();
+        test_mute_idle();
+        test_mute_victims();
+        test_mute_block();
+        test_mute_reset();
+      end
+      default: bench.fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   // Watchdog
   initial begin
     #400000;
@@ -2022,20 +2510,13 @@
     align(int'($urandom_range(3)));
     traffic_on = 1;
 
-    case (test_name)
-      "workload": test_workload();
-      "converge": test_converge();
-      "resets": test_resets();
-      "regs": begin
-        traffic_on = 0;
-        test_regs();
-      end
-      "framing": test_framing();
-      "sync": test_sync();
-      "window": test_window();
-      "scan": test_scan();
-      default: bench.fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // A second test can follow in the same run, from the state the first left
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("then test %s", then_name);
+      run_test(then_name);
+    end
     finish_bench();
   end
 
--- a/tests/fourstate_tb.sv
+++ b/tests/fourstate_tb.sv
@@ -327,7 +327,7 @@
     for (int i = 0; i < SIGNALS; i++) begin
       record(names[i], unknown_cycles[i] == 0, $sformatf("unknown or floating in %0d root cycles", unknown_cycles[i]));
     end
-    record("ID read", id === 16'hfe01, $sformatf("returned %h", id));
+    record("ID read", id === 16'hfe02, $sformatf("returned %h", id));
     record("line outputs 0 in reset", clamp_misses == 0, $sformatf("not 0 at %0d changes from %0.0f ps after rst_n fell", clamp_misses, CLAMP_NS * 1000.0));
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
