// Line output
module fext_line_tx
  import fext_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                sym_valid,
  input  logic [3:0]          sym_index,
  input  logic                sym_half,
  input  logic                sym_block_start,
  input  logic                block_accept,
  input  logic                block_drop,

  // estimate buffer read port
  output logic                est_ren,
  output logic [4:0]          est_raddr,
  input  logic [45:0]         est_rdata,

  output logic [39:0]         line_est,
  output logic                line_est_valid
);

  // A symbol registered at the pins in cycle 0 reaches the symbol stream in
  // cycle 1 and stage k of the delay line in cycle k + 2. It is read from the
  // estimate buffer in cycle EST_DELAY_QTR - 2 and is at the output pins in
  // cycle EST_DELAY_QTR.
  localparam int STAGES = EST_DELAY_QTR - 3;
  localparam int OPEN_STAGES = FRAME_OFFSET_QTR + 1;

  logic [STAGES-1:0]      stage_valid;
  logic [OPEN_STAGES-1:0] stage_open;
  logic [3:0]             stage_index [STAGES];
  logic                   stage_half [STAGES];

  logic                   decided;
  logic                   tap_valid;
  logic                   read_valid;

  assign decided = block_accept || block_drop;

  // enter the symbol
  // A block start opens a new undecided block. Any other symbol belongs to the
  // open block and takes the decision made in its own cycle, if there is one.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[0] <= 1'b0;
      stage_open[0]  <= 1'b0;
    end else begin
      stage_valid[0] <= sym_valid && !(block_drop && !sym_block_start);
      stage_open[0]  <= sym_valid && (sym_block_start || !decided);
    end
    stage_index[0] <= sym_index;
    stage_half[0]  <= sym_half;
  end

  // shift and settle the open block
  // Only one block is undecided at a time, so a decision applies to every
  // stage still marked open.
  for (genvar k = 1; k < STAGES; k++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_index[k] <= stage_index[k-1];
      stage_half[k]  <= stage_half[k-1];
    end
    if (k <= OPEN_STAGES) begin : g_open
      always_ff @(posedge clk) begin
        if (rst) begin
          stage_valid[k] <= 1'b0;
        end else begin
          stage_valid[k] <= stage_valid[k-1] && !(block_drop && stage_open[k-1]);
        end
      end
    end else begin : g_settled
      always_ff @(posedge clk) begin
        if (rst) begin
          stage_valid[k] <= 1'b0;
        end else begin
          stage_valid[k] <= stage_valid[k-1];
        end
      end
    end
    if (k < OPEN_STAGES) begin : g_mark
      always_ff @(posedge clk) begin
        if (rst) begin
          stage_open[k] <= 1'b0;
        end else begin
          stage_open[k] <= stage_open[k-1] && !decided;
        end
      end
    end
  end

  // read the estimate buffer
  assign tap_valid = stage_valid[STAGES-1];
  assign est_ren   = tap_valid;
  assign est_raddr = {stage_half[STAGES-1], stage_index[STAGES-1]};

  // drive the pins from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid     <= 1'b0;
      line_est_valid <= 1'b0;
      line_est       <= '0;
    end else begin
      read_valid     <= tap_valid;
      line_est_valid <= read_valid;
      line_est       <= read_valid ? est_rdata[39:0] : 40'd0;
    end
  end

endmodule
