// Register port unit

module port_unit
  import fext_pkg::*;
(
  input  logic        clk_root,
  input  logic        clk_reg,
  input  logic        rst_n,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        rst_root,
  input  logic        clear_done
);

  logic rst_src;
  logic rst_half;
  logic rst_qtr;
  logic qtr_open;
  logic rst_reg;
  logic root_in_reset;

  logic [3:0]           cfg_step;
  logic [3:0]           cfg_leak;
  logic [3:0]           cfg_mute;
  logic [11:0]          cfg_freeze;
  logic [NUM_BANKS-1:0] rd_valid;
  logic [3:0]           rd_term;
  logic [1:0]           rd_bin;
  logic [45:0]          rd_data [NUM_BANKS];

  // One clock for every root-side domain
  fext_rstgen u_rstgen (
    .rst_n         (rst_n),
    .rst_reg_n     (rst_reg_n),
    .src_clk       (clk_root),
    .root_clk      (clk_root),
    .half_clk      (clk_root),
    .qtr_clk       (clk_root),
    .reg_clk       (clk_reg),
    .rst_src       (rst_src),
    .rst_root      (rst_root),
    .rst_half      (rst_half),
    .rst_qtr       (rst_qtr),
    .qtr_open      (qtr_open),
    .rst_reg       (rst_reg),
    .root_in_reset (root_in_reset)
  );

  // Banks answer every read at once with 0
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      rd_data[bank] = '0;
    end
  end

  fext_regs u_regs (
    .clk_reg       (clk_reg),
    .rst_reg       (rst_reg),
    .root_in_reset (root_in_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk_root),
    .rst           (rst_root),
    .cfg_step      (cfg_step),
    .cfg_leak      (cfg_leak),
    .cfg_mute      (cfg_mute),
    .cfg_freeze    (cfg_freeze),
    .rd_valid      (rd_valid),
    .rd_term       (rd_term),
    .rd_bin        (rd_bin),
    .rd_done       (rd_valid),
    .rd_data       (rd_data),
    .frame_err     (1'b0),
    .clear_done    ({NUM_BANKS{clear_done}}),
    .rounds_landed (8'hA5)
  );

endmodule
