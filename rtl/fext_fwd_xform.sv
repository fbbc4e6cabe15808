// Forward transform engine
module fext_fwd_xform
  import fext_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // job commands, one start per 4 cycles at most
  input  logic                cmd_valid,
  input  logic [1:0]          cmd_type,
  input  logic [1:0]          cmd_index,
  input  logic [3:0]          cmd_tag,
  input  logic                errload_valid,
  input  logic                errload_half,

  // decision window read port
  output logic [1:0]          dec_pair,
  output logic [1:0]          dec_part,
  input  logic signed [4:0]   dec_level [8],

  // error buffer read port
  output logic                err_ren,
  output logic [4:0]          err_raddr,
  input  logic [45:0]         err_rdata,

  // window taps from the inverse engine
  input  logic                win_valid,
  input  logic [1:0]          win_part,
  input  logic [3:0]          win_tag,
  input  logic signed [18:0]  win_tap [8],

  // spectra out, lane b carries word 4*bin+b
  output logic                out_valid,
  output logic [1:0]          out_type,
  output logic [1:0]          out_index,
  output logic [1:0]          out_bin,
  output logic [3:0]          out_tag,
  output logic [47:0]         out_word [4]
);

  localparam int IW = 19;
  localparam int ZW = IW + 5;
  localparam int GW = ZW + 1;
  localparam int FW = ZW + 2;
  localparam int PW = FW + 3;
  localparam int SW = FW + 1;

  // Count stages in cycles from a job's first input cycle
  // The core delays its inputs by PAD cycles, so that the engine meets FWD_LAT exactly.
  localparam int PAD = FWD_LAT - 13;
  localparam int ST_CORE_OUT = PAD + 6;
  localparam int ST_ROWS = ST_CORE_OUT + 2;
  localparam int ST_SPLIT = ST_CORE_OUT + 3;
  localparam int ST_TWIDDLE = ST_CORE_OUT + 4;
  localparam int ST_OUT = ST_CORE_OUT + 6;
  localparam int DEPTH = ST_OUT;

  // Hold the window taps until the engine is free
  logic                 win_pending;
  logic [3:0]           win_hold_tag;
  logic signed [IW-1:0] win_hold [16];

  always_ff @(posedge clk) begin
    if (win_valid && !win_part[1]) begin
      for (int i = 0; i < 8; i++) begin
        win_hold[{win_part[0], 3'(i)}] <= win_tap[i];
      end
    end
  end

  // Queue one command that meets a running job
  logic       queue_valid;
  logic [1:0] queue_type;
  logic [1:0] queue_index;
  logic [3:0] queue_tag;
  logic       job_active;
  logic [1:0] job_count;
  logic [1:0] job_type;
  logic [1:0] job_index;
  logic [3:0] job_tag;
  logic       free_next;
  logic       start_queue;
  logic       start_cmd;
  logic       start_win;

  assign free_next = !job_active || (job_count == 2'd3);
  assign start_queue = free_next && queue_valid;
  assign start_cmd = free_next && !queue_valid && cmd_valid;
  assign start_win = free_next && !queue_valid && !cmd_valid && win_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else if (cmd_valid && !start_cmd) begin
      queue_valid <= 1'b1;
    end else if (start_queue) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && !start_cmd) begin
      queue_type <= cmd_type;
      queue_index <= cmd_index;
      queue_tag <= cmd_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_pending <= 1'b0;
    end else if (win_valid && (win_part == 2'd1)) begin
      win_pending <= 1'b1;
    end else if (start_win) begin
      win_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid && (win_part == 2'd0)) begin
      win_hold_tag <= win_tag;
    end
  end

  // Sequence jobs, queued commands first and the window last
  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_count <= 2'd0;
    end else if (start_queue || start_cmd || start_win) begin
      job_active <= 1'b1;
      job_count <= 2'd0;
    end else begin
      if (job_count == 2'd3) begin
        job_active <= 1'b0;
      end
      job_count <= job_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_type <= JOB_DEC;
      job_index <= 2'd0;
      job_tag <= 4'd0;
    end else if (start_queue) begin
      job_type <= queue_type;
      job_index <= queue_index;
      job_tag <= queue_tag;
    end else if (start_cmd) begin
      job_type <= cmd_type;
      job_index <= cmd_index;
      job_tag <= cmd_tag;
    end else if (start_win) begin
      job_type <= JOB_WIN;
      job_index <= 2'd0;
      job_tag <= win_hold_tag;
    end
  end

  assign dec_pair = job_index;
  assign dec_part = job_count;

  // Read the error buffer into the transpose
  logic       load_active;
  logic [3:0] load_count;
  logic       load_half;
  logic       capture;
  logic [31:0] err_symbol [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
      load_count <= 4'd0;
    end else if (errload_valid) begin
      load_active <= 1'b1;
      load_count <= 4'd0;
    end else if (load_active) begin
      if (load_count == 4'd15) begin
        load_active <= 1'b0;
      end
      load_count <= load_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_half <= 1'b0;
    end else if (errload_valid) begin
      load_half <= errload_half;
    end
  end

  assign err_ren = load_active;
  assign err_raddr = {load_half, load_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= load_active;
    end
  end

  // Shift the words in, symbol 15 enters last
  always_ff @(posedge clk) begin
    if (capture) begin
      err_symbol[15] <= err_rdata[31:0];
      for (int m = 0; m < 15; m++) begin
        err_symbol[m] <= err_symbol[m + 1];
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] unused_err;
  assign unused_err = err_rdata[45:32];
  /* verilator lint_on UNUSEDSIGNAL */

  // Select the input samples
  logic                 in_valid;
  logic [1:0]           in_cycle;
  logic signed [IW-1:0] sample [8];

  assign in_valid = job_active;
  assign in_cycle = job_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (job_type == JOB_WIN) begin
        if (job_count[1]) begin
          sample[i] = '0;
        end else begin
          sample[i] = win_hold[{job_count[0], 3'(i)}];
        end
      end else if (job_type == JOB_ERR) begin
        if (job_count[1]) begin
          sample[i] = IW'(signed'(err_symbol[{job_count[0], 3'(i)}][8 * job_index +: 8]));
        end else begin
          sample[i] = '0;
        end
      end else begin
        sample[i] = IW'(dec_level[i]);
      end
    end
  end

  // Queue job tags, four jobs in flight at most
  logic [7:0] meta [4];
  logic [1:0] meta_wr;
  logic [1:0] meta_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_wr <= 2'd0;
    end else if (in_valid && (in_cycle == 2'd0)) begin
      meta_wr <= meta_wr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && (in_cycle == 2'd0)) begin
      meta[meta_wr] <= {job_type, job_index, job_tag};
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
      stage_cycle[1] <= in_cycle;
      for (int d = 2; d <= DEPTH; d++) begin
        stage_valid[d] <= stage_valid[d - 1];
        stage_cycle[d] <= stage_cycle[d - 1];
      end
    end
  end

  // Pair the samples into complex lanes
  logic signed [IW-1:0] z_re [4];
  logic signed [IW-1:0] z_im [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      z_re[m] = sample[2 * m];
      z_im[m] = sample[2 * m + 1];
    end
  end

  // Run the 16-point core
  logic signed [ZW-1:0] core_re [4];
  logic signed [ZW-1:0] core_im [4];

  fext_xform_dft16 #(
    .IW  (IW),
    .PAD (PAD)
  ) u_dft16 (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_cycle (in_cycle),
    .in_re    (z_re),
    .in_im    (z_im),
    .out_re   (core_re),
    .out_im   (core_im)
  );

  // Keep rows 0..3 of a job through its four split cycles
  logic signed [ZW-1:0] late_re [2][4];
  logic signed [ZW-1:0] late_im [2][4];
  logic signed [ZW-1:0] row_re [4][4];
  logic signed [ZW-1:0] row_im [4][4];

  always_ff @(posedge clk) begin
    late_re[0] <= core_re;
    late_im[0] <= core_im;
    late_re[1] <= late_re[0];
    late_im[1] <= late_im[0];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[ST_ROWS] && (stage_cycle[ST_ROWS] == 2'd0)) begin
      row_re[0] <= late_re[1];
      row_im[0] <= late_im[1];
      row_re[1] <= late_re[0];
      row_im[1] <= late_im[0];
      row_re[2] <= core_re;
      row_im[2] <= core_im;
    end
    if (stage_valid[ST_SPLIT] && (stage_cycle[ST_SPLIT] == 2'd0)) begin
      row_re[3] <= core_re;
      row_im[3] <= core_im;
    end
  end

  // Split the real transform, lane b pairs Z[4q+b] with Z[-(4q+b)]
  logic [1:0]           split_q;
  logic [1:0]           split_r;
  logic signed [ZW-1:0] row3_re [4];
  logic signed [ZW-1:0] row3_im [4];
  logic signed [ZW-1:0] zk_re [4];
  logic signed [ZW-1:0] zk_im [4];
  logic signed [ZW-1:0] zm_re [4];
  logic signed [ZW-1:0] zm_im [4];

  assign split_q = stage_cycle[ST_SPLIT];
  assign split_r = 2'd3 - split_q;
  assign row3_re = (split_q == 2'd0) ? core_re : row_re[3];
  assign row3_im = (split_q == 2'd0) ? core_im : row_im[3];

  always_comb begin
    zk_re[0] = row_re[0][split_q];
    zk_im[0] = row_im[0][split_q];
    zm_re[0] = row_re[0][2'd0 - split_q];
    zm_im[0] = row_im[0][2'd0 - split_q];
    zk_re[1] = row_re[1][split_q];
    zk_im[1] = row_im[1][split_q];
    zm_re[1] = row3_re[split_r];
    zm_im[1] = row3_im[split_r];
    zk_re[2] = row_re[2][split_q];
    zk_im[2] = row_im[2][split_q];
    zm_re[2] = row_re[2][split_r];
    zm_im[2] = row_im[2][split_r];
    zk_re[3] = row3_re[split_q];
    zk_im[3] = row3_im[split_q];
    zm_re[3] = row_re[1][split_r];
    zm_im[3] = row_im[1][split_r];
  end

  logic signed [FW-1:0] f_re [4];
  logic signed [FW-1:0] f_im [4];
  logic signed [GW-1:0] g_re [4];
  logic signed [GW-1:0] g_im [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if ((b == 0) && (split_q == 2'd0)) begin
        f_re[b] <= (FW'(zk_re[b]) + FW'(zk_im[b])) <<< 1;
        f_im[b] <= (FW'(zk_re[b]) - FW'(zk_im[b])) <<< 1;
        g_re[b] <= '0;
        g_im[b] <= '0;
      end else begin
        f_re[b] <= FW'(zk_re[b]) + FW'(zm_re[b]);
        f_im[b] <= FW'(zk_im[b]) - FW'(zm_im[b]);
        g_re[b] <= GW'(zk_re[b]) - GW'(zm_re[b]);
        g_im[b] <= GW'(zk_im[b]) + GW'(zm_im[b]);
      end
    end
  end

  // Apply the split twiddles T32[4q+b] and add F
  logic signed [PW-1:0] h_re [4];
  logic signed [PW-1:0] h_im [4];

  for (genvar b = 0; b < 4; b++) begin : g_split
    fext_xform_twiddle #(
      .AW    (GW),
      .DW    (FW),
      .TW_RE ('{int'(T32_RE[b]), int'(T32_RE[4 + b]), int'(T32_RE[8 + b]), int'(T32_RE[12 + b])}),
      .TW_IM ('{int'(T32_IM[b]), int'(T32_IM[4 + b]), int'(T32_IM[8 + b]), int'(T32_IM[12 + b])})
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

  // Round F + H, then halve with rounding
  logic signed [SW-1:0] x_re [4];
  logic signed [SW-1:0] x_im [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic signed [PW-1:0] s_re;
      logic signed [PW-1:0] s_im;
      s_re = (h_re[b] >>> 1) + signed'(PW'(h_re[b][0]));
      s_im = (h_im[b] >>> 1) + signed'(PW'(h_im[b][0]));
      x_re[b] <= SW'((s_re >>> 1) + signed'(PW'(s_re[0])));
      x_im[b] <= SW'((s_im >>> 1) + signed'(PW'(s_im[0])));
    end
  end

  // Saturate spectra to 16 bits, window words stay full width
  localparam logic signed [SW-1:0] MAX16 = SW'(32767);
  localparam logic signed [SW-1:0] MIN16 = -SW'(32768);

  function automatic logic [23:0] sat16(logic signed [SW-1:0] v);
    if (v > MAX16) begin
      return 24'h007fff;
    end else if (v < MIN16) begin
      return 24'hff8000;
    end else begin
      return 24'(v);
    end
  endfunction

  // Register the outputs
  logic [1:0] out_type_next;

  assign out_type_next = (stage_cycle[ST_OUT] == 2'd0) ? meta[meta_rd][7:6] : out_type;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_bin <= 2'd0;
      meta_rd <= 2'd0;
    end else begin
      out_valid <= stage_valid[ST_OUT];
      out_bin <= stage_cycle[ST_OUT];
      if (stage_valid[ST_OUT] && (stage_cycle[ST_OUT] == 2'd0)) begin
        meta_rd <= meta_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[ST_OUT] && (stage_cycle[ST_OUT] == 2'd0)) begin
      out_type <= meta[meta_rd][7:6];
      out_index <= meta[meta_rd][5:4];
      out_tag <= meta[meta_rd][3:0];
    end
    for (int b = 0; b < 4; b++) begin
      if (out_type_next == JOB_WIN) begin
        out_word[b] <= {x_im[b][23:0], x_re[b][23:0]};
      end else begin
        out_word[b] <= {sat16(x_im[b]), sat16(x_re[b])};
      end
    end
  end

endmodule
