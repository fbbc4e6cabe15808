// 16-point radix-4 transform core
module fext_xform_dft16 #(
  parameter int IW = 19,
  parameter int PAD = 0
) (
  input  logic                   clk,
  input  logic                   rst,

  // input cycle m1 carries z[4*m1+lane], sampled at the end of the cycle
  input  logic                   in_valid,
  input  logic [1:0]             in_cycle,
  input  logic signed [IW-1:0]   in_re [4],
  input  logic signed [IW-1:0]   in_im [4],

  // output cycle k1 carries Z[k1+4*lane], PAD+3 cycles after the last input cycle
  output logic signed [IW+4:0]   out_re [4],
  output logic signed [IW+4:0]   out_im [4]
);

  localparam int AW = IW + 3;
  localparam int ZW = IW + 5;
  localparam int TAPS = PAD + 4;

  // Delay the inputs, the last four form one job
  logic signed [IW-1:0] line_re [TAPS][4];
  logic signed [IW-1:0] line_im [TAPS][4];
  logic                 line_valid [TAPS];
  logic [1:0]           line_cycle [TAPS];

  always_ff @(posedge clk) begin
    line_re[0] <= in_re;
    line_im[0] <= in_im;
    for (int t = 1; t < TAPS; t++) begin
      line_re[t] <= line_re[t - 1];
      line_im[t] <= line_im[t - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TAPS; t++) begin
        line_valid[t] <= 1'b0;
        line_cycle[t] <= 2'd0;
      end
    end else begin
      line_valid[0] <= in_valid;
      line_cycle[0] <= in_cycle;
      for (int t = 1; t < TAPS; t++) begin
        line_valid[t] <= line_valid[t - 1];
        line_cycle[t] <= line_cycle[t - 1];
      end
    end
  end

  // Form the first radix-4 stage over the input cycles
  logic                 load;
  logic signed [AW-1:0] y_re [4][4];
  logic signed [AW-1:0] y_im [4][4];

  assign load = line_valid[PAD] && (line_cycle[PAD] == 2'd3);

  always_comb begin
    for (int m2 = 0; m2 < 4; m2++) begin
      logic signed [AW-1:0] s02_re;
      logic signed [AW-1:0] s02_im;
      logic signed [AW-1:0] d02_re;
      logic signed [AW-1:0] d02_im;
      logic signed [AW-1:0] s13_re;
      logic signed [AW-1:0] s13_im;
      logic signed [AW-1:0] d13_re;
      logic signed [AW-1:0] d13_im;
      s02_re = AW'(line_re[PAD + 3][m2]) + AW'(line_re[PAD + 1][m2]);
      s02_im = AW'(line_im[PAD + 3][m2]) + AW'(line_im[PAD + 1][m2]);
      d02_re = AW'(line_re[PAD + 3][m2]) - AW'(line_re[PAD + 1][m2]);
      d02_im = AW'(line_im[PAD + 3][m2]) - AW'(line_im[PAD + 1][m2]);
      s13_re = AW'(line_re[PAD + 2][m2]) + AW'(line_re[PAD][m2]);
      s13_im = AW'(line_im[PAD + 2][m2]) + AW'(line_im[PAD][m2]);
      d13_re = AW'(line_re[PAD + 2][m2]) - AW'(line_re[PAD][m2]);
      d13_im = AW'(line_im[PAD + 2][m2]) - AW'(line_im[PAD][m2]);
      y_re[0][m2] = s02_re + s13_re;
      y_im[0][m2] = s02_im + s13_im;
      y_re[1][m2] = d02_re + d13_im;
      y_im[1][m2] = d02_im - d13_re;
      y_re[2][m2] = s02_re - s13_re;
      y_im[2][m2] = s02_im - s13_im;
      y_re[3][m2] = d02_re - d13_im;
      y_im[3][m2] = d02_im + d13_re;
    end
  end

  // Hold rows 1..3 and hand them on one per cycle
  logic signed [AW-1:0] hold_re [1:3][4];
  logic signed [AW-1:0] hold_im [1:3][4];

  always_ff @(posedge clk) begin
    hold_re[1] <= load ? y_re[1] : hold_re[2];
    hold_im[1] <= load ? y_im[1] : hold_im[2];
    hold_re[2] <= load ? y_re[2] : hold_re[3];
    hold_im[2] <= load ? y_im[2] : hold_im[3];
    hold_re[3] <= y_re[3];
    hold_im[3] <= y_im[3];
  end

  // Multiply by the twiddles, row 0 passing as the addend of a zero twiddle
  logic [1:0] row;
  logic [1:0] tw_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      row <= 2'd0;
    end else if (load) begin
      row <= 2'd1;
    end else begin
      row <= row + 2'd1;
    end
  end

  assign tw_sel = load ? 2'd0 : row;

  logic signed [AW+2:0] tw_re [4];
  logic signed [AW+2:0] tw_im [4];
  logic signed [AW-1:0] row0_re [4];
  logic signed [AW-1:0] row0_im [4];

  always_comb begin
    for (int m2 = 0; m2 < 4; m2++) begin
      row0_re[m2] = load ? y_re[0][m2] : '0;
      row0_im[m2] = load ? y_im[0][m2] : '0;
    end
  end

  for (genvar m2 = 0; m2 < 4; m2++) begin : g_twiddle
    fext_xform_twiddle #(
      .AW    (AW),
      .DW    (AW),
      .TW_RE ('{0, int'(fext_pkg::T16_RE[m2]), int'(fext_pkg::T16_RE[(2 * m2) % 16]), int'(fext_pkg::T16_RE[(3 * m2) % 16])}),
      .TW_IM ('{0, int'(fext_pkg::T16_IM[m2]), int'(fext_pkg::T16_IM[(2 * m2) % 16]), int'(fext_pkg::T16_IM[(3 * m2) % 16])})
    ) u_twiddle (
      .clk    (clk),
      .sel    (tw_sel),
      .a_re   (hold_re[1][m2]),
      .a_im   (hold_im[1][m2]),
      .add_re (row0_re[m2]),
      .add_im (row0_im[m2]),
      .p_re   (tw_re[m2]),
      .p_im   (tw_im[m2])
    );
  end

  // Round the twiddle products
  logic signed [AW-1:0] b_re [4];
  logic signed [AW-1:0] b_im [4];

  always_comb begin
    for (int m2 = 0; m2 < 4; m2++) begin
      b_re[m2] = AW'((tw_re[m2] >>> 1) + signed'((AW + 3)'(tw_re[m2][0])));
      b_im[m2] = AW'((tw_im[m2] >>> 1) + signed'((AW + 3)'(tw_im[m2][0])));
    end
  end

  // Form the second radix-4 stage across the lanes
  logic signed [ZW-1:0] s02_re;
  logic signed [ZW-1:0] s02_im;
  logic signed [ZW-1:0] d02_re;
  logic signed [ZW-1:0] d02_im;
  logic signed [ZW-1:0] s13_re;
  logic signed [ZW-1:0] s13_im;
  logic signed [ZW-1:0] d13_re;
  logic signed [ZW-1:0] d13_im;

  always_comb begin
    s02_re = ZW'(b_re[0]) + ZW'(b_re[2]);
    s02_im = ZW'(b_im[0]) + ZW'(b_im[2]);
    d02_re = ZW'(b_re[0]) - ZW'(b_re[2]);
    d02_im = ZW'(b_im[0]) - ZW'(b_im[2]);
    s13_re = ZW'(b_re[1]) + ZW'(b_re[3]);
    s13_im = ZW'(b_im[1]) + ZW'(b_im[3]);
    d13_re = ZW'(b_re[1]) - ZW'(b_re[3]);
    d13_im = ZW'(b_im[1]) - ZW'(b_im[3]);
  end

  always_ff @(posedge clk) begin
    out_re[0] <= s02_re + s13_re;
    out_im[0] <= s02_im + s13_im;
    out_re[1] <= d02_re + d13_im;
    out_im[1] <= d02_im - d13_re;
    out_re[2] <= s02_re - s13_re;
    out_im[2] <= s02_im - s13_im;
    out_re[3] <= d02_re - d13_im;
    out_im[3] <= d02_im + d13_re;
  end

endmodule
