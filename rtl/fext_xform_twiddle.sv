// Transform twiddle multiplier
module fext_xform_twiddle #(
  parameter int AW = 22,
  parameter int DW = 22,
  parameter int TW_RE [4] = '{16384, 16384, 16384, 16384},
  parameter int TW_IM [4] = '{0, 0, 0, 0},
  localparam int PW = ((AW > DW) ? AW : DW) + 16
) (
  input  logic                 clk,
  input  logic [1:0]           sel,
  input  logic signed [AW-1:0] a_re,
  input  logic signed [AW-1:0] a_im,
  input  logic signed [DW-1:0] add_re,
  input  logic signed [DW-1:0] add_im,
  output logic signed [PW-14:0] p_re,
  output logic signed [PW-14:0] p_im
);

  // Find the constant magnitudes, slot 2e is |TW_RE[e]| and slot 2e+1 is |TW_IM[e]|
  function automatic int slot_mag(int s);
    int v;
    v = (s % 2 == 0) ? TW_RE[s / 2] : TW_IM[s / 2];
    return (v < 0) ? -v : v;
  endfunction

  function automatic int first_slot(int s);
    int f;
    f = s;
    for (int i = s - 1; i >= 0; i--) begin
      if (slot_mag(i) == slot_mag(s)) begin
        f = i;
      end
    end
    return f;
  endfunction

  function automatic int distinct_mags();
    int n;
    n = 0;
    for (int s = 0; s < 8; s++) begin
      if ((slot_mag(s) != 0) && (first_slot(s) == s)) begin
        n++;
      end
    end
    return n;
  endfunction

  logic [PW-1:0] term_re;
  logic [PW-1:0] term_im;

  // Four constant pairs cost more as constant products than as three shared multipliers.
  if (distinct_mags() > 3) begin : g_gauss
    logic signed [15:0]   c_re;
    logic signed [16:0]   c_diff;
    logic signed [16:0]   c_sum;
    logic signed [AW:0]   a_sum;
    logic signed [PW-1:0] k1;
    logic signed [PW-1:0] k2;
    logic signed [PW-1:0] k3;

    // Select the constants of the twiddle
    always_comb begin
      c_re = '0;
      c_diff = '0;
      c_sum = '0;
      for (int e = 0; e < 4; e++) begin
        if (sel == 2'(e)) begin
          c_re = 16'(TW_RE[e]);
          c_diff = 17'(TW_IM[e] - TW_RE[e]);
          c_sum = 17'(TW_RE[e] + TW_IM[e]);
        end
      end
    end

    // Multiply with three products
    assign a_sum = (AW + 1)'(a_re) + (AW + 1)'(a_im);
    assign k1 = a_sum * c_re;
    assign k2 = a_re * c_diff;
    assign k3 = a_im * c_sum;
    assign term_re = k1 - k3;
    assign term_im = k1 + k2;
  end else begin : g_constant
    logic signed [PW-1:0] a_re_ext;
    logic signed [PW-1:0] a_im_ext;
    logic signed [PW-1:0] own_re [8];
    logic signed [PW-1:0] own_im [8];
    logic signed [PW-1:0] prod_re [8];
    logic signed [PW-1:0] prod_im [8];

    assign a_re_ext = PW'(a_re);
    assign a_im_ext = PW'(a_im);

    // Form each distinct constant product once, a zero constant gives zero even for an unknown input
    for (genvar s = 0; s < 8; s++) begin : g_prod
      if (slot_mag(s) == 0) begin : g_zero
        assign own_re[s] = '0;
        assign own_im[s] = '0;
      end else if (first_slot(s) == s) begin : g_own
        localparam logic signed [PW-1:0] MAG = PW'(slot_mag(s));
        assign own_re[s] = a_re_ext * MAG;
        assign own_im[s] = a_im_ext * MAG;
      end else begin : g_shared
        assign own_re[s] = '0;
        assign own_im[s] = '0;
      end
      assign prod_re[s] = own_re[first_slot(s)];
      assign prod_im[s] = own_im[first_slot(s)];
    end

    // Pick the operands and signs of the selected twiddle
    logic [PW-1:0] op_rr;
    logic [PW-1:0] op_ii;
    logic [PW-1:0] op_ri;
    logic [PW-1:0] op_ir;
    logic          neg_rr;
    logic          neg_ii;
    logic          neg_ri;
    logic          neg_ir;

    always_comb begin
      op_rr = prod_re[0];
      op_ii = prod_im[1];
      op_ri = prod_re[1];
      op_ir = prod_im[0];
      neg_rr = 1'b0;
      neg_ii = 1'b0;
      neg_ri = 1'b0;
      neg_ir = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (sel == 2'(e)) begin
          op_rr = prod_re[2 * e];
          op_ii = prod_im[2 * e + 1];
          op_ri = prod_re[2 * e + 1];
          op_ir = prod_im[2 * e];
          neg_rr = TW_RE[e] < 0;
          neg_ii = TW_IM[e] >= 0;
          neg_ri = TW_IM[e] < 0;
          neg_ir = TW_RE[e] < 0;
        end
      end
    end

    // Add the signed products, negation folded into the carry inputs
    assign term_re = (op_rr ^ {PW{neg_rr}}) + (op_ii ^ {PW{neg_ii}}) + PW'(neg_rr) + PW'(neg_ii);
    assign term_im = (op_ri ^ {PW{neg_ri}}) + (op_ir ^ {PW{neg_ir}}) + PW'(neg_ri) + PW'(neg_ir);
  end

  // Add the addend above the rounding point
  logic [PW-1:0] sum_re;
  logic [PW-1:0] sum_im;

  assign sum_re = term_re + (PW'(add_re) << 14);
  assign sum_im = term_im + (PW'(add_im) << 14);

  // Keep bit 13 and up, the rounding bit is added by the next stage
  always_ff @(posedge clk) begin
    p_re <= sum_re[PW-1:13];
    p_im <= sum_im[PW-1:13];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] unused_low;
  assign unused_low = sum_re[12:0] ^ sum_im[12:0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
