// Register request level on the root side
module request_hold (
  input  wire        clk_reg_go,
  input  wire        rst_n,
  input  wire        rst_reg_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [15:0] reg_wdata,
  input  wire [3:0]  rd_done,
  input  wire [183:0] rd_data,
  input  wire        frame_err,
  input  wire [3:0]  clear_done,
  input  wire [7:0]  rounds_landed
);

  // Step the clocks
  // clk toggles at every global step and clk_reg holds each level for at
  // least 20 steps, so clk_reg is more than 10 times slower, as on the chip.
  (* gclk *) wire step;
  reg clk = 1'b0;
  reg clk_reg = 1'b0;
  reg [4:0] level_steps = 5'd0;
  always @(posedge step) begin
    clk <= !clk;
    if (level_steps >= 5'd20 && clk_reg_go) begin
      clk_reg <= !clk_reg;
      level_steps <= 5'd0;
    end else if (level_steps != 5'd31) begin
      level_steps <= level_steps + 5'd1;
    end
  end

  // Reset through the design's own synchronizers
  wire rst;
  wire rst_reg;
  wire root_in_reset;
  wire rst_half_unused;
  wire rst_qtr_unused;
  fext_rstgen u_rstgen (
    .rst_n (rst_n), .rst_reg_n (rst_reg_n), .root_clk (clk), .half_clk (1'b0), .qtr_clk (1'b0),
    .reg_clk (clk_reg), .rst_root (rst), .rst_half (rst_half_unused), .rst_qtr (rst_qtr_unused),
    .rst_reg (rst_reg), .root_in_reset (root_in_reset)
  );

  wire        reg_ack;
  wire [15:0] reg_rdata;
  wire [3:0]  rd_valid;
  wire        req_seen;
  request_view u_view (
    .clk_reg (clk_reg), .rst_reg (rst_reg), .root_in_reset (root_in_reset), .reg_req (reg_req),
    .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_ack (reg_ack),
    .reg_rdata (reg_rdata), .clk (clk), .rst (rst), .rd_valid (rd_valid), .rd_done (rd_done),
    .rd_data_flat (rd_data), .frame_err (frame_err), .clear_done (clear_done),
    .rounds_landed (rounds_landed), .req_seen (req_seen)
  );

  // Track edges and reset lengths
  reg clk_q = 1'b0;
  reg clk_reg_q = 1'b0;
  reg rst_n_q = 1'b0;
  reg rst_reg_n_q = 1'b0;
  reg [3:0] rd_done_q = 4'd0;
  reg [6:0] rst_n_steps = 7'd0;
  reg [2:0] rst_n_reg_edges = 3'd0;
  reg [2:0] rst_reg_n_edges = 3'd0;
  wire clk_rise = clk && !clk_q;
  wire reg_rise = clk_reg && !clk_reg_q;
  always @(posedge step) begin
    clk_q <= clk;
    clk_reg_q <= clk_reg;
    rst_n_q <= rst_n;
    rst_reg_n_q <= rst_reg_n;
    rd_done_q <= rd_done;
    if (rst_n) begin
      rst_n_steps <= 7'd0;
      rst_n_reg_edges <= 3'd0;
    end else begin
      if (rst_n_steps != 7'd127) rst_n_steps <= rst_n_steps + 7'd1;
      if (reg_rise && rst_n_reg_edges != 3'd7) rst_n_reg_edges <= rst_n_reg_edges + 3'd1;
    end
    if (rst_reg_n)
      rst_reg_n_edges <= 3'd0;
    else if (reg_rise && rst_reg_n_edges != 3'd7)
      rst_reg_n_edges <= rst_reg_n_edges + 3'd1;
  end

  // Count the root cycles a bank read waits
  reg [6:0] read_wait [0:3];
  integer b;
  initial for (b = 0; b < 4; b = b + 1) read_wait[b] = 7'd0;
  always @(posedge step) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (clk_rise) begin
        if (!rd_valid[b] || rd_done[b])
          read_wait[b] <= 7'd0;
        else if (read_wait[b] != 7'd127)
          read_wait[b] <= read_wait[b] + 7'd1;
      end
    end
  end

  // Constrain resets and bank answers
  // rst_n lasts 32 root cycles and 3 clk_reg cycles, rst_reg_n 4 clk_reg
  // cycles. A bank answers a read within 50 root cycles with a one-cycle
  // rd_done from a root flop.
  always @(*) begin
    if (rst_n && !rst_n_q)
      assume (rst_n_steps >= 7'd64 && rst_n_reg_edges >= 3'd3);
    if (rst_reg_n && !rst_reg_n_q)
      assume (rst_reg_n_edges >= 3'd4);
    if (!clk_rise)
      assume (rd_done == rd_done_q);
    for (b = 0; b < 4; b = b + 1) begin
      if (clk_rise && rd_done[b] && !rd_done_q[b]) assume (rd_valid[b]);
      if (clk_rise && rd_done_q[b]) assume (!rd_done[b]);
      if (clk_rise && read_wait[b] >= 7'd50) assume (rd_done[b]);
    end
  end

  // Count the steps req_seen has been high, and recent root resets
  reg req_seen_q = 1'b0;
  reg [3:0] seen_steps = 4'd0;
  reg [3:0] rst_recent = 4'd0;
  always @(posedge step) begin
    req_seen_q <= req_seen;
    rst_recent <= {rst_recent[2:0], rst};
    if (!req_seen)
      seen_steps <= 4'd0;
    else if (seen_steps != 4'd15)
      seen_steps <= seen_steps + 4'd1;
  end

  // req_seen stays high for at least two root cycles unless the root side is reset
  always @(*) begin
    if (req_seen_q && !req_seen && !rst && rst_recent == 4'd0)
      assert (seen_steps >= 4'd4);
  end

endmodule
