diff --git a/constraints/fext_func.sdc b/constraints/fext_func.sdc
index f5216c4..4988d8a 100644
--- a/constraints/fext_func.sdc
+++ b/constraints/fext_func.sdc
@@ -68,6 +68,20 @@ set_input_delay {*}$root_outside -min 0 [get_ports clk_sync]
 set_max_delay -ignore_clock_latency 888.9 -from [get_ports rst_n]
 set_false_path -hold -from [get_ports rst_n]
 
+# Bound rst_n to the line pins by one clk_root period, port to pin, because the
+# line clamp must close within it. The path runs through the clear arc of
+# qtr_sync[1], which the timer skips unless its preset and clear arcs are on.
+# The timer takes the -max output delay of an output port off a path delay
+# that ends there, so the bound is 888.9 ps plus the 2310 ps of the line
+# outputs, and the port-to-pin limit is 888.9 ps.
+set sta_preset_clear_arcs_enabled 1
+set_max_delay -ignore_clock_latency 3198.9 -from [get_ports rst_n] -to $line_outputs
+
+# Drop the paths from rst_n through the synchronizers' clear arcs to register
+# data pins, which turning those arcs on adds. The registers take their resets
+# at a clock edge from the synchronizer outputs, which are timed on their clocks.
+set_false_path -from [get_ports rst_n] -to [all_registers -data_pins]
+
 # Register port
 set reg_outside [at_mean_arrival clk_reg]
 set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
