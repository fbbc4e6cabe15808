// Register port with its request level in view
module request_view
  import fext_pkg::*;
(
  input  logic                 clk_reg,
  input  logic                 rst_reg,
  input  logic                 root_in_reset,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [7:0]           reg_addr,
  input  logic [15:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [15:0]          reg_rdata,
  input  logic                 clk,
  input  logic                 rst,
  output logic [NUM_BANKS-1:0] rd_valid,
  input  logic [NUM_BANKS-1:0] rd_done,
  input  logic [46*NUM_BANKS-1:0] rd_data_flat,
  input  logic                 frame_err,
  input  logic [NUM_BANKS-1:0] clear_done,
  input  logic [7:0]           rounds_landed,
  output logic                 req_seen
);
  logic [45:0] rd_data [NUM_BANKS];
  logic [3:0]  cfg_step;
  logic [3:0]  cfg_leak;
  logic [3:0]  cfg_mute;
  logic [11:0] cfg_freeze;
  logic [3:0]  rd_term;
  logic [1:0]  rd_bin;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rd_data[b] = rd_data_flat[46*b +: 46];
    end
  end

  fext_regs u_regs (.*);

  assign req_seen = u_regs.req_seen;
endmodule
