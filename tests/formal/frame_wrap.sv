// Frame counter wrap
module frame_wrap
  import fext_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ph_half,
  input  logic                 half_edge,
  input  logic                 frame_start_q,
  input  logic                 frame_restart_q,
  input  logic                 frame_half_q,
  input  logic [3:0]           cfg_step,
  input  logic [3:0]           cfg_leak,
  input  logic [11:0]          cfg_freeze,
  input  logic [NUM_BANKS-1:0] bank_busy,
  input  logic [NUM_BANKS-1:0] bank_rd_valid
);

  // Output bundle of one sequencer, widest first
  typedef struct packed {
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
    logic [3:0]  y_tag;
    logic        bank_clk_en;
    logic        fwd_clk_en;
    logic        inv_clk_en;
    logic [7:0]  rounds_landed;
  } seq_out_t;

  seq_out_t design_out;
  seq_out_t wrapped_out;

  fext_seq u_design (
    .clk (clk), .rst (rst), .ph_half (ph_half), .half_edge (half_edge),
    .frame_start_q (frame_start_q), .frame_restart_q (frame_restart_q), .frame_half_q (frame_half_q),
    .cfg_step (cfg_step), .cfg_leak (cfg_leak), .cfg_freeze (cfg_freeze),
    .bank_busy (bank_busy), .bank_rd_valid (bank_rd_valid),
    .fwd_cmd_valid (design_out.fwd_cmd_valid), .fwd_cmd_type (design_out.fwd_cmd_type),
    .fwd_cmd_index (design_out.fwd_cmd_index), .fwd_cmd_tag (design_out.fwd_cmd_tag),
    .errload_valid (design_out.errload_valid), .errload_half (design_out.errload_half),
    .hist_store (design_out.hist_store), .hist_wr_slot (design_out.hist_wr_slot),
    .hist_rd_start (design_out.hist_rd_start), .hist_rd_slot (design_out.hist_rd_slot),
    .frame_valid (design_out.frame_valid), .frame_round (design_out.frame_round),
    .frame_window (design_out.frame_window), .round_step (design_out.round_step),
    .round_leak (design_out.round_leak), .round_freeze (design_out.round_freeze),
    .round_term (design_out.round_term), .y_tag (design_out.y_tag),
    .bank_clk_en (design_out.bank_clk_en), .fwd_clk_en (design_out.fwd_clk_en),
    .inv_clk_en (design_out.inv_clk_en), .rounds_landed (design_out.rounds_landed)
  );

  fext_seq_wrapped u_wrapped (
    .clk (clk), .rst (rst), .ph_half (ph_half), .half_edge (half_edge),
    .frame_start_q (frame_start_q), .frame_restart_q (frame_restart_q), .frame_half_q (frame_half_q),
    .cfg_step (cfg_step), .cfg_leak (cfg_leak), .cfg_freeze (cfg_freeze),
    .bank_busy (bank_busy), .bank_rd_valid (bank_rd_valid),
    .fwd_cmd_valid (wrapped_out.fwd_cmd_valid), .fwd_cmd_type (wrapped_out.fwd_cmd_type),
    .fwd_cmd_index (wrapped_out.fwd_cmd_index), .fwd_cmd_tag (wrapped_out.fwd_cmd_tag),
    .errload_valid (wrapped_out.errload_valid), .errload_half (wrapped_out.errload_half),
    .hist_store (wrapped_out.hist_store), .hist_wr_slot (wrapped_out.hist_wr_slot),
    .hist_rd_start (wrapped_out.hist_rd_start), .hist_rd_slot (wrapped_out.hist_rd_slot),
    .frame_valid (wrapped_out.frame_valid), .frame_round (wrapped_out.frame_round),
    .frame_window (wrapped_out.frame_window), .round_step (wrapped_out.round_step),
    .round_leak (wrapped_out.round_leak), .round_freeze (wrapped_out.round_freeze),
    .round_term (wrapped_out.round_term), .y_tag (wrapped_out.y_tag),
    .bank_clk_en (wrapped_out.bank_clk_en), .fwd_clk_en (wrapped_out.fwd_clk_en),
    .inv_clk_en (wrapped_out.inv_clk_en), .rounds_landed (wrapped_out.rounds_landed)
  );

  // Start in reset
  logic first = 1'b1;
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end
  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // Count root cycles since the last frame start, up to 1023
  // The start is taken two flops after frame_start_q, as the sequencer takes it.
  logic       start_seen = 1'b0;
  logic       start_held = 1'b0;
  logic       start_go;
  logic [9:0] idle = 10'd1023;
  logic [9:0] idle_before = 10'd1023;
  logic       idle_long = 1'b0;

  assign start_go = start_seen && !start_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
      start_held <= 1'b0;
      idle <= 10'd1023;
    end else begin
      start_seen <= frame_start_q;
      start_held <= start_seen;
      if (start_go) begin
        idle <= 10'd0;
      end else if (idle != 10'd1023) begin
        idle <= idle + 10'd1;
      end
    end
    idle_before <= idle;
    if (rst) begin
      idle_long <= 1'b0;
    end else if (half_edge) begin
      idle_long <= idle >= 10'd512 && !start_go;
    end
  end

  always_comb begin
    if (!first) begin

      // match every output that carries frame work
      assert (design_out.fwd_cmd_valid == wrapped_out.fwd_cmd_valid);
      assert (design_out.fwd_cmd_type == wrapped_out.fwd_cmd_type);
      assert (design_out.fwd_cmd_index == wrapped_out.fwd_cmd_index);
      assert (design_out.fwd_cmd_tag == wrapped_out.fwd_cmd_tag);
      assert (design_out.errload_valid == wrapped_out.errload_valid);
      assert (design_out.errload_half == wrapped_out.errload_half);
      assert (design_out.hist_store == wrapped_out.hist_store);
      assert (design_out.hist_wr_slot == wrapped_out.hist_wr_slot);
      assert (design_out.hist_rd_slot == wrapped_out.hist_rd_slot);
      assert (design_out.frame_valid == wrapped_out.frame_valid);
      assert (design_out.frame_round == wrapped_out.frame_round);
      assert (design_out.frame_window == wrapped_out.frame_window);
      assert (design_out.round_step == wrapped_out.round_step);
      assert (design_out.round_leak == wrapped_out.round_leak);
      assert (design_out.round_freeze == wrapped_out.round_freeze);
      assert (design_out.round_term == wrapped_out.round_term);
      assert (design_out.y_tag == wrapped_out.y_tag);
      assert (design_out.rounds_landed == wrapped_out.rounds_landed);

      // The history read start and the clock enables differ only after 512
      // idle root cycles, when the wrapped counter passes its read cycle again.
      if (design_out.hist_rd_start != wrapped_out.hist_rd_start) begin
        assert (idle_before >= 10'd512);
      end
      if (design_out.bank_clk_en != wrapped_out.bank_clk_en) begin
        assert (idle_before >= 10'd512);
      end
      if (design_out.fwd_clk_en != wrapped_out.fwd_clk_en) begin
        assert (idle_long);
      end
      if (design_out.inv_clk_en != wrapped_out.inv_clk_en) begin
        assert (idle_long);
      end

      // relate both counters to the idle count
      assert (u_design.frame_cycle == (idle >= 10'd511 ? 9'd511 : idle[8:0]));
      if (idle < 10'd512) begin
        assert (u_wrapped.frame_cycle == idle[8:0]);
      end
      assert (u_design.frame_half == u_wrapped.frame_half);
      if (idle >= 10'd64) begin
        assert (design_out.y_tag == {3'b000, u_design.frame_half});
      end
    end
  end

endmodule
