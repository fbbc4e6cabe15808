// Register port
module fext_regs
  import fext_pkg::*;
(
  // clk_reg side
  input  logic                clk_reg,
  input  logic                rst_reg,
  input  logic                root_in_reset,
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [15:0]         reg_wdata,
  output logic                reg_ack,
  output logic [15:0]         reg_rdata,

  // clk_root side
  input  logic                clk,
  input  logic                rst,
  output logic [3:0]          cfg_step,
  output logic [3:0]          cfg_leak,
  output logic [3:0]          cfg_mute,
  output logic [11:0]         cfg_freeze,
  output logic [NUM_BANKS-1:0] rd_valid,
  output logic [3:0]          rd_term,
  output logic [1:0]          rd_bin,
  input  logic [NUM_BANKS-1:0] rd_done,
  input  logic [45:0]         rd_data [NUM_BANKS],
  input  logic                frame_err,
  input  logic [NUM_BANKS-1:0] clear_done,
  input  logic [7:0]          rounds_landed
);

  localparam logic [7:0]  ADDR_CTRL     = 8'h00;
  localparam logic [7:0]  ADDR_FREEZE   = 8'h01;
  localparam logic [7:0]  ADDR_COEF_SEL = 8'h02;
  localparam logic [7:0]  ADDR_COEF0    = 8'h03;
  localparam logic [7:0]  ADDR_COEF1    = 8'h04;
  localparam logic [7:0]  ADDR_COEF2    = 8'h05;
  localparam logic [7:0]  ADDR_STATUS   = 8'h06;
  localparam logic [7:0]  ADDR_ID       = 8'h07;
  localparam logic [15:0] ID_VALUE      = 16'hFE02;
  localparam logic [7:0]  CTRL_RESET    = 8'h43;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_CHECK,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    ROOT_IDLE,
    ROOT_BANK,
    ROOT_ACK
  } root_state_t;

  // clk_reg side
  port_state_t port_state;
  logic        req_level;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [11:0] req_wdata;
  logic        ack_seen;
  logic        ready_seen;
  logic        root_reset_flag;
  logic [15:0] status_local;

  // clk_root side
  root_state_t root_state;
  logic        req_seen;
  logic        ack_level;
  logic        dropped;
  logic        ready;
  logic        frame_err_flag;
  logic [7:0]  ctrl;
  logic [3:0]  mute;
  logic [11:0] freeze;
  logic [7:0]  coef_sel;
  logic [45:16] holding;
  logic [15:0] root_rdata;
  logic [15:0] read_value;
  logic [1:0]  bank;
  logic        bank_done;
  logic [45:0] bank_data;

  // cross the handshake
  fext_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req_level),
    .q   (req_seen)
  );

  fext_sync u_ack_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (ack_level),
    .q   (ack_seen)
  );

  fext_sync u_ready_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (ready),
    .q   (ready_seen)
  );

  // hold the request for the root side
  // These flops are not reset, so a request that rst_reg drops stays stable
  // while the root side may still be looking at it.
  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE && reg_req && !reg_ack) begin
      req_write <= reg_write;
      req_addr  <= reg_addr;
      req_wdata <= reg_wdata[11:0];
    end
  end

  assign status_local = {14'd0, root_reset_flag, 1'b0};

  // run the four-phase port
  // A request is forwarded only when the root side is out of reset, has
  // finished its clear and has lowered its last acknowledge. A root reset
  // that meets the request completes it with zero data and ROOT_RESET.
  // root_in_reset comes from one clk_reg flop in fext_rstgen, so every flop
  // here takes the reset branch at the same edge.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      port_state      <= PORT_IDLE;
      req_level       <= 1'b0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      root_reset_flag <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !root_in_reset && ready_seen && !ack_seen) begin
            req_level  <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (root_in_reset) begin
            req_level       <= 1'b0;
            reg_rdata       <= '0;
            root_reset_flag <= 1'b1;
            reg_ack         <= 1'b1;
            port_state      <= PORT_DONE;
          end else if (ack_seen) begin
            req_level <= 1'b0;
            if (!req_write && req_addr == ADDR_STATUS) begin
              reg_rdata <= root_rdata | status_local;
            end else begin
              reg_rdata <= root_rdata;
            end
            port_state <= PORT_CHECK;
          end
        end
        PORT_CHECK: begin
          if (root_in_reset) begin
            reg_rdata       <= '0;
            root_reset_flag <= 1'b1;
          end else if (req_write && req_addr == ADDR_STATUS && req_wdata[1]) begin
            root_reset_flag <= 1'b0;
          end
          reg_ack    <= 1'b1;
          port_state <= PORT_DONE;
        end
        default: begin
          if (!reg_req) begin
            reg_ack    <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // collect status
  always_ff @(posedge clk) begin
    if (rst) begin
      ready          <= 1'b0;
      frame_err_flag <= 1'b0;
    end else begin
      ready <= &clear_done;
      if (frame_err) begin
        frame_err_flag <= 1'b1;
      end else if (root_state == ROOT_IDLE && req_seen && req_write &&
                   req_addr == ADDR_STATUS && req_wdata[0]) begin
        frame_err_flag <= 1'b0;
      end
    end
  end

  // decode reads
  always_comb begin
    case (req_addr)
      ADDR_CTRL:     read_value = {4'd0, mute, ctrl};
      ADDR_FREEZE:   read_value = {4'd0, freeze};
      ADDR_COEF_SEL: read_value = {8'd0, coef_sel};
      ADDR_COEF1:    read_value = holding[31:16];
      ADDR_COEF2:    read_value = {2'd0, holding[45:32]};
      ADDR_STATUS:   read_value = {rounds_landed, 5'd0, ready, 1'b0, frame_err_flag};
      ADDR_ID:       read_value = ID_VALUE;
      default:       read_value = '0;
    endcase
  end

  assign bank      = coef_sel[1:0];
  assign bank_done = rd_done[bank];
  assign bank_data = rd_data[bank];

  // serve requests on the root side
  // A request whose level falls before it is answered was dropped by rst_reg.
  // The root side then finishes any coefficient read without acknowledging.
  // root_rdata is not reset. It changes only when a request is served, so a
  // root reset never changes the data that the clk_reg side may be capturing
  // in the edge before it sees the reset, and the check that follows the
  // capture judges data that the root side served.
  always_ff @(posedge clk) begin
    if (rst) begin
      root_state <= ROOT_IDLE;
      ack_level  <= 1'b0;
      dropped    <= 1'b0;
      ctrl       <= CTRL_RESET;
      mute       <= '0;
      freeze     <= '0;
      coef_sel   <= '0;
      holding    <= '0;
      rd_valid   <= '0;
      rd_term    <= '0;
      rd_bin     <= '0;
    end else begin
      case (root_state)
        ROOT_IDLE: begin
          if (req_seen) begin
            dropped <= 1'b0;
            if (req_write) begin
              case (req_addr)
                ADDR_CTRL: begin
                  ctrl <= req_wdata[7:0];
                  mute <= req_wdata[11:8];
                end
                ADDR_FREEZE:   freeze   <= req_wdata[11:0];
                ADDR_COEF_SEL: coef_sel <= req_wdata[7:0];
                default:       ;
              endcase
              root_rdata <= '0;
              ack_level  <= 1'b1;
              root_state <= ROOT_ACK;
            end else if (req_addr == ADDR_COEF0 && coef_sel[7:4] >= 4'(NUM_TERMS)) begin
              holding    <= '0;
              root_rdata <= '0;
              ack_level  <= 1'b1;
              root_state <= ROOT_ACK;
            end else if (req_addr == ADDR_COEF0) begin
              rd_valid[bank] <= 1'b1;
              rd_term        <= coef_sel[7:4];
              rd_bin         <= coef_sel[3:2];
              root_state     <= ROOT_BANK;
            end else begin
              root_rdata <= read_value;
              ack_level  <= 1'b1;
              root_state <= ROOT_ACK;
            end
          end
        end
        ROOT_BANK: begin
          if (!req_seen) begin
            dropped <= 1'b1;
          end
          if (bank_done) begin
            rd_valid <= '0;
            holding  <= bank_data[45:16];
            if (dropped || !req_seen) begin
              root_state <= ROOT_IDLE;
            end else begin
              root_rdata <= bank_data[15:0];
              ack_level  <= 1'b1;
              root_state <= ROOT_ACK;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            ack_level  <= 1'b0;
            root_state <= ROOT_IDLE;
          end
        end
      endcase
    end
  end

  assign cfg_step   = ctrl[3:0];
  assign cfg_leak   = ctrl[7:4];
  assign cfg_mute   = mute;
  assign cfg_freeze = freeze;

endmodule
