// Clock generation
module fext_clkgen (
  input  logic                clk_root,
  input  logic                clk_reg,
  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic                rst_src,
  input  logic                clk_sync,
  output logic                src_clk,
  output logic                root_clk,
  output logic                half_clk,
  output logic                qtr_clk,
  output logic                reg_clk
);

  logic       reset_q;
  logic       sync_q;
  logic [7:0] reset_age;
  logic       stopped;
  logic [1:0] divider;
  logic [1:0] target;
  logic       stretch;
  logic       root_en;
  logic       half_en;
  logic       qtr_en;

  // select the root and register sources
  fext_clock_mux u_root_mux (
    .clk0    (clk_root),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (src_clk)
  );

  fext_clock_mux u_reg_mux (
    .clk0    (clk_reg),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (reg_clk)
  );

  // copy the counter's reset into one flop
  // rst_src asserts asynchronously, so only this flop samples it, and the gate
  // enables change only just after a source edge.
  always_ff @(posedge src_clk) begin
    reset_q <= rst_src;
  end

  // register the sync pulse
  // The port register is a leaf of the root tree, so clk_sync is captured at
  // the root registers' mean clock arrival like the other clk_root inputs.
  always_ff @(posedge root_clk) begin
    if (reset_q) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= clk_sync;
    end
  end

  // count source edges in reset
  // The counter keeps running for the first 8 edges of a reset, so every
  // domain sees its reset asserted before the gates close. A shift register
  // is used because it also settles from an unknown power-up state.
  always_ff @(posedge src_clk) begin
    if (!reset_q) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[6:0], 1'b1};
    end
  end

  assign stopped = reset_q && reset_age[7];

  // Down counter: clk_half rises with bit 0 and clk_qtr on the 0 -> 3 step,
  // so every clk_qtr rising edge is also a clk_half rising edge.
  //
  // Realignment: target runs beside the counter and is set to 2 by a clk_sync
  // pulse, so a pulse sampled at root edge k puts the clk_qtr rising edges on
  // root edges k + 4j. While the counter differs from target it holds in state
  // 3 or 1 (the states after a clk_half rising edge), which lengthens a
  // clk_half period by one root cycle per hold and never shortens one. At most
  // three holds are needed, so clk_qtr rises on edge k + 8 and every fourth
  // root edge after it, from any counter state.
  assign stretch = !reset_q && !sync_q && divider[0] && (divider != target);

  always_ff @(posedge src_clk) begin
    if (stopped) begin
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

  // enable each gate for the edge that its clock rises on
  assign root_en = !stopped;
  assign half_en = !stopped && !divider[0];
  assign qtr_en  = !stopped && (divider == 2'd0);

  // gate the three trees from the same source
  // The three legs are built of the same cells, so their delays track across
  // corners. In shift the test enable holds every gate open.
  fext_clock_gate u_root_gate (
    .clk     (src_clk),
    .enable  (root_en),
    .test_en (scan_mode),
    .gclk    (root_clk)
  );

  fext_clock_gate u_half_gate (
    .clk     (src_clk),
    .enable  (half_en),
    .test_en (scan_mode),
    .gclk    (half_clk)
  );

  fext_clock_gate u_qtr_gate (
    .clk     (src_clk),
    .enable  (qtr_en),
    .test_en (scan_mode),
    .gclk    (qtr_clk)
  );

  // check the gate enables
  // Every qtr edge is a half edge and every half edge a root edge, and no
  // divided period is shorter than nominal. Scan mode holds the gates open,
  // and the counter is left out while its reset is asserted or unknown.
  gate_qtr_on_half : assert property (@(posedge src_clk) disable iff (reset_q !== 1'b0 || scan_mode)
    qtr_en |-> half_en);
  gate_half_on_root : assert property (@(posedge src_clk) disable iff (reset_q !== 1'b0 || scan_mode)
    half_en |-> root_en);
  gate_half_period : assert property (@(posedge src_clk) disable iff (reset_q !== 1'b0 || scan_mode)
    half_en |-> !$past(half_en));
  gate_qtr_period : assert property (@(posedge src_clk) disable iff (reset_q !== 1'b0 || scan_mode)
    qtr_en |-> !($past(qtr_en, 1) || $past(qtr_en, 2) || $past(qtr_en, 3)));

endmodule
