// Clock generation
module fext_clkgen (
  input  logic                clk_root,
  input  logic                clk_reg,
  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic                rst_root,
  input  logic                clk_sync,
  output logic                root_clk,
  output logic                half_clk,
  output logic                qtr_clk,
  output logic                reg_clk
);

  logic       sync_q;
  logic       reset_q;
  logic [7:0] reset_age;
  logic       divider_clear;
  logic [1:0] divider;
  logic [1:0] target;
  logic       stretch;
  logic       half_bypass;
  logic       qtr_bypass;

  // select the root and register sources
  fext_clock_mux u_root_mux (
    .clk0    (clk_root),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (root_clk)
  );

  fext_clock_mux u_reg_mux (
    .clk0    (clk_reg),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (reg_clk)
  );

  // register the sync pulse
  always_ff @(posedge root_clk) begin
    if (rst_root) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= clk_sync;
    end
  end

  // copy the root reset next to the divider
  // The divider is clocked at the root mux, ahead of the register trees, so it
  // takes the reset from this local copy rather than from the whole reset tree.
  always_ff @(posedge root_clk) begin
    reset_q <= rst_root;
  end

  // count root edges in reset
  // The divider keeps running for the first 8 root edges of a reset, so the
  // half and qtr domains see at least two edges with their reset asserted
  // before their clocks stop. A shift register is used because it also
  // settles from an unknown power-up state.
  always_ff @(posedge root_clk) begin
    if (!rst_root) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[6:0], 1'b1};
    end
  end

  assign divider_clear = reset_q && reset_age[7];

  // Down counter: bit 0 is clk_half, bit 1 is clk_qtr, and both rise on the
  // 0 -> 3 step, so every clk_qtr rising edge is also a clk_half rising edge.
  //
  // Realignment: target runs beside the divider and is set to 2 by a clk_sync
  // pulse, so a pulse sampled at root edge k puts the clk_qtr rising edges on
  // root edges k + 4j. While the divider differs from target it holds in state
  // 3 or 1 (the states after a clk_half rising edge), which stretches the high
  // phase of clk_half by one root cycle per hold and never shortens a phase.
  // At most three holds are needed, so clk_qtr rises on edge k + 8 and every
  // fourth root edge after it, from any divider state.
  assign stretch = !reset_q && !sync_q && divider[0] && (divider != target);

  always_ff @(posedge root_clk) begin
    if (divider_clear) begin
      divider <= 2'd0;
      target  <= 2'd0;
    end else begin
      if (sync_q) begin
        target <= 2'd2;
      end else begin
        target <= target - 2'd1;
      end
      if (!stretch) begin
        divider <= divider - 2'd1;
      end
    end
  end

  // bypass the divider in shift mode
  fext_clock_delay u_half_delay (
    .clk_in  (root_clk),
    .clk_out (half_bypass)
  );

  fext_clock_delay u_qtr_delay (
    .clk_in  (root_clk),
    .clk_out (qtr_bypass)
  );

  fext_clock_mux u_half_mux (
    .clk0    (divider[0]),
    .clk1    (half_bypass),
    .sel     (scan_mode),
    .clk_out (half_clk)
  );

  fext_clock_mux u_qtr_mux (
    .clk0    (divider[1]),
    .clk1    (qtr_bypass),
    .sel     (scan_mode),
    .clk_out (qtr_clk)
  );

endmodule
