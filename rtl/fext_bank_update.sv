// Coefficient update pipeline
module fext_bank_update #(
  parameter int GW = 33
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [45:0]          coef,
  input  logic signed [GW-1:0] grad_re,
  input  logic signed [GW-1:0] grad_im,
  input  logic [3:0]           step,
  input  logic [3:0]           leak,
  output logic [45:0]          coef_new
);
  // Rounding right shifts are split as rs(v, s) = (v >>> s) + v[s-1], so that
  // stage 1 holds only shifts and one subtraction and stage 2 a single addition.
  function automatic logic signed [24:0] shift_grad(input logic signed [GW-1:0] value, input logic [3:0] s);
    logic signed [GW-1:0] shifted;
    shifted = value >>> s;
    if (shifted > GW'(25'sh0ffffff)) begin
      return 25'sh0ffffff;
    end else if (shifted < -GW'(26'sh1000000)) begin
      return -25'sh1000000;
    end
    return shifted[24:0];
  endfunction

  function automatic logic round_bit(input logic [15:0] value, input logic [3:0] s);
    return (s == 4'd0) ? 1'b0 : value[s - 4'd1];
  endfunction

  function automatic logic signed [22:0] leak_part(input logic signed [22:0] value, input logic [3:0] s);
    if (s == 4'd0) begin
      return '0;
    end
    return value >>> s;
  endfunction

  function automatic logic [22:0] sat23(input logic signed [26:0] value);
    if (value > 27'sh03fffff) begin
      return 23'h3fffff;
    end else if (value < -27'sh0400000) begin
      return 23'h400000;
    end
    return value[22:0];
  endfunction

  // Copy the round settings next to each shifter
  // They are steady for a whole round, and the copies split the fan-out of the shift controls.
  logic [3:0] step_re_q;
  logic [3:0] step_im_q;
  logic [3:0] leak_re_q;
  logic [3:0] leak_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_re_q <= '0;
      step_im_q <= '0;
      leak_re_q <= '0;
      leak_im_q <= '0;
    end else begin
      step_re_q <= step;
      step_im_q <= step;
      leak_re_q <= leak;
      leak_im_q <= leak;
    end
  end

  // Shift the gradient and the leakage term
  logic signed [22:0] coef_re_q;
  logic signed [22:0] coef_im_q;
  logic signed [22:0] leak_re_q2;
  logic signed [22:0] leak_im_q2;
  logic               leak_carry_re_q;
  logic               leak_carry_im_q;
  logic signed [24:0] grad_re_q;
  logic signed [24:0] grad_im_q;
  logic               carry_re_q;
  logic               carry_im_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_re_q <= '0;
      coef_im_q <= '0;
      leak_re_q2 <= '0;
      leak_im_q2 <= '0;
      leak_carry_re_q <= 1'b0;
      leak_carry_im_q <= 1'b0;
      grad_re_q <= '0;
      grad_im_q <= '0;
      carry_re_q <= 1'b0;
      carry_im_q <= 1'b0;
    end else begin
      coef_re_q <= coef[22:0];
      coef_im_q <= coef[45:23];
      leak_re_q2 <= leak_part(coef[22:0], leak_re_q);
      leak_im_q2 <= leak_part(coef[45:23], leak_im_q);
      leak_carry_re_q <= round_bit(coef[15:0], leak_re_q);
      leak_carry_im_q <= round_bit(coef[38:23], leak_im_q);
      grad_re_q <= shift_grad(grad_re, step_re_q);
      grad_im_q <= shift_grad(grad_im, step_im_q);
      carry_re_q <= round_bit(grad_re[15:0], step_re_q);
      carry_im_q <= round_bit(grad_im[15:0], step_im_q);
    end
  end

  // Add and saturate
  // W - rs(W, leak) + rs(G, step) in one three-operand sum, with both rounding bits.
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;

  assign sum_re = 27'(coef_re_q) - 27'(leak_re_q2) + 27'(grad_re_q) - 27'(leak_carry_re_q) + 27'(carry_re_q);
  assign sum_im = 27'(coef_im_q) - 27'(leak_im_q2) + 27'(grad_im_q) - 27'(leak_carry_im_q) + 27'(carry_im_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_new <= '0;
    end else begin
      coef_new <= {sat23(sum_im), sat23(sum_re)};
    end
  end

endmodule
