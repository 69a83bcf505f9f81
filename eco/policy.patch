#------------------------------------------------------------------------------
# policy.patch  Parity policy RTL and bench change (make eco-patch)
#------------------------------------------------------------------------------
--- a/rtl/cls_engine.v
+++ b/rtl/cls_engine.v
@@ -497,4 +497,5 @@
   wire [2:0]  control_p;
   wire [2:0]  control_m;
+  wire [1:0]  control_policy;
   wire [31:0] default_action;
 
@@ -535,6 +536,7 @@
   // Final, action and result
   //----------------------------------------------------------------------------
-  wire action_parity;
-  wire action_parity_error;
+  wire        action_parity;
+  wire        action_parity_error;
+  wire [49:0] result_word;
 
   cls_final_stage u_final_stage (
@@ -564,5 +566,5 @@
     .result_load          (key_valid[15]),
     .result_lane          (result_lane),
-    .result_data          (result_data)
+    .result_data          (result_word)
   );
 
@@ -570,4 +572,17 @@
 
   //----------------------------------------------------------------------------
+  // Parity policy
+  //----------------------------------------------------------------------------
+  // The policy acts between the result register and the port, because the
+  // action output path into the register has no slack left. A result with a
+  // parity error already holds the default action, so a policy that closes
+  // replaces only its opcode, with trap for code 2 and deny for codes 1 and 3.
+  wire policy_closed = result_word[0] & (|control_policy);
+
+  assign result_data = {result_word[49:33],
+                        policy_closed ? {~control_policy[0], control_policy[0]} : result_word[32:31],
+                        result_word[30:0]};
+
+  //----------------------------------------------------------------------------
   // Commands
   //----------------------------------------------------------------------------
@@ -617,4 +632,5 @@
     .control_p          (control_p),
     .control_m          (control_m),
+    .control_policy     (control_policy),
     .default_action     (default_action)
   );
--- a/rtl/cls_engine_command.v
+++ b/rtl/cls_engine_command.v
@@ -52,4 +52,5 @@
   output reg  [2:0]   control_p,
   output reg  [2:0]   control_m,
+  output reg  [1:0]   control_policy,
   output reg  [31:0]  default_action
 );
@@ -210,7 +211,8 @@
 
   always @(posedge control_clk) begin
-    control_a <= write_data_tier3[2:0];
-    control_p <= write_data_tier3[6:4];
-    control_m <= write_data_tier3[10:8];
+    control_a      <= write_data_tier3[2:0];
+    control_p      <= write_data_tier3[6:4];
+    control_m      <= write_data_tier3[10:8];
+    control_policy <= write_data_tier3[13:12];
   end
 
@@ -250,5 +252,5 @@
   //----------------------------------------------------------------------------
   wire [31:0]  register_word = index_tier3[0] ? default_action
-                             : {21'd0, control_m, 1'b0, control_p, 1'b0, control_a};
+                             : {18'd0, control_policy, 1'b0, control_m, 1'b0, control_p, 1'b0, control_a};
   wire [127:0] local_word    = command_op[1] ? {96'd0, register_word} : table_read_data;
 
--- a/tb/cls_tb.sv
+++ b/tb/cls_tb.sv
@@ -64,5 +64,11 @@
   localparam int REG_DEFAULT     = 1;
 
-  localparam logic [31:0] CONTROL_MASK = 32'h0000_0777;
+  localparam logic [31:0] CONTROL_MASK = 32'h0000_3777;
+
+  // parity policies
+  localparam int POLICY_OPEN  = 0;
+  localparam int POLICY_DENY  = 1;
+  localparam int POLICY_TRAP  = 2;
+  localparam int POLICY_SPARE = 3;
 
   // bus requests
@@ -250,4 +256,14 @@
   int           latency_max;
 
+  // parity policy, results of each policy value by case line
+  logic [49:0]  policy_expect     [0:3][0:MAX_KEYS-1];
+  logic [49:0]  policy_file       [0:MAX_KEYS-1];
+  logic         policy_mode       = 1'b0;
+  logic         policy_window     = 1'b0;
+  logic         policy_switched   = 1'b0;
+  int           policy_old        = POLICY_OPEN;
+  int           policy_new        = POLICY_OPEN;
+  int           policy_switch_cycle;
+
   //----------------------------------------------------------------------------
   // Reporting
@@ -951,4 +967,6 @@
     else begin
       results_checked++;
+      if (policy_mode)
+        policy_expected(lane, slot, data);
       if (core_cycle - expect_cycle[lane][slot] > latency_max)
         latency_max = core_cycle - expect_cycle[lane][slot];
@@ -1991,4 +2009,170 @@
 
   //----------------------------------------------------------------------------
+  // policy
+  //----------------------------------------------------------------------------
+  // A policy case is a patch case with the results of every policy value. The
+  // testbench writes CONTROL with the split of the base case and the policy.
+  task automatic read_policy(input string name);
+    string folder;
+    string parent;
+    string file;
+    int    handle;
+    int    commands;
+    int    keys;
+    folder = {"tests/policy/", name, "/"};
+    require_file({folder, "base.txt"});
+    handle = $fopen({folder, "base.txt"}, "r");
+    if ($fscanf(handle, "%s", parent) != 1) begin
+      fail($sformatf("%sbase.txt names no case", folder));
+      finish_run();
+    end
+    $fclose(handle);
+    if (parent != base_name) begin
+      read_case(parent);
+      load_base();
+    end
+    read_sizes(folder, commands, keys);
+    read_commands(folder, commands, 1'b1);
+    patch_count = commands;
+    read_keys(folder, keys);
+    for (int line = 0; line < keys; line++)
+      policy_expect[POLICY_OPEN][line] = case_expect[line];
+    for (int policy = 1; policy < 4; policy++) begin
+      file = $sformatf("%sexpect%0d.hex", folder, policy);
+      require_file(file);
+      for (int line = 0; line < keys; line++)
+        policy_file[line] = {~6'(line), 44'h0};
+      $readmemh(file, policy_file);
+      for (int line = 0; line < keys; line++) begin
+        if (policy_file[line][49:44] != 6'(line)) begin
+          fail($sformatf("%s line %0d: expect %013h", file, line, policy_file[line]));
+          finish_run();
+        end
+        policy_expect[policy][line] = policy_file[line];
+      end
+    end
+    $display("INFO policy case %s on %s: %0d commands, %0d keys", name, parent, commands, keys);
+  endtask
+
+  function automatic logic [31:0] control_with(input int policy);
+    logic [31:0] control;
+    control = base_commands[register_position[REG_CONTROL]][31:0];
+    return {control[31:14], 2'(policy), control[11:0]};
+  endfunction
+
+  task automatic set_policy(input int policy);
+    run_command({make_command(OP_REG_WRITE, 0, 1'b0, 0, REG_CONTROL), 96'h0, control_with(policy)});
+  endtask
+
+  // Key n of a policy case is aimed at engine n mod 8, so the count since the
+  // core reset is first brought to a multiple of 8 with keys of the case.
+  task automatic align_deal;
+    wait (core_cycle >= accept_from);
+    if (dealt_since_reset % ENGINES != 0) begin
+      start_traffic(TRAFFIC_LINE, -1, ENGINES - dealt_since_reset % ENGINES);
+      wait_traffic();
+    end
+    if (dealt_since_reset % ENGINES != 0)
+      fail($sformatf("%0d keys since the core reset after the alignment", dealt_since_reset));
+  endtask
+
+  // A CONTROL write reaches all eight engines on one edge, so during a change
+  // the results on both lanes switch from the old policy to the new one once.
+  task automatic policy_expected(input int lane, input int slot, input logic [49:0] data);
+    logic [49:0] old_result;
+    logic [49:0] new_result;
+    old_result = policy_expect[policy_old][expect_line[lane][slot]];
+    new_result = policy_expect[policy_new][expect_line[lane][slot]];
+    expect_first[lane][slot]  = old_result;
+    expect_second[lane][slot] = policy_window ? new_result : old_result;
+    if (!policy_window || old_result === new_result)
+      return;
+    if (data === new_result && !policy_switched) begin
+      policy_switched     = 1'b1;
+      policy_switch_cycle = core_cycle;
+    end else if (data === old_result && policy_switched)
+      fail($sformatf("lane %0d key line %0d: policy %0d after a result of policy %0d", lane,
+                     expect_line[lane][slot], policy_old, policy_new));
+  endtask
+
+  task automatic run_policy_case;
+    align_deal();
+    start_traffic(policy_old % 2 == 0 ? TRAFFIC_LINE : TRAFFIC_RANDOM, -1, key_count);
+    wait_traffic();
+    drain();
+  endtask
+
+  // Every policy value with both default opcodes, then changes under traffic
+  task automatic test_policy_parity;
+    string names [0:1];
+    int    changes [0:3];
+    int    previous;
+
+    names   = '{"default_deny", "default_trap"};
+    changes = '{POLICY_TRAP, POLICY_SPARE, POLICY_OPEN, POLICY_DENY};
+    policy_mode = 1'b1;
+    for (int n = 0; n < 2; n++) begin
+      read_policy(names[n]);
+      apply_patch();
+      check_patch_readback();
+      for (int policy = 0; policy < 4; policy++) begin
+        set_policy(policy);
+        policy_old = policy;
+        policy_new = policy;
+        check_register(REG_CONTROL, (2 * policy + n) % ENGINES, control_with(policy));
+        run_policy_case();
+      end
+    end
+
+    // changes under traffic
+    // With the default opcode at trap, each change below alters the results
+    // of the keys with an error.
+    set_policy(POLICY_DENY);
+    policy_old = POLICY_DENY;
+    policy_new = POLICY_DENY;
+    align_deal();
+    start_traffic(TRAFFIC_LINE, -1, -1);
+    repeat (2 * LATENCY) @(negedge core_clk);
+    for (int n = 0; n < 4; n++) begin
+      previous        = policy_old;
+      policy_new      = changes[n];
+      policy_switched = 1'b0;
+      policy_window   = 1'b1;
+      set_policy(changes[n]);
+      policy_window   = 1'b0;
+      policy_old      = changes[n];
+      if (!policy_switched)
+        fail($sformatf("no result showed policy %0d before busy fell for its CONTROL write", changes[n]));
+      $display("INFO policy %0d to %0d under traffic: first result of the new policy in cycle %0d, busy fell in cycle %0d",
+               previous, changes[n], policy_switch_cycle, core_cycle);
+      repeat (LATENCY) @(negedge core_clk);
+    end
+    stop_traffic();
+    drain();
+    restore_patch();
+  endtask
+
+  // The policy is kept through a core reset under traffic.
+  task automatic test_policy_reset;
+    read_policy("default_deny");
+    apply_patch();
+    policy_mode = 1'b1;
+    set_policy(POLICY_TRAP);
+    policy_old = POLICY_TRAP;
+    policy_new = POLICY_TRAP;
+    run_policy_case();
+    start_traffic(TRAFFIC_FULL, -1, -1);
+    repeat (2 * LATENCY) @(negedge core_clk);
+    request_core_reset(0, 24);
+    wait_core_reset_done();
+    repeat (2 * LATENCY) @(negedge core_clk);
+    stop_traffic();
+    drain();
+    check_register(REG_CONTROL, 5, control_with(POLICY_TRAP));
+    run_policy_case();
+    restore_patch();
+  endtask
+
+  //----------------------------------------------------------------------------
   // Run control
   //----------------------------------------------------------------------------
@@ -2163,4 +2347,13 @@
       fail($sformatf("unknown test %s", test_name));
 
+    if ($test$plusargs("policy")) begin
+      if (test_name == "parity")
+        test_policy_parity();
+      else if (test_name == "core_reset")
+        test_policy_reset();
+      else
+        fail($sformatf("+policy is not defined for test %s", test_name));
+    end
+
     finish_run();
   end
