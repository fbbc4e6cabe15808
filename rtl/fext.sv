// Palomar-FEXT canceller
module fext
  import fext_pkg::*;
(
  input  logic        clk_root,
  input  logic        clk_sync,
  input  logic        rst_n,

  input  logic [15:0] line_dec,
  input  logic [31:0] line_err,
  input  logic        line_in_valid,
  input  logic        line_block_start,
  output logic [39:0] line_est,
  output logic        line_est_valid,

  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic src_clk;
  logic rst_src;
  logic root_clk;
  logic half_clk;
  logic qtr_clk;
  logic reg_clk;
  logic rst_root;
  logic rst_half;
  logic rst_qtr;
  logic qtr_open;
  logic rst_reg;
  logic root_in_reset;
  logic ph_half;
  logic ph_qtr;
  logic half_edge;

  fext_clkgen u_clkgen (
    .clk_root  (clk_root),
    .clk_reg   (clk_reg),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .rst_src   (rst_src),
    .clk_sync  (clk_sync),
    .src_clk   (src_clk),
    .root_clk  (root_clk),
    .half_clk  (half_clk),
    .qtr_clk   (qtr_clk),
    .reg_clk   (reg_clk)
  );

  fext_rstgen u_rstgen (
    .rst_n         (rst_n),
    .rst_reg_n     (rst_reg_n),
    .src_clk       (src_clk),
    .root_clk      (root_clk),
    .half_clk      (half_clk),
    .qtr_clk       (qtr_clk),
    .reg_clk       (reg_clk),
    .rst_src       (rst_src),
    .rst_root      (rst_root),
    .rst_half      (rst_half),
    .rst_qtr       (rst_qtr),
    .qtr_open      (qtr_open),
    .rst_reg       (rst_reg),
    .root_in_reset (root_in_reset)
  );

  fext_phase u_phase (
    .root_clk (root_clk),
    .half_clk (half_clk),
    .qtr_clk  (qtr_clk),
    .rst_root (rst_root),
    .rst_half (rst_half),
    .rst_qtr  (rst_qtr),
    .ph_half  (ph_half),
    .ph_qtr   (ph_qtr),
    .half_edge (half_edge)
  );

  // clock gates
  logic bank_clk_en;
  logic fwd_clk_en;
  logic inv_clk_en;
  logic fwd_clk;
  logic inv_clk;
  logic [NUM_BANKS-1:0] bank_clk;

  fext_clock_gate u_fwd_cg (
    .clk     (half_clk),
    .enable  (fwd_clk_en | rst_half),
    .test_en (scan_en),
    .gclk    (fwd_clk)
  );

  fext_clock_gate u_inv_cg (
    .clk     (half_clk),
    .enable  (inv_clk_en | rst_half),
    .test_en (scan_en),
    .gclk    (inv_clk)
  );

  // line interface
  logic [1:0]        dec_pair;
  logic [1:0]        dec_part;
  logic signed [4:0] dec_level [8];
  logic              err_wen;
  logic [4:0]        err_waddr;
  logic [45:0]       err_wdata;
  logic              err_ren;
  logic [4:0]        err_raddr;
  logic [45:0]       err_rdata;
  logic              frame_start_q;
  logic              frame_restart_q;
  logic              frame_half_q;
  logic              frame_err_q;
  logic              sym_valid;
  logic [3:0]        sym_index;
  logic              sym_half;
  logic              sym_block_start;
  logic              block_accept;
  logic              block_drop;
  logic              est_wen;
  logic [4:0]        est_waddr;
  logic [45:0]       est_wdata;
  logic              est_ren;
  logic [4:0]        est_raddr;
  logic [45:0]       est_rdata;

  fext_line_rx u_line_rx (
    .clk              (qtr_clk),
    .rst              (rst_qtr),
    .line_dec         (line_dec),
    .line_err         (line_err),
    .line_in_valid    (line_in_valid),
    .line_block_start (line_block_start),
    .dec_pair         (dec_pair),
    .dec_part         (dec_part),
    .dec_level        (dec_level),
    .err_wen          (err_wen),
    .err_waddr        (err_waddr),
    .err_wdata        (err_wdata),
    .frame_start      (frame_start_q),
    .frame_restart    (frame_restart_q),
    .frame_half       (frame_half_q),
    .frame_err        (frame_err_q),
    .sym_valid        (sym_valid),
    .sym_index        (sym_index),
    .sym_half         (sym_half),
    .sym_block_start  (sym_block_start),
    .block_accept     (block_accept),
    .block_drop       (block_drop)
  );

  logic [39:0] line_est_q;
  logic        line_est_valid_q;

  fext_line_tx u_line_tx (
    .clk             (qtr_clk),
    .rst             (rst_qtr),
    .sym_valid       (sym_valid),
    .sym_index       (sym_index),
    .sym_half        (sym_half),
    .sym_block_start (sym_block_start),
    .block_accept    (block_accept),
    .block_drop      (block_drop),
    .est_ren         (est_ren),
    .est_raddr       (est_raddr),
    .est_rdata       (est_rdata),
    .line_est        (line_est_q),
    .line_est_valid  (line_est_valid_q)
  );

  // Mute the estimates of a victim while its MUTE bit is set. The bits come
  // from clk_root into one clk_qtr register, so that each word at the pins is
  // whole: all of the victim's estimate, or 0. The register needs no reset:
  // the clamp below is closed until the qtr domain leaves reset, and by then
  // it holds the inverse of MUTE, which rst_n clears.
  logic [3:0]  cfg_mute;
  logic [3:0]  line_pass;
  logic [40:0] line_open;

  always_ff @(posedge qtr_clk) begin
    line_pass <= ~cfg_mute;
  end

  assign line_open[40] = qtr_open;
  for (genvar p = 0; p < 4; p++) begin : g_victim_open
    assign line_open[10*p +: 10] = {10{qtr_open && line_pass[p]}};
  end

  // Hold the line outputs at 0 while the qtr domain is in reset. The clamp
  // opens on the synchronizer that rst_n clears asynchronously, so the pins
  // fall without a clk_qtr edge, which a long reset may never give.
  fext_output_clamp #(
    .WIDTH (41)
  ) u_line_clamp (
    .d    ({line_est_valid_q, line_est_q}),
    .open (line_open),
    .q    ({line_est_valid, line_est})
  );

  // Each port of a register file has a clock gate that its enable drives,
  // held open in shift. Every enable is a register of the port's clock:
  // err_wen of u_line_rx (clk_qtr), err_ren of u_fwd_xform (fwd_clk),
  // est_wen of u_inv_xform (inv_clk), est_ren of u_line_tx (clk_qtr).
  fext_rf_32x46 u_err_buf (
    .test_en (scan_en),
    .wclk  (qtr_clk),
    .wen   (err_wen),
    .waddr (err_waddr),
    .wdata (err_wdata),
    .rclk  (fwd_clk),
    .ren   (err_ren),
    .raddr (err_raddr),
    .rdata (err_rdata)
  );

  fext_rf_32x46 u_est_buf (
    .test_en (scan_en),
    .wclk  (inv_clk),
    .wen   (est_wen),
    .waddr (est_waddr),
    .wdata (est_wdata),
    .rclk  (qtr_clk),
    .ren   (est_ren),
    .raddr (est_raddr),
    .rdata (est_rdata)
  );

  // sequencer
  logic [NUM_BANKS-1:0] rd_valid;
  logic [3:0]  cfg_step;
  logic [3:0]  cfg_leak;
  logic [11:0] cfg_freeze;
  logic        fwd_cmd_valid;
  logic [1:0]  fwd_cmd_type;
  logic [1:0]  fwd_cmd_index;
  logic [3:0]  fwd_cmd_tag;
  logic        errload_valid;
  logic        errload_half;
  logic        hist_store;
  logic [1:0]  hist_wr_slot;
  logic        hist_rd_start;
  logic [1:0]  hist_rd_slot;
  logic        frame_valid;
  logic        frame_round;
  logic        frame_window;
  logic [3:0]  round_step;
  logic [3:0]  round_leak;
  logic [11:0] round_freeze;
  logic [3:0]  round_term;
  logic [NUM_BANKS-1:0] bank_busy;
  logic [7:0]  rounds_landed;
  logic [3:0]  y_tag;

  fext_seq u_seq (
    .clk             (root_clk),
    .rst             (rst_root),
    .ph_half         (ph_half),
    .half_edge       (half_edge),
    .frame_start_q   (frame_start_q),
    .frame_restart_q (frame_restart_q),
    .frame_half_q    (frame_half_q),
    .cfg_step        (cfg_step),
    .cfg_leak        (cfg_leak),
    .cfg_freeze      (cfg_freeze),
    .fwd_cmd_valid   (fwd_cmd_valid),
    .fwd_cmd_type    (fwd_cmd_type),
    .fwd_cmd_index   (fwd_cmd_index),
    .fwd_cmd_tag     (fwd_cmd_tag),
    .errload_valid   (errload_valid),
    .errload_half    (errload_half),
    .hist_store      (hist_store),
    .hist_wr_slot    (hist_wr_slot),
    .hist_rd_start   (hist_rd_start),
    .hist_rd_slot    (hist_rd_slot),
    .frame_valid     (frame_valid),
    .frame_round     (frame_round),
    .frame_window    (frame_window),
    .round_step      (round_step),
    .round_leak      (round_leak),
    .round_freeze    (round_freeze),
    .round_term      (round_term),
    .y_tag           (y_tag),
    .bank_busy       (bank_busy),
    .bank_rd_valid   (rd_valid),
    .bank_clk_en     (bank_clk_en),
    .fwd_clk_en      (fwd_clk_en),
    .inv_clk_en      (inv_clk_en),
    .rounds_landed   (rounds_landed)
  );

  // transform engines
  logic              win_valid;
  logic [1:0]        win_part;
  logic [3:0]        win_tag;
  logic signed [18:0] win_tap [8];
  logic              fwd_valid;
  logic [1:0]        fwd_type;
  logic [1:0]        fwd_index;
  logic [1:0]        fwd_bin;
  logic [3:0]        fwd_tag;
  logic [47:0]       fwd_word [4];
  logic              inv_valid;
  logic [1:0]        inv_type;
  logic [1:0]        inv_index;
  logic [1:0]        inv_bin;
  logic [3:0]        inv_tag;
  logic [37:0]       inv_word [4];

  fext_fwd_xform u_fwd_xform (
    .clk           (fwd_clk),
    .rst           (rst_half),
    .cmd_valid     (fwd_cmd_valid),
    .cmd_type      (fwd_cmd_type),
    .cmd_index     (fwd_cmd_index),
    .cmd_tag       (fwd_cmd_tag),
    .errload_valid (errload_valid),
    .errload_half  (errload_half),
    .dec_pair      (dec_pair),
    .dec_part      (dec_part),
    .dec_level     (dec_level),
    .err_ren       (err_ren),
    .err_raddr     (err_raddr),
    .err_rdata     (err_rdata),
    .win_valid     (win_valid),
    .win_part      (win_part),
    .win_tag       (win_tag),
    .win_tap       (win_tap),
    .out_valid     (fwd_valid),
    .out_type      (fwd_type),
    .out_index     (fwd_index),
    .out_bin       (fwd_bin),
    .out_tag       (fwd_tag),
    .out_word      (fwd_word)
  );

  fext_inv_xform u_inv_xform (
    .clk       (inv_clk),
    .rst       (rst_half),
    .in_valid  (inv_valid),
    .in_type   (inv_type),
    .in_index  (inv_index),
    .in_bin    (inv_bin),
    .in_tag    (inv_tag),
    .in_word   (inv_word),
    .win_valid (win_valid),
    .win_part  (win_part),
    .win_tag   (win_tag),
    .win_tap   (win_tap),
    .est_wen   (est_wen),
    .est_waddr (est_waddr),
    .est_wdata (est_wdata)
  );

  // history
  logic        hist_lo_wen;
  logic        hist_hi_wen;
  logic [5:0]  hist_waddr;
  logic [63:0] hist_lo_wdata;
  logic [63:0] hist_hi_wdata;
  logic        hist_ren;
  logic [5:0]  hist_raddr;
  logic        hist_valid;
  logic [1:0]  hist_pair;
  logic [1:0]  hist_bin;
  logic [63:0] hist_lo_rdata;
  logic [63:0] hist_hi_rdata;

  fext_hist u_hist (
    .wclk       (half_clk),
    .wrst       (rst_half),
    .store      (hist_store),
    .store_slot (hist_wr_slot),
    .fwd_valid  (fwd_valid),
    .fwd_type   (fwd_type),
    .fwd_index  (fwd_index),
    .fwd_bin    (fwd_bin),
    .fwd_word   (fwd_word),
    .lo_wen     (hist_lo_wen),
    .hi_wen     (hist_hi_wen),
    .waddr      (hist_waddr),
    .lo_wdata   (hist_lo_wdata),
    .hi_wdata   (hist_hi_wdata),
    .rclk       (root_clk),
    .rrst       (rst_root),
    .rd_start   (hist_rd_start),
    .rd_slot    (hist_rd_slot),
    .ren        (hist_ren),
    .raddr      (hist_raddr),
    .rd_valid   (hist_valid),
    .rd_pair    (hist_pair),
    .rd_bin     (hist_bin)
  );

  // The history enables are registers of u_hist: the write enables of clk_half,
  // the read enable of clk_root.
  fext_rf_64x64 u_hist_lo (
    .test_en (scan_en),
    .wclk  (half_clk),
    .wen   (hist_lo_wen),
    .waddr (hist_waddr),
    .wdata (hist_lo_wdata),
    .rclk  (root_clk),
    .ren   (hist_ren),
    .raddr (hist_raddr),
    .rdata (hist_lo_rdata)
  );

  fext_rf_64x64 u_hist_hi (
    .test_en (scan_en),
    .wclk  (half_clk),
    .wen   (hist_hi_wen),
    .waddr (hist_waddr),
    .wdata (hist_hi_wdata),
    .rclk  (root_clk),
    .ren   (hist_ren),
    .raddr (hist_raddr),
    .rdata (hist_hi_rdata)
  );

  // crossbar
  logic [NUM_BANKS-1:0] x_valid;
  logic [1:0]           x_pair;
  logic [1:0]           x_bin;
  logic [31:0]          x_word [NUM_BANKS];
  logic [NUM_BANKS-1:0] e_valid;
  logic [1:0]           e_victim;
  logic [1:0]           e_bin;
  logic [31:0]          e_word [NUM_BANKS];
  logic [NUM_BANKS-1:0] w_valid;
  logic [1:0]           w_bin;
  logic [47:0]          w_word [NUM_BANKS];
  logic [NUM_BANKS-1:0] h_valid;
  logic [1:0]           h_pair;
  logic [1:0]           h_bin;
  logic [31:0]          h_word [NUM_BANKS];
  logic [NUM_BANKS-1:0] y_valid;
  logic [1:0]           y_type [NUM_BANKS];
  logic [1:0]           y_index [NUM_BANKS];
  logic [1:0]           y_bin [NUM_BANKS];
  logic [37:0]          y_word [NUM_BANKS];

  fext_xbar u_xbar (
    .clk          (root_clk),
    .rst          (rst_root),
    .ph_half      (ph_half),
    .half_edge    (half_edge),
    .fwd_valid    (fwd_valid),
    .fwd_type     (fwd_type),
    .fwd_index    (fwd_index),
    .fwd_bin      (fwd_bin),
    .fwd_tag      (fwd_tag),
    .fwd_word     (fwd_word),
    .hist_valid   (hist_valid),
    .hist_pair    (hist_pair),
    .hist_bin     (hist_bin),
    .hist_lo_data (hist_lo_rdata),
    .hist_hi_data (hist_hi_rdata),
    .x_valid      (x_valid),
    .x_pair       (x_pair),
    .x_bin        (x_bin),
    .x_word       (x_word),
    .e_valid      (e_valid),
    .e_victim     (e_victim),
    .e_bin        (e_bin),
    .e_word       (e_word),
    .w_valid      (w_valid),
    .w_bin        (w_bin),
    .w_word       (w_word),
    .h_valid      (h_valid),
    .h_pair       (h_pair),
    .h_bin        (h_bin),
    .h_word       (h_word),
    .y_valid      (y_valid),
    .y_type       (y_type),
    .y_index      (y_index),
    .y_bin        (y_bin),
    .y_word       (y_word),
    .y_tag        (y_tag),
    .inv_valid    (inv_valid),
    .inv_type     (inv_type),
    .inv_index    (inv_index),
    .inv_bin      (inv_bin),
    .inv_tag      (inv_tag),
    .inv_word     (inv_word)
  );

  // banks
  logic [3:0]           rd_term;
  logic [1:0]           rd_bin;
  logic [NUM_BANKS-1:0] rd_done;
  logic [45:0]          rd_data [NUM_BANKS];
  logic [NUM_BANKS-1:0] clear_done;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : u_bank
    fext_clock_gate u_cg (
      .clk     (root_clk),
      .enable  (bank_clk_en | rst_root),
      .test_en (scan_en),
      .gclk    (bank_clk[b])
    );

    fext_bank #(
      .BANK (b)
    ) u_core (
      .clk          (bank_clk[b]),
      .rst          (rst_root),
      .test_en      (scan_en),
      .ph_half      (ph_half),
      .x_valid      (x_valid[b]),
      .x_pair       (x_pair),
      .x_bin        (x_bin),
      .x_word       (x_word[b]),
      .e_valid      (e_valid[b]),
      .e_victim     (e_victim),
      .e_bin        (e_bin),
      .e_word       (e_word[b]),
      .w_valid      (w_valid[b]),
      .w_bin        (w_bin),
      .w_word       (w_word[b]),
      .h_valid      (h_valid[b]),
      .h_pair       (h_pair),
      .h_bin        (h_bin),
      .h_word       (h_word[b]),
      .frame_valid  (frame_valid),
      .frame_round  (frame_round),
      .frame_window (frame_window),
      .round_step   (round_step),
      .round_leak   (round_leak),
      .round_freeze (round_freeze),
      .round_term   (round_term),
      .y_valid      (y_valid[b]),
      .y_type       (y_type[b]),
      .y_index      (y_index[b]),
      .y_bin        (y_bin[b]),
      .y_word       (y_word[b]),
      .rd_valid     (rd_valid[b]),
      .rd_term      (rd_term),
      .rd_bin       (rd_bin),
      .rd_done      (rd_done[b]),
      .rd_data      (rd_data[b]),
      .clear_done   (clear_done[b]),
      .busy         (bank_busy[b])
    );
  end

  // register port
  fext_regs u_regs (
    .clk_reg       (reg_clk),
    .rst_reg       (rst_reg),
    .root_in_reset (root_in_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (root_clk),
    .rst           (rst_root),
    .cfg_step      (cfg_step),
    .cfg_leak      (cfg_leak),
    .cfg_mute      (cfg_mute),
    .cfg_freeze    (cfg_freeze),
    .rd_valid      (rd_valid),
    .rd_term       (rd_term),
    .rd_bin        (rd_bin),
    .rd_done       (rd_done),
    .rd_data       (rd_data),
    .frame_err     (frame_err_q),
    .clear_done    (clear_done),
    .rounds_landed (rounds_landed)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

  // check the error buffer lifetime
  // A round frame never reads a half that a newer block wrote. The newest
  // even block arrives in the 26 clk_qtr cycles before the frame's reads and
  // the block whose errors are read arrived earlier, so no write to the half
  // being read may fall in that span. Scan mode runs every domain on one
  // clock and is left out.
  err_read_lifetime : assert property (@(posedge qtr_clk) disable iff (rst_qtr || scan_mode)
    err_ren |-> !(err_wen && err_waddr[4] == err_raddr[4]));

  /* verilator lint_off TICKCOUNT */
  for (genvar k = 1; k <= 26; k++) begin : g_err_history
    err_read_history : assert property (@(posedge qtr_clk) disable iff (rst_qtr || scan_mode)
      err_ren |-> !($past(err_wen, k) && $past(err_waddr[4], k) == err_raddr[4]));
  end
  /* verilator lint_on TICKCOUNT */

  // check the phase enables
  // In func mode ph_half comes once per clk_half period, which a realignment
  // stretches to at most 5 root cycles, and ph_qtr at most once per clk_qtr
  // period. The root clock stops during a long reset, so a longer gap is
  // allowed only within 8 root edges of a half reset. Scan mode runs every
  // domain on one clock and is left out.
  phase_half_single : assert property (@(posedge root_clk) disable iff (rst_root || scan_mode)
    ph_half |=> !ph_half);
  phase_half_steady : assert property (@(posedge root_clk) disable iff (rst_root || scan_mode)
    !(ph_half || $past(ph_half, 1) || $past(ph_half, 2) || $past(ph_half, 3) || $past(ph_half, 4)) |->
      (rst_half || $past(rst_half, 1) || $past(rst_half, 2) || $past(rst_half, 3) || $past(rst_half, 4) ||
       $past(rst_half, 5) || $past(rst_half, 6) || $past(rst_half, 7) || $past(rst_half, 8) || $past(scan_mode, 8)));
  phase_qtr_single  : assert property (@(posedge root_clk) disable iff (rst_root || scan_mode)
    ph_qtr |-> !($past(ph_qtr, 1) || $past(ph_qtr, 2) || $past(ph_qtr, 3)));

endmodule
