--- a/rtl/fext.sv
+++ b/rtl/fext.sv
@@ -182,6 +182,24 @@
     .line_est_valid  (line_est_valid_q)
   );
 
+  // Mute the estimates of a victim while its MUTE bit is set. The bits come
+  // from clk_root into one clk_qtr register, so that each word at the pins is
+  // whole: all of the victim's estimate, or 0. The register needs no reset:
+  // the clamp below is closed until the qtr domain leaves reset, and by then
+  // it holds the inverse of MUTE, which rst_n clears.
+  logic [3:0]  cfg_mute;
+  logic [3:0]  line_pass;
+  logic [40:0] line_open;
+
+  always_ff @(posedge qtr_clk) begin
+    line_pass <= ~cfg_mute;
+  end
+
+  assign line_open[40] = qtr_open;
+  for (genvar p = 0; p < 4; p++) begin : g_victim_open
+    assign line_open[10*p +: 10] = {10{qtr_open && line_pass[p]}};
+  end
+
   // Hold the line outputs at 0 while the qtr domain is in reset. The clamp
   // opens on the synchronizer that rst_n clears asynchronously, so the pins
   // fall without a clk_qtr edge, which a long reset may never give.
@@ -189,7 +207,7 @@
     .WIDTH (41)
   ) u_line_clamp (
     .d    ({line_est_valid_q, line_est_q}),
-    .open (qtr_open),
+    .open (line_open),
     .q    ({line_est_valid, line_est})
   );
 
@@ -554,6 +572,7 @@
     .rst           (rst_root),
     .cfg_step      (cfg_step),
     .cfg_leak      (cfg_leak),
+    .cfg_mute      (cfg_mute),
     .cfg_freeze    (cfg_freeze),
     .rd_valid      (rd_valid),
     .rd_term       (rd_term),
--- a/rtl/fext_output_clamp.sv
+++ b/rtl/fext_output_clamp.sv
@@ -3,16 +3,16 @@
   parameter int WIDTH = 1
 ) (
   input  logic [WIDTH-1:0] d,
-  input  logic             open,
+  input  logic [WIDTH-1:0] open,
   output logic [WIDTH-1:0] q
 );
 
-  // Place one kit AND gate per bit, so that the pins read 0 while open is
-  // low without waiting for a clock edge.
+  // Place one kit AND gate per bit, so that a pin reads 0 while its open bit
+  // is low without waiting for a clock edge.
   for (genvar i = 0; i < WIDTH; i++) begin : g_bit
     AND2x2_ASAP7_75t_R u_and (
       .A (d[i]),
-      .B (open),
+      .B (open[i]),
       .Y (q[i])
     );
   end
--- a/rtl/fext_regs.sv
+++ b/rtl/fext_regs.sv
@@ -18,6 +18,7 @@
   input  logic                rst,
   output logic [3:0]          cfg_step,
   output logic [3:0]          cfg_leak,
+  output logic [3:0]          cfg_mute,
   output logic [11:0]         cfg_freeze,
   output logic [NUM_BANKS-1:0] rd_valid,
   output logic [3:0]          rd_term,
@@ -38,6 +39,7 @@
   localparam logic [7:0]  ADDR_STATUS   = 8'h06;
   localparam logic [7:0]  ADDR_ID       = 8'h07;
   localparam logic [15:0] ID_VALUE      = 16'hFE01;
+  localparam logic [1:0]  ID_REVISION   = 2'b10;
   localparam logic [7:0]  CTRL_RESET    = 8'h43;
 
   typedef enum logic [1:0] {
@@ -72,6 +74,7 @@
   logic        ready;
   logic        frame_err_flag;
   logic [7:0]  ctrl;
+  logic [3:0]  mute;
   logic [11:0] freeze;
   logic [7:0]  coef_sel;
   logic [45:16] holding;
@@ -117,6 +120,10 @@
   assign status_local = {14'd0, root_reset_flag, 1'b0};
 
   // run the four-phase port
+  // MUTE and the ID's metal revision are read on this side, where the clk_reg
+  // period leaves room for the change's cells. MUTE changes only when the root
+  // side serves a CTRL write or resets, so it is still while a read is served,
+  // as root_rdata is.
   // A request is forwarded only when the root side is out of reset, has
   // finished its clear and has lowered its last acknowledge. A root reset
   // that meets the request completes it with zero data and ROOT_RESET.
@@ -146,6 +153,10 @@
             req_level <= 1'b0;
             if (!req_write && req_addr == ADDR_STATUS) begin
               reg_rdata <= root_rdata | status_local;
+            end else if (!req_write && req_addr == ADDR_CTRL) begin
+              reg_rdata <= root_rdata | {4'd0, mute, 8'd0};
+            end else if (!req_write && req_addr == ADDR_ID) begin
+              reg_rdata <= {root_rdata[15:2], ID_REVISION};
             end else begin
               reg_rdata <= root_rdata;
             end
@@ -215,6 +226,7 @@
       ack_level  <= 1'b0;
       dropped    <= 1'b0;
       ctrl       <= CTRL_RESET;
+      mute       <= '0;
       freeze     <= '0;
       coef_sel   <= '0;
       holding    <= '0;
@@ -229,7 +241,10 @@
             dropped <= 1'b0;
             if (req_write) begin
               case (req_addr)
-                ADDR_CTRL:     ctrl     <= req_wdata[7:0];
+                ADDR_CTRL: begin
+                  ctrl <= req_wdata[7:0];
+                  mute <= req_wdata[11:8];
+                end
                 ADDR_FREEZE:   freeze   <= req_wdata[11:0];
                 ADDR_COEF_SEL: coef_sel <= req_wdata[7:0];
                 default:       ;
@@ -282,6 +297,7 @@
 
   assign cfg_step   = ctrl[3:0];
   assign cfg_leak   = ctrl[7:4];
+  assign cfg_mute   = mute;
   assign cfg_freeze = freeze;
 
 endmodule
