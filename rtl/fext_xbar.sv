// Crossbar between engines, history and banks
module fext_xbar
  import fext_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                ph_half,
  input  logic                half_edge,

  // forward engine output (clk_half registers)
  input  logic                fwd_valid,
  input  logic [1:0]          fwd_type,
  input  logic [1:0]          fwd_index,
  input  logic [1:0]          fwd_bin,
  input  logic [3:0]          fwd_tag,
  input  logic [47:0]         fwd_word [4],

  // history read data (clk_root)
  input  logic                hist_valid,
  input  logic [1:0]          hist_pair,
  input  logic [1:0]          hist_bin,
  input  logic [63:0]         hist_lo_data,
  input  logic [63:0]         hist_hi_data,

  // to banks
  output logic [NUM_BANKS-1:0] x_valid,
  output logic [1:0]          x_pair,
  output logic [1:0]          x_bin,
  output logic [31:0]         x_word [NUM_BANKS],
  output logic [NUM_BANKS-1:0] e_valid,
  output logic [1:0]          e_victim,
  output logic [1:0]          e_bin,
  output logic [31:0]         e_word [NUM_BANKS],
  output logic [NUM_BANKS-1:0] w_valid,
  output logic [1:0]          w_bin,
  output logic [47:0]         w_word [NUM_BANKS],
  output logic [NUM_BANKS-1:0] h_valid,
  output logic [1:0]          h_pair,
  output logic [1:0]          h_bin,
  output logic [31:0]         h_word [NUM_BANKS],

  // from banks
  input  logic [NUM_BANKS-1:0] y_valid,
  input  logic [1:0]          y_type [NUM_BANKS],
  input  logic [1:0]          y_index [NUM_BANKS],
  input  logic [1:0]          y_bin [NUM_BANKS],
  input  logic [37:0]         y_word [NUM_BANKS],
  input  logic [3:0]          y_tag,

  // to the inverse engine (held for a whole clk_half cycle)
  output logic                inv_valid,
  output logic [1:0]          inv_type,
  output logic [1:0]          inv_index,
  output logic [1:0]          inv_bin,
  output logic [3:0]          inv_tag,
  output logic [37:0]         inv_word [4]
);

  logic        fwd_valid_q;
  logic [1:0]  fwd_type_q;
  logic [1:0]  fwd_index_q;
  logic [1:0]  fwd_bin_q;
  logic [47:0] fwd_word_q [4];

  logic        x_load;
  logic        e_load;
  logic        w_load;
  logic [1:0]  spectrum_index;
  logic [1:0]  spectrum_bin;
  logic [47:0] spectrum_word [NUM_BANKS];

  logic        y_valid_q;
  logic [1:0]  y_type_q;
  logic [1:0]  y_index_q;
  logic [1:0]  y_bin_q;
  logic [3:0]  y_tag_q;
  logic [37:0] y_word_q [4];

  // Banks take no tag, so the forward engine's tag ends here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  unused_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_tag = fwd_tag;

  // sample the forward engine every root cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid_q <= 1'b0;
      fwd_type_q  <= '0;
    end else begin
      fwd_valid_q <= fwd_valid;
      fwd_type_q  <= fwd_type;
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_valid) begin
      fwd_index_q <= fwd_index;
      fwd_bin_q   <= fwd_bin;
      fwd_word_q  <= fwd_word;
    end
  end

  // pass each clk_half word once, in the root cycle after the phase
  always_ff @(posedge clk) begin
    if (rst) begin
      x_load <= 1'b0;
      e_load <= 1'b0;
      w_load <= 1'b0;
    end else begin
      x_load <= ph_half && fwd_valid_q && (fwd_type_q == JOB_DEC);
      e_load <= ph_half && fwd_valid_q && (fwd_type_q == JOB_ERR);
      w_load <= ph_half && fwd_valid_q && (fwd_type_q == JOB_WIN);
    end
  end

  always_ff @(posedge clk) begin
    if (ph_half && fwd_valid_q) begin
      spectrum_index <= fwd_index_q;
      spectrum_bin   <= fwd_bin_q;
      for (int b = 0; b < NUM_BANKS; b++) begin
        spectrum_word[b] <= fwd_word_q[b];
      end
    end
  end

  // route lane b to bank b
  always_comb begin
    x_valid  = {NUM_BANKS{x_load}};
    e_valid  = {NUM_BANKS{e_load}};
    w_valid  = {NUM_BANKS{w_load}};
    x_pair   = spectrum_index;
    e_victim = spectrum_index;
    x_bin    = spectrum_bin;
    e_bin    = spectrum_bin;
    w_bin    = spectrum_bin;
    for (int b = 0; b < NUM_BANKS; b++) begin
      x_word[b] = {spectrum_word[b][39:24], spectrum_word[b][15:0]};
      e_word[b] = {spectrum_word[b][39:24], spectrum_word[b][15:0]};
      w_word[b] = spectrum_word[b];
    end
  end

  // history, lo words to banks 0 and 1, hi words to banks 2 and 3
  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= '0;
    end else begin
      h_valid <= {NUM_BANKS{hist_valid}};
    end
  end

  always_ff @(posedge clk) begin
    h_pair    <= hist_pair;
    h_bin     <= hist_bin;
    h_word[0] <= hist_lo_data[31:0];
    h_word[1] <= hist_lo_data[63:32];
    h_word[2] <= hist_hi_data[31:0];
    h_word[3] <= hist_hi_data[63:32];
  end

  // hold each bank word until the next clk_half edge
  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid_q <= 1'b0;
    end else if (y_valid[0]) begin
      y_valid_q <= 1'b1;
    end else if (half_edge) begin
      y_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (y_valid[0]) begin
      y_type_q  <= y_type[0];
      y_index_q <= y_index[0];
      y_bin_q   <= y_bin[0];
      y_tag_q   <= y_tag;
      for (int b = 0; b < 4; b++) begin
        y_word_q[b] <= y_word[b];
      end
    end
  end

  // Load the inverse engine registers at the root edge after a clk_half edge,
  // not on the inverse of the phase, so a stretched clk_half phase neither
  // drops nor repeats a word.
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_valid <= 1'b0;
    end else if (half_edge) begin
      inv_valid <= y_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_type  <= '0;
      inv_index <= '0;
      inv_bin   <= '0;
      inv_tag   <= '0;
    end else if (half_edge && y_valid_q) begin
      inv_type  <= y_type_q;
      inv_index <= y_index_q;
      inv_bin   <= y_bin_q;
      inv_tag   <= y_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (half_edge && y_valid_q) begin
      inv_word <= y_word_q;
    end
  end

  // banks run in lockstep
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int b = 1; b < NUM_BANKS; b++) begin
        assert (y_valid[b] == y_valid[0]);
        assert (!y_valid[0] || (y_type[b] == y_type[0] && y_index[b] == y_index[0] && y_bin[b] == y_bin[0]));
      end
    end
  end

  // banks raise y_valid only in a phase cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!y_valid[0] || ph_half);
    end
  end

endmodule
