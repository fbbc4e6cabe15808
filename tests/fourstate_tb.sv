// Four-state reset check
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real ROOT_NS = 0.8889;
  localparam real REG_NS = 20.0;
  localparam int CHECK_ROOT_CYCLES = 2000;
  // Whole picoseconds round one clk_root period up, so 888 ps is used.
  localparam real CLAMP_NS = 0.888;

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

  // Signals that must be known after reset, the memory and buffer clock
  // gate enables among them: each gate latches its enable, so an unknown one
  // would send unknown edges to the memory or registers behind it
  localparam int SIGNALS = 47;
  string        names [SIGNALS];
  int           unknown_cycles [SIGNALS];
  bit           checking;
  int           passed;
  int           failed;
  bit           clamp_due;
  int           clamp_misses;

  function automatic bit is_unknown(int index);
    case (index)
      0: return $isunknown(line_est);
      1: return $isunknown(line_est_valid);
      2: return $isunknown(reg_ack);
      3: return $isunknown(reg_rdata);
      4: return $isunknown(scan_out);
      5: return $isunknown(dut.u_fwd_cg.enable);
      6: return $isunknown(dut.u_inv_cg.enable);
      7: return $isunknown(dut.u_bank[0].u_cg.enable);
      8: return $isunknown(dut.u_bank[1].u_cg.enable);
      9: return $isunknown(dut.u_bank[2].u_cg.enable);
      10: return $isunknown(dut.u_bank[3].u_cg.enable);
      11: return $isunknown(dut.rst_root);
      12: return $isunknown(dut.rst_half);
      13: return $isunknown(dut.rst_qtr);
      14: return $isunknown(dut.ph_half);
      15: return $isunknown(dut.ph_qtr);
      16: return $isunknown(dut.root_clk);
      17: return $isunknown(dut.half_clk);
      18: return $isunknown(dut.qtr_clk);
      19: return $isunknown(dut.u_bank[0].u_core.u_coef_a.u_cg.enable);
      20: return $isunknown(dut.u_bank[0].u_core.u_coef_b.u_cg.enable);
      21: return $isunknown(dut.u_bank[1].u_core.u_coef_a.u_cg.enable);
      22: return $isunknown(dut.u_bank[1].u_core.u_coef_b.u_cg.enable);
      23: return $isunknown(dut.u_bank[2].u_core.u_coef_a.u_cg.enable);
      24: return $isunknown(dut.u_bank[2].u_core.u_coef_b.u_cg.enable);
      25: return $isunknown(dut.u_bank[3].u_core.u_coef_a.u_cg.enable);
      26: return $isunknown(dut.u_bank[3].u_core.u_coef_b.u_cg.enable);
      27: return $isunknown(dut.u_err_buf.u_wcg.enable);
      28: return $isunknown(dut.u_err_buf.u_rcg.enable);
      29: return $isunknown(dut.u_est_buf.u_wcg.enable);
      30: return $isunknown(dut.u_est_buf.u_rcg.enable);
      31: return $isunknown(dut.u_hist_lo.u_wcg.enable);
      32: return $isunknown(dut.u_hist_lo.u_rcg.enable);
      33: return $isunknown(dut.u_hist_hi.u_wcg.enable);
      34: return $isunknown(dut.u_hist_hi.u_rcg.enable);
      35: return $isunknown(dut.u_bank[0].u_core.u_x_cg.enable);
      36: return $isunknown(dut.u_bank[0].u_core.u_e_cg.enable);
      37: return $isunknown(dut.u_bank[0].u_core.u_h_cg.enable);
      38: return $isunknown(dut.u_bank[1].u_core.u_x_cg.enable);
      39: return $isunknown(dut.u_bank[1].u_core.u_e_cg.enable);
      40: return $isunknown(dut.u_bank[1].u_core.u_h_cg.enable);
      41: return $isunknown(dut.u_bank[2].u_core.u_x_cg.enable);
      42: return $isunknown(dut.u_bank[2].u_core.u_e_cg.enable);
      43: return $isunknown(dut.u_bank[2].u_core.u_h_cg.enable);
      44: return $isunknown(dut.u_bank[3].u_core.u_x_cg.enable);
      45: return $isunknown(dut.u_bank[3].u_core.u_e_cg.enable);
      default: return $isunknown(dut.u_bank[3].u_core.u_h_cg.enable);
    endcase
  endfunction

  // Clocks
  initial begin
    clk_root = 1'b0;
    forever begin
      #(ROOT_NS / 2.0);
      clk_root = ~clk_root;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #3.7;
    forever begin
      #(REG_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // Watch the line outputs at every change while rst_n holds them at 0
  always @(line_est or line_est_valid or clamp_due) begin
    if (clamp_due && (line_est !== '0 || line_est_valid !== 1'b0)) begin
      clamp_misses++;
      if (clamp_misses <= 3) begin
        $display("four-state: line outputs valid %b, est %h at %0.3f ns in reset", line_est_valid, line_est, $realtime);
      end
    end
  end

  // Close the clock gates from time 0 with the counter full. Its reset copy
  // is held set too, since an unknown copy would let unknown edges through.
  initial begin
    if ($test$plusargs("counter_full")) begin
      force dut.u_clkgen.reset_age = '1;
      force dut.u_clkgen.reset_q = 1'b1;
      @(negedge rst_n);
      @(posedge clk_root);
      #0.1;
      release dut.u_clkgen.reset_q;
      release dut.u_clkgen.reset_age;
    end
  end

  // Sample every root cycle once the check window is open
  always @(negedge clk_root) begin
    if (checking) begin
      for (int i = 0; i < SIGNALS; i++) begin
        if (is_unknown(i)) begin
          unknown_cycles[i]++;
        end
      end
    end
  end

  task automatic record(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  initial begin
    real rst_hold;
    real reg_hold;
    int waited;
    logic [15:0] id;

    names = '{"line_est", "line_est_valid", "reg_ack", "reg_rdata", "scan_out",
              "u_fwd_cg enable", "u_inv_cg enable", "u_bank[0].u_cg enable",
              "u_bank[1].u_cg enable", "u_bank[2].u_cg enable", "u_bank[3].u_cg enable",
              "rst_root", "rst_half", "rst_qtr", "ph_half", "ph_qtr",
              "root clock", "half clock", "qtr clock",
              "u_bank[0] u_coef_a.u_cg enable (ce)", "u_bank[0] u_coef_b.u_cg enable (ce)",
              "u_bank[1] u_coef_a.u_cg enable (ce)", "u_bank[1] u_coef_b.u_cg enable (ce)",
              "u_bank[2] u_coef_a.u_cg enable (ce)", "u_bank[2] u_coef_b.u_cg enable (ce)",
              "u_bank[3] u_coef_a.u_cg enable (ce)", "u_bank[3] u_coef_b.u_cg enable (ce)",
              "u_err_buf.u_wcg enable (wen)", "u_err_buf.u_rcg enable (ren)",
              "u_est_buf.u_wcg enable (wen)", "u_est_buf.u_rcg enable (ren)",
              "u_hist_lo.u_wcg enable (wen)", "u_hist_lo.u_rcg enable (ren)",
              "u_hist_hi.u_wcg enable (wen)", "u_hist_hi.u_rcg enable (ren)",
              "u_bank[0] u_x_cg enable (x_valid)", "u_bank[0] u_e_cg enable (e_valid)", "u_bank[0] u_h_cg enable (h_valid)",
              "u_bank[1] u_x_cg enable (x_valid)", "u_bank[1] u_e_cg enable (e_valid)", "u_bank[1] u_h_cg enable (h_valid)",
              "u_bank[2] u_x_cg enable (x_valid)", "u_bank[2] u_e_cg enable (e_valid)", "u_bank[2] u_h_cg enable (h_valid)",
              "u_bank[3] u_x_cg enable (x_valid)", "u_bank[3] u_e_cg enable (e_valid)", "u_bank[3] u_h_cg enable (h_valid)"};
    foreach (unknown_cycles[i]) begin
      unknown_cycles[i] = 0;
    end
    passed = 0;
    failed = 0;
    checking = 1'b0;
    clamp_due = 1'b0;
    clamp_misses = 0;

    // hold the inputs idle and known
    clk_sync = 1'b0;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    line_dec = '0;
    line_err = '0;
    line_in_valid = 1'b0;
    line_block_start = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // choose the reset lengths: the minimum, or one root cycle for the bad case
    rst_hold = 32.0 * ROOT_NS;
    if (3.0 * REG_NS > rst_hold) begin
      rst_hold = 3.0 * REG_NS;
    end
    reg_hold = 4.0 * REG_NS;
    if ($test$plusargs("short_reset")) begin
      rst_hold = ROOT_NS;
      reg_hold = ROOT_NS;
      $display("four-state: short resets of one clk_root cycle");
    end
    $display("four-state: rst_n low for %0.2f ns, rst_reg_n low for %0.2f ns, from an unknown state", rst_hold, reg_hold);
    if ($test$plusargs("counter_full")) begin
      $display("four-state: reset edge counter full from time 0, clock gates closed");
    end

    // count the signals that start unknown
    #1.5;
    waited = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      waited += is_unknown(i) ? 1 : 0;
    end
    $display("four-state: %0d of %0d signals unknown before reset", waited, SIGNALS);

    // apply both resets from the unknown power-up state
    #0.5;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        #(rst_hold);
        rst_n = 1'b1;
      end
      begin
        #(CLAMP_NS);
        if (!rst_n) begin
          clamp_due = 1'b1;
          @(posedge rst_n);
          clamp_due = 1'b0;
        end
      end
      begin
        int closed;
        // check that the three tree gates are closed from root edge 9 of the reset
        if (!$test$plusargs("short_reset")) begin
          repeat (10) @(negedge clk_root);
          closed = 0;
          repeat (8) begin
            @(posedge clk_root);
            #(ROOT_NS / 4.0);
            closed += (dut.root_clk === 1'b0 && dut.half_clk === 1'b0 && dut.qtr_clk === 1'b0) ? 1 : 0;
          end
          record("tree gates closed in reset", closed == 8, $sformatf("closed at %0d of 8 root edges", closed));
        end
      end
      begin
        #(reg_hold);
        rst_reg_n = 1'b1;
      end
    join
    $display("four-state: resets released at %0.2f ns", $realtime);

    // align the divided clocks as the interface requires
    repeat (6) @(negedge clk_root);
    clk_sync = 1'b1;
    @(negedge clk_root);
    clk_sync = 1'b0;

    // watch the outputs and gate enables after the synchronizers have released
    repeat (3) @(negedge clk_reg);
    checking = 1'b1;
    $display("four-state: checking %0d signals for %0d root cycles from %0.2f ns", SIGNALS, CHECK_ROOT_CYCLES, $realtime);

    // read ID through the port inside the window
    reg_addr = 8'h07;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge clk_reg);
      waited++;
    end
    id = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 80) begin
      @(negedge clk_reg);
      waited++;
    end
    repeat (CHECK_ROOT_CYCLES) @(negedge clk_root);
    checking = 1'b0;

    // report each signal
    for (int i = 0; i < SIGNALS; i++) begin
      record(names[i], unknown_cycles[i] == 0, $sformatf("unknown or floating in %0d root cycles", unknown_cycles[i]));
    end
    record("ID read", id === 16'hfe02, $sformatf("returned %h", id));
    record("line outputs 0 in reset", clamp_misses == 0, $sformatf("not 0 at %0d changes from %0.0f ps after rst_n fell", clamp_misses, CLAMP_NS * 1000.0));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
