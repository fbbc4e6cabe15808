diff --git a/rtl/fext.sv b/rtl/fext.sv
index cf89933..39c031d 100644
--- a/rtl/fext.sv
+++ b/rtl/fext.sv
@@ -39,6 +39,7 @@ module fext
   logic rst_root;
   logic rst_half;
   logic rst_qtr;
+  logic qtr_open;
   logic rst_reg;
   logic root_in_reset;
   logic ph_half;
@@ -71,6 +72,7 @@ module fext
     .rst_root      (rst_root),
     .rst_half      (rst_half),
     .rst_qtr       (rst_qtr),
+    .qtr_open      (qtr_open),
     .rst_reg       (rst_reg),
     .root_in_reset (root_in_reset)
   );
@@ -161,6 +163,9 @@ module fext
     .block_drop       (block_drop)
   );
 
+  logic [39:0] line_est_q;
+  logic        line_est_valid_q;
+
   fext_line_tx u_line_tx (
     .clk             (qtr_clk),
     .rst             (rst_qtr),
@@ -173,8 +178,19 @@ module fext
     .est_ren         (est_ren),
     .est_raddr       (est_raddr),
     .est_rdata       (est_rdata),
-    .line_est        (line_est),
-    .line_est_valid  (line_est_valid)
+    .line_est        (line_est_q),
+    .line_est_valid  (line_est_valid_q)
+  );
+
+  // Hold the line outputs at 0 while the qtr domain is in reset. The clamp
+  // opens on the synchronizer that rst_n clears asynchronously, so the pins
+  // fall without a clk_qtr edge, which a long reset may never give.
+  fext_output_clamp #(
+    .WIDTH (41)
+  ) u_line_clamp (
+    .d    ({line_est_valid_q, line_est_q}),
+    .open (qtr_open),
+    .q    ({line_est_valid, line_est})
   );
 
   fext_rf_32x46 u_err_buf (
diff --git a/rtl/fext_output_clamp.sv b/rtl/fext_output_clamp.sv
new file mode 100644
index 0000000..0dae18f
--- /dev/null
+++ b/rtl/fext_output_clamp.sv
@@ -0,0 +1,20 @@
+// Output clamp
+module fext_output_clamp #(
+  parameter int WIDTH = 1
+) (
+  input  logic [WIDTH-1:0] d,
+  input  logic             open,
+  output logic [WIDTH-1:0] q
+);
+
+  // Place one kit AND gate per bit, so that the pins read 0 while open is
+  // low without waiting for a clock edge.
+  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
+    AND2x2_ASAP7_75t_R u_and (
+      .A (d[i]),
+      .B (open),
+      .Y (q[i])
+    );
+  end
+
+endmodule
diff --git a/rtl/fext_rstgen.sv b/rtl/fext_rstgen.sv
index 9e9e34d..b93927d 100644
--- a/rtl/fext_rstgen.sv
+++ b/rtl/fext_rstgen.sv
@@ -11,6 +11,7 @@ module fext_rstgen (
   output logic                rst_root,
   output logic                rst_half,
   output logic                rst_qtr,
+  output logic                qtr_open,
   output logic                rst_reg,
   output logic                root_in_reset
 );
@@ -81,6 +82,7 @@ module fext_rstgen (
   assign rst_root      = !root_sync[1];
   assign rst_half      = !half_sync[1];
   assign rst_qtr       = !qtr_sync[1];
+  assign qtr_open      = qtr_sync[1];
   assign rst_reg       = !reg_sync[1];
   assign root_in_reset = !seen_sync[1];
 
