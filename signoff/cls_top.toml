#------------------------------------------------------------------------------
# cls_top.toml  Sign-off configuration of the top level
#------------------------------------------------------------------------------
include = "signoff/cls_top.limits.toml"
design  = "designs/cls_top.json"
patience = 4

[files]
synth = "build/cls_top/results/asap7/cls_top/base/1_synth.v"
odb   = "build/cls_top/results/asap7/cls_top/base/6_final.odb"
gds   = "build/cls_top/results/asap7/cls_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cls_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cls_top.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "cls_engine"
lef  = "build/cls_engine/results/asap7/cls_engine/base/cls_engine.lef"
gds  = "build/cls_engine/results/asap7/cls_engine/base/6_final.gds"
lib  = { slow = "build/cls_engine/results/asap7/cls_engine/base/cls_engine_slow.lib", fast = "build/cls_engine/results/asap7/cls_engine/base/cls_engine_fast.lib" }

[power]
workload = "test=workload"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched into chains after global placement"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request"]
reason = "command request, a fabric register held until the acknowledge returns"
