// Output clamp
module fext_output_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic [WIDTH-1:0] open,
  output logic [WIDTH-1:0] q
);

  // Place one kit AND gate per bit, so that a pin reads 0 while its open bit
  // is low without waiting for a clock edge.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (d[i]),
      .B (open[i]),
      .Y (q[i])
    );
  end

endmodule
