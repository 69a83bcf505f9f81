#------------------------------------------------------------------------------
# every_result.patch  Deliberate test bug: policy changes results without an error
#------------------------------------------------------------------------------
--- a/build/eco/src/rtl/cls_engine.v
+++ b/build/eco/src/rtl/cls_engine.v
@@ -578,5 +578,5 @@
   // parity error already holds the default action, so a policy that closes
   // replaces only its opcode, with trap for code 2 and deny for codes 1 and 3.
-  wire policy_closed = result_word[0] & (|control_policy);
+  wire policy_closed = |control_policy;
 
   assign result_data = {result_word[49:33],
