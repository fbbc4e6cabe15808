// Line input, framing and decision window
module fext_line_rx
  import fext_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [15:0]         line_dec,
  input  logic [31:0]         line_err,
  input  logic                line_in_valid,
  input  logic                line_block_start,

  // decision window read port (read from the clk_half domain)
  input  logic [1:0]          dec_pair,
  input  logic [1:0]          dec_part,
  output logic signed [4:0]   dec_level [8],

  // error buffer write port
  output logic                err_wen,
  output logic [4:0]          err_waddr,
  output logic [45:0]         err_wdata,

  // frames
  output logic                frame_start,
  output logic                frame_restart,
  output logic                frame_half,
  output logic                frame_err,

  // symbol stream for the line output
  output logic                sym_valid,
  output logic [3:0]          sym_index,
  output logic                sym_half,
  output logic                sym_block_start,
  output logic                block_accept,
  output logic                block_drop
);

  localparam logic [4:0] LAST_AGE = 5'(FRAME_OFFSET_QTR - 1);

  // input registers
  logic [15:0] dec_q;
  logic [31:0] err_q;
  logic        valid_q;
  logic        start_q;

  // open block
  logic        open;
  logic [4:0]  age;
  logic [4:0]  count;
  logic [3:0]  block_number;
  logic [1:0]  block_low;
  logic        block_half;

  // run state
  logic        synced;
  logic [3:0]  run_number;
  logic [1:0]  run_low;
  logic        next_half;
  logic [1:0]  write_slot;
  logic        prev_zero;

  // decisions of this cycle
  logic        start_in;
  logic        data_in;
  logic        early_start;
  logic        last_cycle;
  logic        extra_symbol;
  logic [4:0]  count_at_end;
  logic        accept_now;
  logic        drop_now;
  logic        stray_symbol;
  logic        open_now;
  logic        member;
  logic [3:0]  member_index;
  logic [3:0]  new_number;
  logic [1:0]  new_low;
  logic        new_half;
  logic [3:0]  member_number;
  logic [1:0]  member_low;
  logic        member_half;
  logic [1:0]  member_slot;
  logic [3:0]  accept_number;
  logic [1:0]  accept_low;

  // decision window, 3 blocks of 16 codes per pair
  logic [3:0]  window [3][4][16];
  logic [1:0]  cur_slot;
  logic [1:0]  prev_slot;

  function automatic logic [1:0] slot_inc(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] slot_dec(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  // register the line at the pins
  always_ff @(posedge clk) begin
    dec_q <= line_dec;
    err_q <= line_err;
    if (rst) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= line_in_valid;
      start_q <= line_block_start;
    end
  end

  // classify the symbol
  assign start_in     = valid_q && start_q;
  assign data_in      = valid_q && !start_q;
  assign early_start  = open && start_in && (age < LAST_AGE);
  assign last_cycle   = open && (age == LAST_AGE);
  assign extra_symbol = open && data_in && (count == 5'd16);
  assign count_at_end = count + {4'd0, data_in};

  // accept or drop the open block
  // A start in the last cycle belongs to the next block, so the closing count
  // leaves it out.
  assign accept_now   = last_cycle && !extra_symbol && (count_at_end == 5'd16);
  assign drop_now     = early_start || extra_symbol || (last_cycle && !accept_now);
  assign stray_symbol = !open && synced && data_in;
  assign open_now     = start_in;

  // number the block opened in this cycle
  assign accept_number = (block_number == 4'd15) ? 4'd15 : block_number + 4'd1;
  assign accept_low    = block_low + 2'd1;

  always_comb begin
    if (accept_now) begin
      new_number = accept_number;
      new_low    = accept_low;
      new_half   = !block_half;
    end else if (open || !synced) begin
      new_number = 4'd0;
      new_low    = 2'd0;
      new_half   = next_half;
    end else begin
      new_number = run_number;
      new_low    = run_low;
      new_half   = next_half;
    end
  end

  // attach the symbol to its block
  assign member       = open_now || (open && data_in && !extra_symbol);
  assign member_index = open_now ? 4'd0 : count[3:0];
  assign member_number = open_now ? new_number : block_number;
  assign member_low    = open_now ? new_low    : block_low;
  assign member_half   = open_now ? new_half   : block_half;
  assign member_slot   = (open_now && accept_now) ? slot_inc(write_slot) : write_slot;

  // track the open block
  always_ff @(posedge clk) begin
    if (rst) begin
      open         <= 1'b0;
      age          <= '0;
      count        <= '0;
      block_number <= '0;
      block_low    <= '0;
      block_half   <= 1'b0;
    end else if (open_now) begin
      open         <= 1'b1;
      age          <= 5'd1;
      count        <= 5'd1;
      block_number <= new_number;
      block_low    <= new_low;
      block_half   <= new_half;
    end else if (drop_now || last_cycle) begin
      open         <= 1'b0;
    end else if (open) begin
      age          <= age + 5'd1;
      count        <= count_at_end;
    end
  end

  // track the numbering run
  always_ff @(posedge clk) begin
    if (rst) begin
      synced     <= 1'b0;
      run_number <= '0;
      run_low    <= '0;
      next_half  <= 1'b0;
      write_slot <= '0;
      prev_zero  <= 1'b1;
    end else begin
      if (accept_now) begin
        synced     <= 1'b1;
        run_number <= accept_number;
        run_low    <= accept_low;
        next_half  <= !block_half;
        write_slot <= slot_inc(write_slot);
        prev_zero  <= (block_number == 4'd0);
      end else if (drop_now || stray_symbol) begin
        synced     <= 1'b0;
      end
    end
  end

  // drive the frame outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start   <= 1'b0;
      frame_restart <= 1'b0;
      frame_half    <= 1'b0;
      frame_err     <= 1'b0;
      block_accept  <= 1'b0;
      block_drop    <= 1'b0;
    end else begin
      frame_start   <= accept_now;
      frame_restart <= accept_now && (block_number == 4'd0);
      if (accept_now) begin
        frame_half  <= block_half;
      end
      frame_err     <= drop_now || stray_symbol;
      block_accept  <= accept_now;
      block_drop    <= drop_now;
    end
  end

  // register the symbol stream
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_valid       <= 1'b0;
      sym_index       <= '0;
      sym_half        <= 1'b0;
      sym_block_start <= 1'b0;
    end else begin
      sym_valid       <= member;
      sym_index       <= member_index;
      sym_half        <= member_half;
      sym_block_start <= open_now;
    end
  end

  // write the errors of even blocks
  // Blocks 0 and 2 of a run are skipped because no round uses them. A new run
  // after a framing error then cannot overwrite the errors that a running
  // round frame is still loading.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_wen <= 1'b0;
    end else begin
      err_wen <= member && !member_low[0] && (member_number >= 4'd4);
    end
    err_waddr <= {member_low[1], member_index};
    err_wdata <= {14'd0, err_q};
  end

  // write the decisions into the window
  always_ff @(posedge clk) begin
    if (member) begin
      for (int p = 0; p < 4; p++) begin
        window[member_slot][p][member_index] <= dec_q[4*p +: 4];
      end
    end
  end

  // read levels of the current window
  // The slot in write_slot takes the arriving block, the one before it holds
  // the newest accepted block and the one after it the block before that.
  assign cur_slot  = slot_dec(write_slot);
  assign prev_slot = slot_inc(write_slot);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] code;
      logic       zero;
      if (dec_part[1]) begin
        code = window[cur_slot][dec_pair][{dec_part[0], 3'(i)}];
        zero = 1'b0;
      end else begin
        code = window[prev_slot][dec_pair][{dec_part[0], 3'(i)}];
        zero = prev_zero;
      end
      dec_level[i] = zero ? 5'sd0 : $signed({code, 1'b0} - 5'd15);
    end
  end

  // check the error buffer write port
  // One word per clk_qtr cycle, written in the cycle after its symbol, and
  // symbols in order within one half with at most 16 per block.
  err_write_in_turn : assert property (@(posedge clk) disable iff (rst)
    err_wen |-> ($past(member) && err_waddr == {$past(member_low[1]), $past(member_index)}));
  err_write_order   : assert property (@(posedge clk) disable iff (rst)
    (err_wen && $past(err_wen)) |-> ($past(err_waddr[3:0]) != 4'd15 && err_waddr == $past(err_waddr) + 5'd1));

endmodule
