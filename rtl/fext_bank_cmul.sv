// Bank complex multiplier
module fext_bank_cmul #(
  parameter int AW = 23,
  parameter int BW = 16,
  parameter bit CONJ = 1'b0,
  localparam int PW = AW + BW + 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic signed [AW-1:0] a_re,
  input  logic signed [AW-1:0] a_im,
  input  logic signed [BW-1:0] b_re,
  input  logic signed [BW-1:0] b_im,
  input  logic                 elementwise,
  output logic signed [PW-1:0] p_re,
  output logic signed [PW-1:0] p_im
);
  localparam int LW = AW + 9;
  localparam int HW = AW + BW - 8;
  localparam int FW = AW + BW;

  // Split the second operand into a signed high part and an unsigned low byte
  logic signed [8:0]      b_re_lo;
  logic signed [8:0]      b_im_lo;
  logic signed [BW-9:0]   b_re_hi;
  logic signed [BW-9:0]   b_im_hi;

  assign b_re_lo = $signed({1'b0, b_re[7:0]});
  assign b_im_lo = $signed({1'b0, b_im[7:0]});
  assign b_re_hi = b_re[BW-1:8];
  assign b_im_hi = b_im[BW-1:8];

  // Form the partial products
  logic signed [LW-1:0] rr_lo_q;
  logic signed [LW-1:0] ii_lo_q;
  logic signed [LW-1:0] ri_lo_q;
  logic signed [LW-1:0] ir_lo_q;
  logic signed [HW-1:0] rr_hi_q;
  logic signed [HW-1:0] ii_hi_q;
  logic signed [HW-1:0] ri_hi_q;
  logic signed [HW-1:0] ir_hi_q;
  logic                 elementwise_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_lo_q <= '0;
      ii_lo_q <= '0;
      ri_lo_q <= '0;
      ir_lo_q <= '0;
      rr_hi_q <= '0;
      ii_hi_q <= '0;
      ri_hi_q <= '0;
      ir_hi_q <= '0;
      elementwise_q <= 1'b0;
    end else begin
      rr_lo_q <= LW'(a_re) * LW'(b_re_lo);
      ii_lo_q <= LW'(a_im) * LW'(b_im_lo);
      ri_lo_q <= LW'(a_re) * LW'(b_im_lo);
      ir_lo_q <= LW'(a_im) * LW'(b_re_lo);
      rr_hi_q <= HW'(a_re) * HW'(b_re_hi);
      ii_hi_q <= HW'(a_im) * HW'(b_im_hi);
      ri_hi_q <= HW'(a_re) * HW'(b_im_hi);
      ir_hi_q <= HW'(a_im) * HW'(b_re_hi);
      elementwise_q <= elementwise;
    end
  end

  // Merge the halves and form the complex result
  logic signed [FW-1:0] rr;
  logic signed [FW-1:0] ii;
  logic signed [FW-1:0] ri;
  logic signed [FW-1:0] ir;

  assign rr = $signed({rr_hi_q, 8'd0}) + FW'(rr_lo_q);
  assign ii = $signed({ii_hi_q, 8'd0}) + FW'(ii_lo_q);
  assign ri = $signed({ri_hi_q, 8'd0}) + FW'(ri_lo_q);
  assign ir = $signed({ir_hi_q, 8'd0}) + FW'(ir_lo_q);

  logic signed [PW-1:0] re_sum;
  logic signed [PW-1:0] im_sum;

  always_comb begin
    if (elementwise_q) begin
      re_sum = PW'(rr);
      im_sum = PW'(ii);
    end else if (CONJ) begin
      re_sum = PW'(rr) + PW'(ii);
      im_sum = PW'(ir) - PW'(ri);
    end else begin
      re_sum = PW'(rr) - PW'(ii);
      im_sum = PW'(ri) + PW'(ir);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p_re <= '0;
      p_im <= '0;
    end else begin
      p_re <= re_sum;
      p_im <= im_sum;
    end
  end
endmodule
