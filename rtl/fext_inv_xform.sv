// Inverse transform engine
module fext_inv_xform
  import fext_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // spectra in, lane b carries word 4*bin+b
  input  logic                in_valid,
  input  logic [1:0]          in_type,
  input  logic [1:0]          in_index,
  input  logic [1:0]          in_bin,
  input  logic [3:0]          in_tag,
  input  logic [37:0]         in_word [4],

  // window taps to the forward engine
  output logic                win_valid,
  output logic [1:0]          win_part,
  output logic [3:0]          win_tag,
  output logic signed [18:0]  win_tap [8],

  // estimate buffer write port
  output logic                est_wen,
  output logic [4:0]          est_waddr,
  output logic [45:0]         est_wdata
);

  localparam int FW = YW + 2;
  localparam int PW = FW + 3;
  localparam int IW = FW + 1;
  localparam int ZW = IW + 5;
  localparam int VW = ZW - 4;

  // Count stages in cycles from a job's first input cycle
  localparam int ST_SPLIT = 3;
  localparam int ST_TWIDDLE = 4;
  localparam int ST_CORE = 5;
  localparam int ST_CONVERT = ST_CORE + 6;
  localparam int ST_GATHER = INV_LAT - 4;
  localparam int DEPTH = ST_GATHER;

  // Queue job tags, four jobs in flight at most
  logic [7:0] meta [4];
  logic [1:0] meta_wr;
  logic [1:0] meta_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_wr <= 2'd0;
    end else if (in_valid && (in_bin == 2'd0)) begin
      meta_wr <= meta_wr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (in_bin == 2'd0)) begin
      meta[meta_wr] <= {in_type, in_index, in_tag};
    end
  end

  // Track stage valids and cycle numbers
  logic       stage_valid [1:DEPTH];
  logic [1:0] stage_cycle [1:DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 1; d <= DEPTH; d++) begin
        stage_valid[d] <= 1'b0;
        stage_cycle[d] <= 2'd0;
      end
    end else begin
      stage_valid[1] <= in_valid;
      stage_cycle[1] <= in_bin;
      for (int d = 2; d <= DEPTH; d++) begin
        stage_valid[d] <= stage_valid[d - 1];
        stage_cycle[d] <= stage_cycle[d - 1];
      end
    end
  end

  // Keep rows 0..3 of a job through its four split cycles
  logic signed [YW-1:0] in_re [4];
  logic signed [YW-1:0] in_im [4];
  logic signed [YW-1:0] late_re [2][4];
  logic signed [YW-1:0] late_im [2][4];
  logic signed [YW-1:0] row_re [4][4];
  logic signed [YW-1:0] row_im [4][4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      in_re[b] = in_word[b][YW-1:0];
      in_im[b] = in_word[b][2*YW-1:YW];
    end
  end

  always_ff @(posedge clk) begin
    late_re[0] <= in_re;
    late_im[0] <= in_im;
    late_re[1] <= late_re[0];
    late_im[1] <= late_im[0];
  end

  always_ff @(posedge clk) begin
    if (in_valid && (in_bin == 2'd2)) begin
      row_re[0] <= late_re[1];
      row_im[0] <= late_im[1];
      row_re[1] <= late_re[0];
      row_im[1] <= late_im[0];
      row_re[2] <= in_re;
      row_im[2] <= in_im;
    end
    if (in_valid && (in_bin == 2'd3)) begin
      row_re[3] <= in_re;
      row_im[3] <= in_im;
    end
  end

  // Undo the real split, lane b pairs Y[4q+b] with Y[-(4q+b)]
  logic [1:0]           split_q;
  logic signed [YW-1:0] src_re [4][4];
  logic signed [YW-1:0] src_im [4][4];
  logic signed [YW-1:0] yk_re [4];
  logic signed [YW-1:0] yk_im [4];
  logic signed [YW-1:0] ym_re [4];
  logic signed [YW-1:0] ym_im [4];

  assign split_q = stage_cycle[ST_SPLIT];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      src_re[r] = row_re[r];
      src_im[r] = row_im[r];
    end
    src_re[3] = (split_q == 2'd0) ? in_re : row_re[3];
    src_im[3] = (split_q == 2'd0) ? in_im : row_im[3];
    for (int b = 0; b < 4; b++) begin
      yk_re[b] = src_re[split_q][b];
      yk_im[b] = src_im[split_q][b];
    end
    ym_re[0] = src_re[2'd0 - split_q][0];
    ym_im[0] = src_im[2'd0 - split_q][0];
    for (int b = 1; b < 4; b++) begin
      ym_re[b] = src_re[2'd3 - split_q][4 - b];
      ym_im[b] = src_im[2'd3 - split_q][4 - b];
    end
  end

  logic signed [FW-1:0] f_re [4];
  logic signed [FW-1:0] f_im [4];
  logic signed [FW-1:0] g_re [4];
  logic signed [FW-1:0] g_im [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if ((b == 0) && (split_q == 2'd0)) begin
        f_re[b] <= FW'(yk_re[b]) + FW'(yk_im[b]);
        f_im[b] <= FW'(yk_re[b]) - FW'(yk_im[b]);
        g_re[b] <= '0;
        g_im[b] <= '0;
      end else begin
        f_re[b] <= FW'(yk_re[b]) + FW'(ym_re[b]);
        f_im[b] <= FW'(yk_im[b]) - FW'(ym_im[b]);
        g_re[b] <= FW'(yk_re[b]) - FW'(ym_re[b]);
        g_im[b] <= FW'(yk_im[b]) + FW'(ym_im[b]);
      end
    end
  end

  // Apply the conjugate split twiddles conj(T32[4q+b]) and add F
  logic signed [PW-1:0] h_re [4];
  logic signed [PW-1:0] h_im [4];

  for (genvar b = 0; b < 4; b++) begin : g_split
    fext_xform_twiddle #(
      .AW    (FW),
      .DW    (FW),
      .TW_RE ('{int'(T32_RE[b]), int'(T32_RE[4 + b]), int'(T32_RE[8 + b]), int'(T32_RE[12 + b])}),
      .TW_IM ('{-int'(T32_IM[b]), -int'(T32_IM[4 + b]), -int'(T32_IM[8 + b]), -int'(T32_IM[12 + b])})
    ) u_twiddle (
      .clk    (clk),
      .sel    (stage_cycle[ST_TWIDDLE]),
      .a_re   (g_re[b]),
      .a_im   (g_im[b]),
      .add_re (f_re[b]),
      .add_im (f_im[b]),
      .p_re   (h_re[b]),
      .p_im   (h_im[b])
    );
  end

  // Round and conjugate into the core
  logic signed [IW-1:0] x_re [4];
  logic signed [IW-1:0] x_im [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic signed [IW-1:0] zi_im;
      x_re[b] = IW'((h_re[b] >>> 1) + signed'(PW'(h_re[b][0])));
      zi_im = IW'((h_im[b] >>> 1) + signed'(PW'(h_im[b][0])));
      x_im[b] = -zi_im;
    end
  end

  // Run the 16-point core
  logic signed [ZW-1:0] core_re [4];
  logic signed [ZW-1:0] core_im [4];

  fext_xform_dft16 #(
    .IW  (IW),
    .PAD (0)
  ) u_dft16 (
    .clk      (clk),
    .rst      (rst),
    .in_valid (stage_valid[ST_CORE]),
    .in_cycle (stage_cycle[ST_CORE]),
    .in_re    (x_re),
    .in_im    (x_im),
    .out_re   (core_re),
    .out_im   (core_im)
  );

  localparam logic signed [VW-1:0] MAX19 = VW'(262143);
  localparam logic signed [VW-1:0] MIN19 = -VW'(262144);
  localparam logic signed [VW-1:0] MAX10 = VW'(511);
  localparam logic signed [VW-1:0] MIN10 = -VW'(512);

  function automatic logic [YW-1:0] sat19(logic signed [VW-1:0] v);
    if (v > MAX19) begin
      return 19'h3ffff;
    end else if (v < MIN19) begin
      return 19'h40000;
    end else begin
      return YW'(v);
    end
  endfunction

  function automatic logic [9:0] sat10(logic signed [VW-1:0] v);
    if (v > MAX10) begin
      return 10'h1ff;
    end else if (v < MIN10) begin
      return 10'h200;
    end else begin
      return 10'(v);
    end
  endfunction

  // Conjugate and scale by 1/32 with rounding, lane k2 holds samples 2m and 2m+1 of m = k1+4*k2
  logic [YW-1:0] conv_tap [4];
  logic [9:0]    conv_est [4];

  always_comb begin
    for (int k2 = 0; k2 < 4; k2++) begin
      logic signed [ZW:0]   v_even;
      logic signed [ZW:0]   v_odd;
      logic signed [VW-1:0] y_even;
      logic signed [VW-1:0] y_odd;
      v_even = (ZW + 1)'(core_re[k2]) + (ZW + 1)'(16);
      v_odd = (ZW + 1)'(16) - (ZW + 1)'(core_im[k2]);
      y_even = VW'(v_even >>> 5);
      y_odd = VW'(v_odd >>> 5);
      if (k2 < 2) begin
        conv_tap[2 * k2] = sat19(y_even);
        conv_tap[2 * k2 + 1] = sat19(y_odd);
      end else begin
        conv_est[2 * k2 - 4] = sat10(y_even);
        conv_est[2 * k2 - 3] = sat10(y_odd);
      end
    end
  end

  // Delay to the fixed engine latency
  logic [YW-1:0] pad_tap [ST_CONVERT:ST_GATHER][4];
  logic [9:0]    pad_est [ST_CONVERT:ST_GATHER][4];

  assign pad_tap[ST_CONVERT] = conv_tap;
  assign pad_est[ST_CONVERT] = conv_est;

  for (genvar d = ST_CONVERT + 1; d <= ST_GATHER; d++) begin : g_pad
    always_ff @(posedge clk) begin
      pad_tap[d] <= pad_tap[d - 1];
      pad_est[d] <= pad_est[d - 1];
    end
  end

  // Gather window taps 0..15 (lanes 0,1) and estimates of symbols 0..15 (lanes 2,3)
  logic       gather;
  logic [1:0] gather_k1;
  logic [1:0] gather_type;
  logic [1:0] gather_index;
  logic [3:0] gather_tag;
  logic       gather_done;
  logic [YW-1:0] tap [16];
  logic [9:0]    est [4][16];

  assign gather = stage_valid[ST_GATHER];
  assign gather_k1 = stage_cycle[ST_GATHER];
  assign {gather_type, gather_index, gather_tag} = meta[meta_rd];
  assign gather_done = gather && (gather_k1 == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_rd <= 2'd0;
    end else if (gather_done) begin
      meta_rd <= meta_rd + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (gather) begin
      tap[{1'b0, gather_k1, 1'b0}] <= pad_tap[ST_GATHER][0];
      tap[{1'b0, gather_k1, 1'b1}] <= pad_tap[ST_GATHER][1];
      tap[{1'b1, gather_k1, 1'b0}] <= pad_tap[ST_GATHER][2];
      tap[{1'b1, gather_k1, 1'b1}] <= pad_tap[ST_GATHER][3];
    end
    if (gather && (gather_type == JOB_EST)) begin
      est[gather_index][{1'b0, gather_k1, 1'b0}] <= pad_est[ST_GATHER][0];
      est[gather_index][{1'b0, gather_k1, 1'b1}] <= pad_est[ST_GATHER][1];
      est[gather_index][{1'b1, gather_k1, 1'b0}] <= pad_est[ST_GATHER][2];
      est[gather_index][{1'b1, gather_k1, 1'b1}] <= pad_est[ST_GATHER][3];
    end
  end

  // Send the window taps, 6 and 7 straight from the last gathered row
  logic       win_start;
  logic       win_active;
  logic [1:0] win_count;

  assign win_start = gather_done && (gather_type == JOB_WIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      win_active <= 1'b0;
      win_count <= 2'd0;
    end else if (win_start) begin
      win_active <= 1'b1;
      win_count <= 2'd1;
    end else if (win_active) begin
      if (win_count == 2'd0) begin
        win_active <= 1'b0;
      end
      win_count <= win_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_part <= 2'd0;
    end else begin
      win_valid <= win_start || (win_active && (win_count != 2'd0));
      win_part <= win_start ? 2'd0 : win_count;
    end
  end

  logic [YW-1:0] win_word [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      win_word[i] = '0;
    end
    if (win_start) begin
      for (int i = 0; i < 6; i++) begin
        win_word[i] = tap[i];
      end
      win_word[6] = pad_tap[ST_GATHER][0];
      win_word[7] = pad_tap[ST_GATHER][1];
    end else if (win_active && (win_count == 2'd1)) begin
      for (int i = 0; i < 8; i++) begin
        win_word[i] = tap[8 + i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_start) begin
      win_tag <= gather_tag;
    end
    for (int i = 0; i < 8; i++) begin
      win_tap[i] <= signed'(win_word[i]);
    end
  end

  // Write the estimate buffer after the job of victim 3
  // The writes read the gather buffer for 16 cycles, so the next EST job must start at least
  // 19 cycles after the first input cycle of victim 3's job (frames are far longer).
  logic       est_start;
  logic       est_active;
  logic [3:0] est_symbol;
  logic       est_half;

  assign est_start = gather_done && (gather_type == JOB_EST) && (gather_index == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      est_active <= 1'b0;
      est_symbol <= 4'd0;
      est_wen <= 1'b0;
    end else begin
      if (est_start) begin
        est_active <= 1'b1;
        est_symbol <= 4'd1;
      end else if (est_active) begin
        if (est_symbol == 4'd15) begin
          est_active <= 1'b0;
        end
        est_symbol <= est_symbol + 4'd1;
      end
      est_wen <= est_start || est_active;
    end
  end

  always_ff @(posedge clk) begin
    if (est_start) begin
      est_half <= gather_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] symbol;
    symbol = est_start ? 4'd0 : est_symbol;
    est_waddr <= {est_start ? gather_tag[0] : est_half, symbol};
    est_wdata <= {6'b0, est[3][symbol], est[2][symbol], est[1][symbol], est[0][symbol]};
  end

  // check the estimate buffer write port
  // One whole word per clk_half cycle, symbols 0 to 15 of one half in order,
  // and no write run longer than one block.
  est_write_start : assert property (@(posedge clk) disable iff (rst)
    (est_wen && !$past(est_wen)) |-> (est_waddr[3:0] == 4'd0));
  est_write_order : assert property (@(posedge clk) disable iff (rst)
    (est_wen && $past(est_wen)) |-> ($past(est_waddr[3:0]) != 4'd15 && est_waddr == $past(est_waddr) + 5'd1));

endmodule
