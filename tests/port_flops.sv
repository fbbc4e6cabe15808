// Flops with skewed data arrival
`timescale 1ns / 1ps

package port_flops_pkg;

  int unsigned seed = 1;
  int unsigned epoch = 0;
  int unsigned skew_max_ps = 400;
  // Flops whose name holds one of these words print their delay at each show event
  string show_words[$];
  event show;

  // mix the seed, the epoch and a name into a number
  // A hash, not a random stream, so that the delays do not hang on the order
  // in which the simulator wakes the flops.
  function automatic int unsigned mix(string name);
    int unsigned hash = 32'h811c9dc5 ^ (seed * 32'h27d4eb2d);
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ name[i]) * 32'h01000193;
    end
    hash ^= epoch * 32'h9e3779b9;
    hash ^= hash >> 16;
    hash *= 32'h85ebca6b;
    hash ^= hash >> 13;
    hash *= 32'hc2b2ae35;
    hash ^= hash >> 16;
    return hash;
  endfunction

  function automatic int unsigned draw(string name);
    return 1 + mix(name) % skew_max_ps;
  endfunction

  function automatic bit shown(string name);
    foreach (show_words[w]) begin
      for (int i = 0; i + show_words[w].len() <= name.len(); i++) begin
        if (name.substr(i, i + show_words[w].len() - 1) == show_words[w]) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

endpackage

// The D pin of each flop lags by its own transport delay of 1 ps to
// skew_max_ps, redrawn whenever the testbench moves epoch. The clock to QN
// and the clears take no time.
module port_flop_skew (
  input  logic D,
  output logic d_late
);

  string name;
  int unsigned delay_ps;
  int unsigned drawn_epoch;

  always @(D or port_flops_pkg::epoch) begin
    if (name == "" || drawn_epoch != port_flops_pkg::epoch) begin
      name = $sformatf("%m");
      delay_ps = port_flops_pkg::draw(name);
      drawn_epoch = port_flops_pkg::epoch;
    end
    d_late <= #(delay_ps * 1ps) D;
  end

  always @(port_flops_pkg::show) begin
    if (port_flops_pkg::shown(name)) begin
      $display("  skew %0d ps at %s", delay_ps, name);
    end
  end

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic d_late;

  port_flop_skew skew (.D(D), .d_late(d_late));

  always @(posedge CLK) begin
    QN <= !d_late;
  end

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic d_late;

  port_flop_skew skew (.D(D), .d_late(d_late));

  always @(posedge CLK) begin
    QN <= !d_late;
  end

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic d_late;

  port_flop_skew skew (.D(D), .d_late(d_late));

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= !d_late;
    end
  end

endmodule
