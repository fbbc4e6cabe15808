// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int Period = 10;

  logic        clk_reg = 1'b0;
  logic        clk_root = 1'b0;
  logic        clk_sync = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rst_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        line_block_start = 1'b0;
  logic        line_in_valid = 1'b0;
  logic [15:0] line_dec = '0;
  logic [31:0] line_err = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;
  wire  [39:0] line_est;
  wire         line_est_valid;
  wire         reg_ack;
  wire  [15:0] reg_rdata;

  fext dut (.*);

  int length [Chains];
  int parity [Chains];
  int checked [Chains];
  int errors [Chains];
  int first_error [Chains];
  int pattern_length = 64;
  int longest = 0;
  int passed = 0;
  int failed = 0;

  // Give each chain its own pseudo-random bit sequence
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] hash;
    hash = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  initial begin
    // Read the expected length and parity of each chain
    void'($value$plusargs("pattern=%d", pattern_length));
    for (int chain = 0; chain < Chains; chain++) begin
      string name;
      length[chain] = 0;
      parity[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        length[chain] = 0;
      end
      name = $sformatf("parity%0d=%%d", chain);
      void'($value$plusargs(name, parity[chain]));
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $display("scan shift: %0d cycles, longest chain %0d flops, pattern %0d bits",
             longest + pattern_length, longest, pattern_length);

    // Shift, comparing each scan output with its input delayed by the chain length
    for (int cycle = 0; cycle < longest + pattern_length; cycle++) begin
      #2;
      for (int chain = 0; chain < Chains; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          logic expected;
          expected = pattern_bit(chain, cycle - length[chain]) ^ parity[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle;
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #3;
      scan_clk = 1'b1;
      #(Period / 2);
      scan_clk = 1'b0;
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d", cycle);
      end
    end

    // Report each chain
    for (int chain = 0; chain < Chains; chain++) begin
      string polarity;
      polarity = parity[chain] != 0 ? "inverting" : "non-inverting";
      if (length[chain] == 0) begin
        $display("FAIL chain %2d: not traced, no expectation", chain);
        failed++;
      end else if (errors[chain] != 0 || checked[chain] < pattern_length) begin
        $display("FAIL chain %2d: length %4d, %s, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], polarity, errors[chain], checked[chain], first_error[chain]);
        failed++;
      end else begin
        $display("PASS chain %2d: length %4d, %s, %0d bits checked",
                 chain, length[chain], polarity, checked[chain]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
