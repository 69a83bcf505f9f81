#------------------------------------------------------------------------------
# cls_engine.toml  Sign-off configuration of the engine partition
#------------------------------------------------------------------------------
include = "signoff/cls_engine.limits.toml"
design  = "designs/cls_engine.json"

[files]
synth = "build/cls_engine/results/asap7/cls_engine/base/1_synth.v"
odb   = "build/cls_engine/results/asap7/cls_engine/eco/6_final.odb"
gds   = "build/cls_engine/results/asap7/cls_engine/eco/6_final.gds"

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

# The top's table sequencer always sends the load beats in word order, so
# that the last one loads slice 3. This bench drives the engine alone with
# the other orders that the Specification, section 4.4, allows.
[[extra_bench]]
top   = "cls_engine_tb"
files = ["tb/cls_engine_tb.sv"]

[power]
workload = "test=workload"
from_ns  = "full_load_from_ns"
to_ns    = "full_load_to_ns"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched into chains after global placement"

# Boundary budgets: every engine port is registered on both sides, and the
# 800 ps period is split evenly between the top and the engine.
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
