// History addressing
module fext_hist
  import fext_pkg::*;
(
  // write side, clk_half
  input  logic                wclk,
  input  logic                wrst,
  input  logic                store,
  input  logic [1:0]          store_slot,
  input  logic                fwd_valid,
  input  logic [1:0]          fwd_type,
  input  logic [1:0]          fwd_index,
  input  logic [1:0]          fwd_bin,
  input  logic [47:0]         fwd_word [4],
  output logic                lo_wen,
  output logic                hi_wen,
  output logic [5:0]          waddr,
  output logic [63:0]         lo_wdata,
  output logic [63:0]         hi_wdata,

  // read side, clk_root
  input  logic                rclk,
  input  logic                rrst,
  input  logic                rd_start,
  input  logic [1:0]          rd_slot,
  output logic                ren,
  output logic [5:0]          raddr,
  output logic                rd_valid,
  output logic [1:0]          rd_pair,
  output logic [1:0]          rd_bin
);

  localparam int READS = 16;

  logic        write_now;
  logic [31:0] spectrum [4];

  logic        reading;
  logic [3:0]  read_count;
  logic [1:0]  read_slot;

  // cut the forward words to 16-bit X words
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      spectrum[b] = {fwd_word[b][39:24], fwd_word[b][15:0]};
    end
  end

  assign write_now = store && fwd_valid && (fwd_type == JOB_DEC);

  // write one pair and bin per clk_half cycle
  always_ff @(posedge wclk) begin
    if (wrst) begin
      lo_wen <= 1'b0;
      hi_wen <= 1'b0;
      waddr  <= '0;
    end else begin
      lo_wen <= write_now;
      hi_wen <= write_now;
      waddr  <= {store_slot, fwd_index, fwd_bin};
    end
  end

  always_ff @(posedge wclk) begin
    lo_wdata <= {spectrum[1], spectrum[0]};
    hi_wdata <= {spectrum[3], spectrum[2]};
  end

  // count 16 reads, pair-major
  always_ff @(posedge rclk) begin
    if (rrst) begin
      reading    <= 1'b0;
      read_count <= '0;
      read_slot  <= '0;
    end else if (rd_start) begin
      reading    <= 1'b1;
      read_count <= '0;
      read_slot  <= rd_slot;
    end else if (reading) begin
      reading    <= (read_count != 4'(READS - 1));
      read_count <= read_count + 4'd1;
    end
  end

  assign ren   = reading;
  assign raddr = {read_slot, read_count};

  // tag the data one cycle after each read
  always_ff @(posedge rclk) begin
    if (rrst) begin
      rd_valid <= 1'b0;
      rd_pair  <= '0;
      rd_bin   <= '0;
    end else begin
      rd_valid <= reading;
      rd_pair  <= read_count[3:2];
      rd_bin   <= read_count[1:0];
    end
  end

  // check the history write port
  // Each DEC word set is written in the clk_half cycle after it leaves the
  // forward engine, one set per cycle, in address order.
  hist_write_in_turn : assert property (@(posedge wclk) disable iff (wrst)
    write_now |=> (lo_wen && hi_wen && waddr == {$past(store_slot), $past(fwd_index), $past(fwd_bin)}));
  hist_write_single  : assert property (@(posedge wclk) disable iff (wrst)
    (lo_wen || hi_wen) |-> $past(write_now));
  hist_write_order   : assert property (@(posedge wclk) disable iff (wrst)
    (lo_wen && $past(lo_wen)) |-> (waddr == $past(waddr) + 6'd1));

  // check the history lifetime
  // A round reads its slot while the frame's own DEC words go to another one.
  hist_read_lifetime : assert property (@(posedge rclk) disable iff (rrst)
    ren |-> !(store && raddr[5:4] == store_slot));

endmodule
