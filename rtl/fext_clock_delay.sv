// Clock bypass delay
module fext_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // Match the divider flop's clock-to-output (about 90 ps at the slow corner).
  HB4xp67_ASAP7_75t_R u_delay (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
