#------------------------------------------------------------------------------
# open_code1.patch  Deliberate test bug: policy code 1 leaves errors open
#------------------------------------------------------------------------------
--- a/build/eco/src/rtl/cls_engine.v
+++ b/build/eco/src/rtl/cls_engine.v
@@ -578,5 +578,5 @@
   // parity error already holds the default action, so a policy that closes
   // replaces only its opcode, with trap for code 2 and deny for codes 1 and 3.
-  wire policy_closed = result_word[0] & (|control_policy);
+  wire policy_closed = result_word[0] & control_policy[1];
 
   assign result_data = {result_word[49:33],
