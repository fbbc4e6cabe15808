// Reset synchronizers
module fext_rstgen (
  input  logic                rst_n,
  input  logic                rst_reg_n,
  input  logic                src_clk,
  input  logic                root_clk,
  input  logic                half_clk,
  input  logic                qtr_clk,
  input  logic                reg_clk,
  output logic                rst_src,
  output logic                rst_root,
  output logic                rst_half,
  output logic                rst_qtr,
  output logic                qtr_open,
  output logic                rst_reg,
  output logic                root_in_reset
);

  logic [1:0] src_sync;
  logic [1:0] root_sync;
  logic [1:0] half_sync;
  logic [1:0] qtr_sync;
  logic [1:0] reg_sync;
  logic [1:0] seen_sync;
  logic       seen_q;

  // The synchronizers are the only flops with an asynchronous reset. No flop
  // of this module is scanned.
  // The clock gates' counter has a synchronizer of its own ahead of the gates,
  // because the gates that it closes stop the other domains' synchronizers.
  always_ff @(posedge src_clk or negedge rst_n) begin
    if (!rst_n) begin
      src_sync <= 2'b00;
    end else begin
      src_sync <= {src_sync[0], 1'b1};
    end
  end

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_sync <= 2'b00;
    end else begin
      root_sync <= {root_sync[0], 1'b1};
    end
  end

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sync <= 2'b00;
    end else begin
      half_sync <= {half_sync[0], 1'b1};
    end
  end

  always_ff @(posedge qtr_clk or negedge rst_n) begin
    if (!rst_n) begin
      qtr_sync <= 2'b00;
    end else begin
      qtr_sync <= {qtr_sync[0], 1'b1};
    end
  end

  always_ff @(posedge reg_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_sync <= 2'b00;
    end else begin
      reg_sync <= {reg_sync[0], 1'b1};
    end
  end

  // root reset as seen by the register port
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_sync <= 2'b00;
    end else begin
      seen_sync <= {seen_sync[0], 1'b1};
    end
  end

  // The clk_reg synchronizer's output falls asynchronously when rst_n falls,
  // so only this flop samples it. Every flop of the register port then takes
  // its reset decision from this flop at the same clk_reg edge.
  always_ff @(posedge reg_clk) begin
    seen_q <= seen_sync[1];
  end

  // release each reset from its synchronizer
  // Shift mode needs no bypass because the tester holds both resets high
  // while it shifts, and the synchronizers then run on scan_clk.
  assign rst_src       = !src_sync[1];
  assign rst_root      = !root_sync[1];
  assign rst_half      = !half_sync[1];
  assign rst_qtr       = !qtr_sync[1];
  // Close the line clamp on rst_n itself as well as on the qtr synchronizer.
  // The port then reaches the clamp through plain gates, which the timer
  // bounds without the synchronizer's clear arc.
  assign qtr_open      = qtr_sync[1] && rst_n;
  assign rst_reg       = !reg_sync[1];
  assign root_in_reset = !seen_q;

endmodule
