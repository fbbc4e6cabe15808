// Register port through rst_n
`timescale 1ns / 1ps

module port_reset_tb;

  // clocks
  localparam real REG_NS = 20.0;
  localparam real FIRST_EDGE_NS = 10.0;
  localparam real ROOT_NS = 0.8889;

  // bounds of the rule, in clk_reg cycles
  localparam int ACK_CYCLES = 8;
  localparam int HELD_CYCLES = 13;
  localparam int CLEAR_CYCLES = 40;

  // registers and values
  localparam logic [7:0]  ADDR_CTRL = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h06;
  localparam logic [7:0]  ADDR_ID = 8'h07;
  localparam logic [15:0] CTRL_RESET = 16'h0043;
  localparam logic [15:0] CTRL_WRITTEN = 16'h0F25;
  localparam logic [15:0] ID_VALUE = 16'hFE02;
  localparam logic [15:0] ROOT_RESET = 16'h0002;
  localparam logic [15:0] READY = 16'h0004;
  // The unit ties the round count to 0xA5 and the framing error to 0.
  localparam logic [15:0] STATUS_IDLE = 16'hA500 | READY;

  // scenario grid
  localparam int ACCESSES = 3;
  localparam int FIRST_OFFSET = -9;
  localparam int LAST_OFFSET = 3;
  localparam int LEAD_EDGES = 11;
  localparam int FALL_STEP_PS = 20;
  localparam int FALL_LAST_PS = 600;
  localparam int MID_FALLS = 3;
  localparam real LOW_NS [2] = '{60.0, 250.0};

  // failure kinds
  typedef enum int {
    HANG, LATE_ACK, EXTRA_ACK, STALE, MOVED, WRONG_DATA, WRONG_EDGE, ACK_FALL,
    WRONG_ROOT_RESET, WRONG_STATUS, WRITE_EFFECT, SETUP, KINDS
  } kind_t;
  localparam string KIND_NAMES [KINDS] = '{
    "hang", "late ack", "extra ack", "stale data", "data changed under ack", "wrong data",
    "wrong edge", "ack fall", "wrong ROOT_RESET", "wrong STATUS", "write effect", "setup access"
  };

  logic        clk_root;
  logic        clk_reg;
  logic        rst_n;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  wire         reg_ack;
  wire  [15:0] reg_rdata;
  wire         rst_root;
  logic        clear_done;

  port_unit dut (
    .clk_root   (clk_root),
    .clk_reg    (clk_reg),
    .rst_n      (rst_n),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .rst_root   (rst_root),
    .clear_done (clear_done)
  );

  function automatic real edge_time(int index);
    return FIRST_EDGE_NS + index * REG_NS;
  endfunction

  // index of the last clk_reg edge at or before time t
  function automatic int edge_at(real t);
    return $floor((t - FIRST_EDGE_NS) / REG_NS + 1.0e-6);
  endfunction

  // run clk_reg
  initial begin
    clk_reg = 1'b0;
    #(FIRST_EDGE_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_NS / 2);
      clk_reg = 1'b0;
      #(REG_NS / 2);
    end
  end

  // run clk_root from an origin that each scenario moves on by a drawn amount
  real root_origin = 0.3;
  longint root_halves = 0;

  initial begin
    clk_root = 1'b0;
    forever begin
      root_halves++;
      #(root_origin + root_halves * ROOT_NS / 2 - $realtime);
      clk_root = !clk_root;
    end
  end

  // stand in for the banks' clear after the root reset
  int clear_count;

  always @(posedge clk_root) begin
    if (rst_root !== 1'b0) begin
      clear_count <= 0;
      clear_done  <= 1'b0;
    end else if (clear_count < CLEAR_CYCLES) begin
      clear_count <= clear_count + 1;
    end else begin
      clear_done <= 1'b1;
    end
  end

  // watch the port 1 ns after every clk_reg edge
  // The host moves its inputs 2 ns after an edge, so every watch sees the
  // outputs of the edge and the request that the edge sampled.
  bit          busy;
  int          rises;
  int          rise_edge;
  logic [15:0] rise_data;
  bit          moved;
  int          moved_edge;
  logic [15:0] moved_data;
  bit          fall_wrong;
  int          fall_wrong_edge;
  int          stray_acks;
  logic        ack_before = 1'b0;
  logic [15:0] data_before;

  always @(posedge clk_reg) begin
    automatic int index = edge_at($realtime);
    automatic logic req_sampled = reg_req;
    #1;
    if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
      rises++;
      if (rises == 1) begin
        rise_edge = index;
        rise_data = reg_rdata;
      end
      if (!busy) begin
        stray_acks++;
      end
    end
    if (reg_ack === 1'b1 && ack_before === 1'b1 && reg_rdata !== data_before && !moved) begin
      moved = 1'b1;
      moved_edge = index;
      moved_data = reg_rdata;
    end
    if (ack_before === 1'b1 && (reg_ack !== req_sampled) && !fall_wrong) begin
      fall_wrong = 1'b1;
      fall_wrong_edge = index;
    end
    ack_before = reg_ack;
    data_before = reg_rdata;
  end

  task automatic watch_start();
    rises = 0;
    moved = 1'b0;
    fall_wrong = 1'b0;
  endtask

  // wait until 2 ns after clk_reg edge index
  task automatic at_edge(int index);
    if (edge_time(index) + 2.0 > $realtime) begin
      #(edge_time(index) + 2.0 - $realtime);
    end
  endtask

  // run one handshake as the host
  typedef struct {
    int          first;
    bit          acked;
    int          edge_index;
    logic [15:0] data;
    int          rises;
    bit          moved;
    int          moved_edge;
    logic [15:0] moved_data;
    bit          fall_wrong;
    int          fall_wrong_edge;
    bit          stuck;
  } handshake_t;

  int host_edge;

  task automatic handshake(input logic write, input logic [7:0] addr, input logic [15:0] wdata,
                           input int raise_edge, input int last_edge, output handshake_t seen);
    int index = raise_edge;

    // raise the request
    at_edge(index);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    busy      = 1'b1;
    watch_start();
    seen.first = index + 1;

    // wait for the acknowledge
    while (rises == 0 && index < last_edge) begin
      index++;
      at_edge(index);
    end
    seen.acked = rises > 0;
    seen.edge_index = rise_edge;
    seen.data = rise_data;
    reg_req = 1'b0;

    // wait for its fall, then watch for a late one
    seen.stuck = 1'b0;
    if (seen.acked) begin
      for (int wait_edges = 0; reg_ack !== 1'b0; wait_edges++) begin
        if (wait_edges == 4) begin
          seen.stuck = 1'b1;
          break;
        end
        index++;
        at_edge(index);
      end
    end
    index += 3;
    at_edge(index);

    seen.rises = rises;
    seen.moved = moved;
    seen.moved_edge = moved_edge;
    seen.moved_data = moved_data;
    seen.fall_wrong = fall_wrong;
    seen.fall_wrong_edge = fall_wrong_edge;
    busy = 1'b0;
    host_edge = index;
  endtask

  // make an access outside the reset, which must complete normally
  bit setup_failed;
  string setup_note;

  task automatic transfer(input logic write, input logic [7:0] addr, input logic [15:0] wdata,
                        input int bound, output logic [15:0] data);
    handshake_t seen;
    handshake(write, addr, wdata, host_edge, host_edge + 1 + bound, seen);
    data = seen.data;
    if (!seen.acked || seen.rises != 1 || seen.moved || seen.fall_wrong || seen.stuck) begin
      if (!setup_failed) begin
        setup_note = $sformatf("%s of 0x%02h: acked %0b, %0d rises, data moved %0b, fall wrong %0b",
                               write ? "write" : "read", addr, seen.acked, seen.rises, seen.moved,
                               seen.fall_wrong || seen.stuck);
      end
      setup_failed = 1'b1;
      data = 'x;
    end
  endtask

  // reset both sides and wait for READY
  task automatic reset_all();
    at_edge(host_edge);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    host_edge += 5;
    at_edge(host_edge);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    host_edge += 16;
  endtask

  // scenario record
  typedef struct {
    int          access;
    int          offset;
    int          fall_ps;
    int          low;
    int          epoch;
    int          fall_edge;
    real         fall_time;
    real         rise_time;
    int          late_edges;
    handshake_t  seen;
    logic [15:0] status;
    logic [15:0] ctrl;
    logic [15:0] previous;
    int          strays;
    string       setup;
  } scenario_t;

  function automatic string relative(int index, int fall_edge);
    if (index == fall_edge) return "e";
    return $sformatf("e%s%0d", index > fall_edge ? "+" : "-", index > fall_edge ? index - fall_edge : fall_edge - index);
  endfunction

  function automatic string access_name(int access);
    case (access)
      0: return "ID read";
      1: return "STATUS read";
      default: return "CTRL write";
    endcase
  endfunction

  function automatic logic [15:0] normal_data(int access);
    case (access)
      0: return ID_VALUE;
      1: return STATUS_IDLE;
      default: return 16'h0000;
    endcase
  endfunction

  // judge a scenario against one choice of edge r
  function automatic int judge(ref scenario_t run, input int reset_edge, output bit kinds [KINDS]);
    bit completed;
    bit expect_flag;
    logic [15:0] expect_ctrl;
    real ack_time;
    int count = 0;

    foreach (kinds[k]) kinds[k] = 1'b0;
    if (run.setup != "") kinds[SETUP] = 1'b1;
    expect_flag = 1'b0;
    expect_ctrl = CTRL_RESET;

    // judge the acknowledge and its time
    if (!run.seen.acked) begin
      kinds[HANG] = 1'b1;
    end else begin
      ack_time = edge_time(run.seen.edge_index);
      completed = run.seen.data === 16'h0000 && (run.access != 2 || run.status[1] === 1'b1);
      if (completed) begin
        // completed by the reset, which only edge r may do
        expect_flag = 1'b1;
        if (!(run.seen.first < reset_edge && run.seen.edge_index == reset_edge)) kinds[WRONG_EDGE] = 1'b1;
      end else begin
        if (run.seen.first < reset_edge) begin
          if (run.seen.edge_index >= reset_edge) kinds[WRONG_EDGE] = 1'b1;
        end else if (ack_time <= run.rise_time) begin
          kinds[WRONG_EDGE] = 1'b1;
        end else begin
          if (ack_time > run.rise_time + HELD_CYCLES * REG_NS) kinds[LATE_ACK] = 1'b1;
          expect_ctrl = CTRL_WRITTEN;
        end
        if (run.seen.data !== normal_data(run.access)) begin
          if (run.seen.data === run.previous) kinds[STALE] = 1'b1;
          else kinds[WRONG_DATA] = 1'b1;
        end
      end
      if (run.seen.rises > 1) kinds[EXTRA_ACK] = 1'b1;
      if (run.seen.moved) kinds[MOVED] = 1'b1;
      if (run.seen.fall_wrong || run.seen.stuck) kinds[ACK_FALL] = 1'b1;
    end

    if (run.strays > 0) kinds[EXTRA_ACK] = 1'b1;

    // check STATUS afterwards
    // rst_reg_n clears ROOT_RESET after a hang, so the flag is judged only
    // where the request was acknowledged.
    if (run.seen.acked && run.status[1] !== expect_flag) kinds[WRONG_ROOT_RESET] = 1'b1;
    if ((run.status & ~ROOT_RESET) !== STATUS_IDLE) kinds[WRONG_STATUS] = 1'b1;

    // check what the write left in CTRL
    if (run.access == 2 && run.ctrl !== expect_ctrl) kinds[WRITE_EFFECT] = 1'b1;

    foreach (kinds[k]) count += kinds[k];
    return count;
  endfunction

  // counts
  int scenarios = 0;
  int failures = 0;
  int kind_counts [KINDS];
  int outcomes [4];
  int late_decisions = 0;
  string shown_kinds [$];
  int show_limit = 8;
  bit show_every = 1'b0;

  function automatic string kind_list(bit kinds [KINDS]);
    string names = "";
    foreach (kinds[k]) begin
      if (kinds[k]) names = {names, names == "" ? "" : ", ", KIND_NAMES[k]};
    end
    return names;
  endfunction

  task automatic report_failure(ref scenario_t run, input int reset_edge, input string names);
    $display("FAIL %s: %s, request first sampled at %s, rst_n falls %0d ps before edge e (t = %.3f ns), low %.0f ns, epoch %0d",
             names, access_name(run.access), relative(run.seen.first, run.fall_edge), run.fall_ps,
             run.fall_time, LOW_NS[run.low], run.epoch);
    $display("  edge e is edge %0d at %.3f ns, edge r taken as %s, rst_n rises at %.3f ns",
             run.fall_edge, edge_time(run.fall_edge), relative(reset_edge, run.fall_edge), run.rise_time);
    if (run.seen.acked) begin
      $display("  reg_ack rose at %s (%.3f ns) with 0x%04h, %0d rises; the access before returned 0x%04h",
               relative(run.seen.edge_index, run.fall_edge), edge_time(run.seen.edge_index), run.seen.data,
               run.seen.rises, run.previous);
    end else begin
      $display("  reg_ack never rose up to %s", relative(run.late_edges, run.fall_edge));
    end
    if (run.seen.moved) begin
      $display("  reg_rdata became 0x%04h at %s with reg_ack high", run.seen.moved_data,
               relative(run.seen.moved_edge, run.fall_edge));
    end
    if (run.seen.fall_wrong || run.seen.stuck) begin
      $display("  reg_ack did not follow reg_req at %s", relative(run.seen.fall_wrong_edge, run.fall_edge));
    end
    $display("  STATUS afterwards 0x%04h%s", run.status,
             run.access == 2 ? $sformatf(", CTRL afterwards 0x%04h", run.ctrl) : "");
    if (run.setup != "") $display("  setup: %s", run.setup);
    ->port_flops_pkg::show;
    #0;
  endtask

  // run one scenario
  task automatic scenario(int access, int offset, int fall_ps, int low);
    scenario_t run;
    bit kinds [KINDS];
    bit best [KINDS];
    int best_count;
    int best_edge;
    int reset_edge;
    int last_reset_edge;
    int raise_edge;
    logic write = access == 2;
    logic [7:0] addr = access == 0 ? ADDR_ID : access == 1 ? ADDR_STATUS : ADDR_CTRL;
    logic [15:0] data;
    int strays = stray_acks;

    run.access = access;
    run.offset = offset;
    run.fall_ps = fall_ps;
    run.low = low;
    setup_failed = 1'b0;
    setup_note = "";

    // new skews and a new clk_root phase
    port_flops_pkg::epoch++;
    run.epoch = port_flops_pkg::epoch;
    root_origin += (port_flops_pkg::mix("clk_root") % 1000) * ROOT_NS / 1000.0;

    // start from CTRL at reset, which is also the data of the access before
    transfer(1'b0, ADDR_CTRL, 16'h0000, ACK_CYCLES, data);
    if (data !== CTRL_RESET) begin
      transfer(1'b1, ADDR_CTRL, CTRL_RESET, ACK_CYCLES, data);
      transfer(1'b0, ADDR_CTRL, 16'h0000, ACK_CYCLES, data);
    end
    run.previous = data;

    // place the fall and the request
    run.fall_edge = host_edge + LEAD_EDGES;
    run.fall_time = edge_time(run.fall_edge) - fall_ps / 1000.0;
    run.rise_time = run.fall_time + LOW_NS[low];
    raise_edge = run.fall_edge + offset - 1;
    run.late_edges = edge_at(run.rise_time) + HELD_CYCLES + 8;

    fork
      begin
        #(run.fall_time - $realtime);
        rst_n = 1'b0;
        #(LOW_NS[low]);
        rst_n = 1'b1;
      end
      handshake(write, addr, CTRL_WRITTEN, raise_edge, run.late_edges, run.seen);
    join

    // recover from a hang with rst_reg_n alone, which leaves CTRL
    if (!run.seen.acked) begin
      rst_reg_n = 1'b0;
      host_edge += 5;
      at_edge(host_edge);
      rst_reg_n = 1'b1;
    end

    // read STATUS, clear ROOT_RESET and read CTRL after a write
    at_edge(edge_at(run.rise_time) + 1);
    host_edge = edge_at($realtime);
    transfer(1'b0, ADDR_STATUS, 16'h0000, HELD_CYCLES + 1, run.status);
    if (run.status[1] !== 1'b0) begin
      transfer(1'b1, ADDR_STATUS, ROOT_RESET, ACK_CYCLES, data);
    end
    if (write) begin
      transfer(1'b0, ADDR_CTRL, 16'h0000, ACK_CYCLES, run.ctrl);
    end
    run.setup = setup_note;
    run.strays = stray_acks - strays;

    // judge against each edge r that the fall allows
    // A fall within the skew of edge e may reach the sampling flop after it.
    best_count = KINDS + 1;
    last_reset_edge = run.fall_edge + (fall_ps <= port_flops_pkg::skew_max_ps ? 2 : 1);
    for (reset_edge = run.fall_edge + 1; reset_edge <= last_reset_edge; reset_edge++) begin
      int count = judge(run, reset_edge, kinds);
      if (count < best_count) begin
        best_count = count;
        best = kinds;
        best_edge = reset_edge;
      end
    end

    // count what the rule asked of the port
    if (best_count == 0 && best_edge == run.fall_edge + 2) late_decisions++;
    if (!run.seen.acked) outcomes[3]++;
    else if (run.seen.data === 16'h0000 && (!write || run.status[1] === 1'b1)) outcomes[1]++;
    else if (run.seen.first < best_edge) outcomes[0]++;
    else outcomes[2]++;

    scenarios++;
    if (best_count > 0) begin
      failures++;
      foreach (best[k]) kind_counts[k] += best[k];
      // show the first failure of each set of kinds
      if (show_every || (shown_kinds.size() < show_limit && !(kind_list(best) inside {shown_kinds}))) begin
        shown_kinds.push_back(kind_list(best));
        report_failure(run, best_edge, kind_list(best));
      end
      reset_all();
    end
  endtask

  // run the grid
  initial begin
    int seed;
    int skew_max;
    string names;

    seed = 1;
    skew_max = 400;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skew_max=%d", skew_max));
    void'($value$plusargs("show=%d", show_limit));
    show_every = $test$plusargs("show_every");
    port_flops_pkg::seed = seed;
    port_flops_pkg::skew_max_ps = skew_max;
    port_flops_pkg::show_words = '{"port_state", "req_level", "reg_ack", "root_reset_flag", "seen_q",
                                   "seen_sync[1]", "reg_rdata[0]", "ack_sync"};
    $display("port reset: seed %0d, D skew 1 to %0d ps, clk_reg %.1f ns, clk_root %.4f ns", seed, skew_max,
             REG_NS, ROOT_NS);

    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 16'h0000;
    #1;
    port_flops_pkg::epoch++;
    host_edge = 5;
    at_edge(host_edge);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    host_edge += 16;

    for (int low = 0; low < 2; low++) begin
      for (int access = 0; access < ACCESSES; access++) begin
        int group_start;
        int group_failures;

        group_start = scenarios;
        group_failures = failures;
        for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
          for (int fall = FALL_STEP_PS; fall <= FALL_LAST_PS; fall += FALL_STEP_PS) begin
            scenario(access, offset, fall, low);
          end
          for (int mid = 1; mid <= MID_FALLS; mid++) begin
            scenario(access, offset, int'(mid * REG_NS * 1000.0 / (MID_FALLS + 1)), low);
          end
        end
        $display("port reset: %s, rst_n low %.0f ns: %0d scenarios, %0d failed (%.1f us simulated)",
                 access_name(access), LOW_NS[low], scenarios - group_start, failures - group_failures,
                 $realtime / 1000.0);
      end
    end

    names = "";
    foreach (kind_counts[k]) begin
      if (kind_counts[k] > 0) names = {names, names == "" ? "" : ", ", $sformatf("%s %0d", KIND_NAMES[k], kind_counts[k])};
    end
    $display("port reset: %0d acknowledged before edge r, %0d completed at edge r, %0d held and served after the reset, %0d not acknowledged",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    $display("port reset: %0d passed only with edge r at e+2, the fall too close to edge e", late_decisions);
    $display("port reset: %0d scenarios, %0d failed, %0d acknowledges without a request", scenarios, failures, stray_acks);
    if (failures == 0 && stray_acks == 0) begin
      $display("PORT RESET PASS");
    end else begin
      $display("failure kinds: %s", names == "" ? "none" : names);
      $display("PORT RESET FAIL");
      $error("port reset: %0d of %0d scenarios failed", failures, scenarios);
    end
    $finish;
  end

endmodule
