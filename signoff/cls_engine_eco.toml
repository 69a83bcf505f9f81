#------------------------------------------------------------------------------
# cls_engine_eco.toml  Sign-off of the engine's parity policy revision
#------------------------------------------------------------------------------
include = "signoff/cls_engine.limits.toml"
design  = "designs/cls_engine_eco.json"

# The policy revision is a functional ECO on the finished engine of the
# closure ECO, made as flow variant policy. files.synth is the synthesis of
# the patched RTL, which equivalence compares with the final netlist.
[files]
synth = "build/cls_engine/results/asap7/cls_engine/policy/1_synth.v"
odb   = "build/cls_engine/results/asap7/cls_engine/policy/6_final.odb"
gds   = "build/cls_engine/results/asap7/cls_engine/policy/6_final.gds"

# The macros, pins, clock tree and the grid's M5 and M6 straps stay as in the
# base. Standard cells may be added, resized and moved, so base_layers holds
# the macros alone. The ECO routes its nets below M5, since M5 and M6 are
# compared whole, signal wires and the block pins' shapes included.
[frozen]
start  = "build/cls_engine/results/asap7/cls_engine/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "V5", "M6"]
except = ["*_ASAP7_75t_*", "*control_policy*"]
reason = "standard cells of the kit may be added, resized and moved around the change, so only the macros must keep their places, and the two policy flops of CONTROL[13:12] are new sinks on the clock gate of the CONTROL register"

# About 50 gates and 2 flops of policy logic, with room for their buffers
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 300

# The draws of mutants seldom land in the few lines of the policy stage, so
# these faults show that the policy runs catch a broken policy. Each patches
# the copy that make eco-src writes, so they are written anew with the patch.
[[fault]]
patch = "eco/faults/open_code1.patch"
fails = "bench:run/test=parity,policy"

[[fault]]
patch = "eco/faults/spare_opcode.patch"
fails = "bench:run/test=parity,policy"

[[fault]]
patch = "eco/faults/every_result.patch"
fails = "bench:run/test=parity,policy"

[[fault]]
patch = "eco/faults/policy_reset.patch"
fails = "bench:run/test=core_reset,policy"

[[mode]]
name = "func"
sdc  = ["constraints/cls_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cls_engine.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# As in the base: the top's table sequencer always sends the load beats in
# word order, so this bench drives the engine alone with the other orders that
# the Specification, section 4.4, allows. The policy patch leaves the bench as
# it is; its copy beside the patched RTL is the one run.
[[extra_bench]]
top   = "cls_engine_tb"
files = ["build/eco/src/tb/cls_engine_tb.sv"]

[power]
workload = "test=workload"
from_ns  = "full_load_from_ns"
to_ns    = "full_load_to_ns"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched into chains after global placement"

# Boundary budgets as in the base. The result port is no longer driven straight
# from a register: the policy stage between the result register and the port
# lies inside the engine's 400 ps.
[[timing.port]]
name     = "*"
modes    = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "*"
modes    = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0
