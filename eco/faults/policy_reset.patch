#------------------------------------------------------------------------------
# policy_reset.patch  Deliberate test bug: core reset clears the policy
#------------------------------------------------------------------------------
--- a/build/eco/src/rtl/cls_engine_command.v
+++ b/build/eco/src/rtl/cls_engine_command.v
@@ -214,7 +214,12 @@
     control_p      <= write_data_tier3[6:4];
     control_m      <= write_data_tier3[10:8];
-    control_policy <= write_data_tier3[13:12];
   end
 
+  always @(posedge clk)
+    if (reset)
+      control_policy <= 2'b00;
+    else if (register_write & ~index_tier3[0])
+      control_policy <= write_data_tier3[13:12];
+
   cls_clock_gate u_default_gate (
     .clk        (clk),
