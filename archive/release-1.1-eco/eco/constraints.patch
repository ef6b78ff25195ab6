--- a/constraints/pfr_top.sdc
+++ b/constraints/pfr_top.sdc
@@ -134,6 +134,9 @@
 set slice_resets     [get_pins u_slice*/rst_n]
 set acknowledge_sync [get_pins u_regs.u_acknowledge_sync.stage1*/D]
 set status_sync      [get_pins u_status_sync.g_bit*.u_sync.stage1*/D]
+set result_request   [get_pins u_group_result.u_request_sync.stage1*/D]
+set result_copy      [get_pins u_group_result.result*/D]
+set result_ack       [get_pins u_group_result.u_acknowledge_sync.stage1*/D]
 
 # Command request into its synchronizer
 set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $request_sync $clk_period
@@ -176,6 +179,23 @@
 # Status and error levels, no hold check across unrelated clocks
 set_false_path -hold -from [get_clocks clk] -to $status_sync
 
+# Group result request into its synchronizer
+set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $result_request $clk_period
+# Group result request, no hold check across unrelated clocks
+set_false_path -hold -from [get_clocks clk] -to $result_request
+
+# Group result hold register into the bus-side copy. The hold register is
+# stable for two hclk periods before the copy, and one hclk period keeps the
+# skew between its bits under that.
+set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $result_copy $hclk_period
+# Group result hold register, no hold check across unrelated clocks
+set_false_path -hold -from [get_clocks clk] -to $result_copy
+
+# Group result acknowledge into its synchronizer
+set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $result_ack $clk_period
+# Group result acknowledge, no hold check across unrelated clocks
+set_false_path -hold -from [get_clocks hclk] -to $result_ack
+
 # ----------------------------------------------------------------------------
 # Asynchronous reset
 # ----------------------------------------------------------------------------
