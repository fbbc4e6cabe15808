// Internal monitors of the bench
// These checks look inside the design, so they are kept out of the sign-off
// bench and bound into it only for the monitored runs.
module fext_monitors;

  // Buffer reads in the banks
  // Every guarded read of x_buffer, e_buffer and h_buffer must find a word
  // written since the last root reset. The reset clear of these buffers is
  // then never seen, which is why losing it changes no output.
  int buffer_reads = 0;

  for (genvar b = 0; b < fext_pkg::NUM_BANKS; b++) begin : g_buffer_check
    logic [15:0] x_written = '0;
    logic [15:0] e_written = '0;
    logic [15:0] h_written = '0;
    logic [3:0]  x_read;
    logic [3:0]  grad_read;

    always @(posedge fext_tb.dut.u_bank[b].u_core.clk) begin
      if (fext_tb.dut.u_bank[b].u_core.rst) begin
        x_written <= '0;
        e_written <= '0;
        h_written <= '0;
      end else begin

        // check reads against the flags before this edge's writes
        if (fext_tb.dut.u_bank[b].u_core.filter_tag[2].valid) begin
          x_read = {fext_tb.dut.u_bank[b].u_core.filter_tag[2].pair, fext_tb.dut.u_bank[b].u_core.filter_tag[2].bin};
          buffer_reads++;
          if (!x_written[x_read]) begin
            $error("bank %0d: x_buffer[%0d] read with no write since the last root reset", b, x_read);
          end
        end
        if (fext_tb.dut.u_bank[b].u_core.grad_issue[0] || fext_tb.dut.u_bank[b].u_core.grad_issue[1]) begin
          if (fext_tb.dut.u_bank[b].u_core.grad_issue[0]) begin
            grad_read = {fext_tb.dut.u_bank[b].u_core.grad_victim[0], fext_tb.dut.u_bank[b].u_core.grad_bin[0]};
          end else begin
            grad_read = {fext_tb.dut.u_bank[b].u_core.grad_victim[1], fext_tb.dut.u_bank[b].u_core.grad_bin[1]};
          end
          buffer_reads++;
          if (!e_written[grad_read]) begin
            $error("bank %0d: e_buffer[%0d] read with no write since the last root reset", b, grad_read);
          end
          if (fext_tb.dut.u_bank[b].u_core.grad_issue[0]) begin
            grad_read = {fext_tb.dut.u_bank[b].u_core.grad_pair[0], fext_tb.dut.u_bank[b].u_core.grad_bin[0]};
          end else begin
            grad_read = {fext_tb.dut.u_bank[b].u_core.grad_pair[1], fext_tb.dut.u_bank[b].u_core.grad_bin[1]};
          end
          buffer_reads++;
          if (!h_written[grad_read]) begin
            $error("bank %0d: h_buffer[%0d] read with no write since the last root reset", b, grad_read);
          end
        end

        // mark this edge's writes
        if (fext_tb.dut.u_bank[b].u_core.x_valid) begin
          x_written[{fext_tb.dut.u_bank[b].u_core.x_pair, fext_tb.dut.u_bank[b].u_core.x_bin}] <= 1'b1;
        end
        if (fext_tb.dut.u_bank[b].u_core.e_valid) begin
          e_written[{fext_tb.dut.u_bank[b].u_core.e_victim, fext_tb.dut.u_bank[b].u_core.e_bin}] <= 1'b1;
        end
        if (fext_tb.dut.u_bank[b].u_core.h_valid) begin
          h_written[{fext_tb.dut.u_bank[b].u_core.h_pair, fext_tb.dut.u_bank[b].u_core.h_bin}] <= 1'b1;
        end
      end
    end
  end

  // Register requests on the root side
  // Outside ROOT_IDLE, while req_seen is high, the request fields must still
  // be those taken as the root side left ROOT_IDLE, and a COEF_SEL write must
  // already hold its value. A COEF_SEL write that lands one cycle late is
  // then never seen by a read.
  localparam logic [1:0] REGS_ROOT_IDLE = 2'd0;
  int          request_checks = 0;
  int          coef_sel_checks = 0;
  logic [20:0] served_request;

  always @(posedge fext_tb.dut.u_regs.clk) begin
    if (!fext_tb.dut.u_regs.rst && 2'(fext_tb.dut.u_regs.root_state) != REGS_ROOT_IDLE && fext_tb.dut.u_regs.req_seen) begin
      request_checks++;
      if ({fext_tb.dut.u_regs.req_write, fext_tb.dut.u_regs.req_addr, fext_tb.dut.u_regs.req_wdata} != served_request) begin
        $error("register request changed while served: write %0d, addr %h, wdata %h, taken as %h",
               fext_tb.dut.u_regs.req_write, fext_tb.dut.u_regs.req_addr, fext_tb.dut.u_regs.req_wdata, served_request);
      end
      if (fext_tb.dut.u_regs.req_write && fext_tb.dut.u_regs.req_addr == 8'h02) begin
        coef_sel_checks++;
        if (fext_tb.dut.u_regs.coef_sel != fext_tb.dut.u_regs.req_wdata[7:0]) begin
          $error("COEF_SEL is %h while its write of %h is served", fext_tb.dut.u_regs.coef_sel, fext_tb.dut.u_regs.req_wdata[7:0]);
        end
      end
    end
    if (2'(fext_tb.dut.u_regs.root_state) == REGS_ROOT_IDLE) begin
      served_request <= {fext_tb.dut.u_regs.req_write, fext_tb.dut.u_regs.req_addr, fext_tb.dut.u_regs.req_wdata};
    end
  end

  // report the counts
  final begin
    $display("read-before-write monitor: %0d buffer reads checked", buffer_reads);
    $display("request monitor: %0d served root cycles checked", request_checks);
    $display("COEF_SEL monitor: %0d served COEF_SEL writes checked", coef_sel_checks);
  end

endmodule

bind fext_tb fext_monitors u_monitors ();
