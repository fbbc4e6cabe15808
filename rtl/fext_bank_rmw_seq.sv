// Update round sequencer for one coefficient memory
module fext_bank_rmw_seq #(
  parameter bit MEM = 1'b0,
  parameter bit LEAD = 1'b0
) (
  input  logic       clk,
  input  logic       rst,

  // round start and settings
  input  logic       start,
  input  logic [3:0] step,
  input  logic [3:0] leak,
  input  logic [5:0] freeze,
  input  logic       window_here,
  input  logic [2:0] window_term,

  // gradient operands, issued LEAD cycles ahead of the read
  output logic       grad_issue,
  output logic [1:0] grad_victim,
  output logic [1:0] grad_pair,
  output logic [1:0] grad_bin,

  // coefficient read
  output logic       read_issue,
  output logic [4:0] read_addr,
  output logic       read_write,
  output logic       read_window,
  output logic [1:0] read_bin,

  output logic [3:0] round_step,
  output logic [3:0] round_leak,
  output logic       active
);
  logic [5:0] cycle;
  logic [2:0] term;
  logic [1:0] bin;
  logic [7:0] freeze_q;
  logic       window_q;
  logic [2:0] window_term_q;

  // Walk the six local terms, window term first
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      cycle <= '0;
      term <= '0;
      bin <= '0;
      freeze_q <= '0;
      window_q <= 1'b0;
      window_term_q <= '0;
      round_step <= '0;
      round_leak <= '0;
    end else if (start) begin
      active <= 1'b1;
      cycle <= '0;
      term <= window_here ? window_term : 3'd0;
      bin <= '0;
      freeze_q <= {2'b00, freeze};
      window_q <= window_here;
      window_term_q <= window_term;
      round_step <= step;
      round_leak <= leak;
    end else if (active) begin
      cycle <= cycle + 6'd1;
      if (read_issue) begin
        bin <= bin + 2'd1;
        if (bin == 2'd3) begin
          term <= (term == 3'd5) ? 3'd0 : term + 3'd1;
        end
      end
      if (cycle == 6'd47 + 6'(LEAD)) begin
        active <= 1'b0;
      end
    end
  end

  // Map the local term to victim and aggressor
  logic [1:0] victim;
  logic [1:0] offset;

  always_comb begin
    if (term >= 3'd3) begin
      victim = {MEM, 1'b1};
      offset = 2'(term - 3'd3);
    end else begin
      victim = {MEM, 1'b0};
      offset = term[1:0];
    end
  end

  assign grad_issue = active && !cycle[0] && cycle < 6'd48;
  assign grad_victim = victim;
  assign grad_pair = (offset < victim) ? offset : offset + 2'd1;
  assign grad_bin = bin;

  assign read_issue = active && cycle[0] == LEAD;
  assign read_addr = {term, bin};
  assign read_write = !freeze_q[term];
  assign read_window = window_q && term == window_term_q && !freeze_q[term];
  assign read_bin = bin;
endmodule
