// Slow clock phase in the root domain
module fext_phase (
  input  logic                root_clk,
  input  logic                half_clk,
  input  logic                qtr_clk,
  input  logic                rst_root,
  input  logic                rst_half,
  input  logic                rst_qtr,
  output logic                ph_half,
  output logic                ph_qtr,
  output logic                half_edge
);

  logic half_toggle;
  logic qtr_toggle;
  logic half_seen;
  logic qtr_seen;
  logic qtr_seen_d;
  logic qtr_seen_d2;
  logic half_in_reset;
  logic qtr_in_reset;

  // toggle once per slow cycle
  always_ff @(posedge half_clk) begin
    if (rst_half) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
    end
  end

  always_ff @(posedge qtr_clk) begin
    if (rst_qtr) begin
      qtr_toggle <= 1'b0;
    end else begin
      qtr_toggle <= ~qtr_toggle;
    end
  end

  // The slow domains may clear their toggles only after the root side is
  // released, because their synchronizers release on their own later edges.
  // Hold the phases low until each slow reset is seen released to avoid
  // phases from stale toggles.
  always_ff @(posedge root_clk) begin
    if (rst_root) begin
      half_in_reset <= 1'b1;
      qtr_in_reset  <= 1'b1;
    end else begin
      half_in_reset <= rst_half;
      qtr_in_reset  <= rst_qtr;
    end
  end

  // A toggle launched at slow edge E is first seen by the root samples at E+1.
  // For clk_half that root cycle is the one before the next edge (E+2), so the
  // sample change itself is the phase. For clk_qtr the next edge is E+4, so the
  // change is delayed by two more root cycles.
  // half_edge is high in the root cycle that begins at a clk_half rising edge.
  // Registers that clk_half reads load on it, because their new value then
  // appears in the phase cycle even when a realignment stretches clk_half.
  assign half_edge = !half_in_reset && (half_toggle ^ half_seen);

  always_ff @(posedge root_clk) begin
    if (rst_root) begin
      half_seen   <= 1'b0;
      ph_half     <= 1'b0;
      qtr_seen    <= 1'b0;
      qtr_seen_d  <= 1'b0;
      qtr_seen_d2 <= 1'b0;
      ph_qtr      <= 1'b0;
    end else begin
      half_seen   <= half_toggle;
      ph_half     <= half_edge;
      qtr_seen    <= qtr_toggle;
      qtr_seen_d  <= qtr_seen;
      qtr_seen_d2 <= qtr_seen_d;
      ph_qtr      <= !qtr_in_reset && (qtr_seen_d ^ qtr_seen_d2);
    end
  end

endmodule
