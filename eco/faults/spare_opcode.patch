#------------------------------------------------------------------------------
# spare_opcode.patch  Deliberate test bug: policy code 3 returns opcode 3
#------------------------------------------------------------------------------
--- a/build/eco/src/rtl/cls_engine.v
+++ b/build/eco/src/rtl/cls_engine.v
@@ -581,5 +581,5 @@
 
   assign result_data = {result_word[49:33],
-                        policy_closed ? {~control_policy[0], control_policy[0]} : result_word[32:31],
+                        policy_closed ? control_policy : result_word[32:31],
                         result_word[30:0]};
 
