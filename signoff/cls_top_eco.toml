#------------------------------------------------------------------------------
# cls_top_eco.toml  Sign-off of the top's parity policy revision
#------------------------------------------------------------------------------
include = ["signoff/cls_top.limits.toml", "signoff/cls_top.bumps.toml"]
design  = "designs/cls_top_eco.json"
patience = 4

# The top's logic is that of the base, and its layout is the base's with a
# flavor ECO of its logic cells on the policy engine's views, written as flow
# variant policy, with the policy engine's GDS merged.
[files]
synth = "build/cls_top/results/asap7/cls_top/base/1_synth.v"
odb   = "build/cls_top/results/asap7/cls_top/policy/6_final.odb"
gds   = "build/cls_top/results/asap7/cls_top/policy/6_final.gds"

# The engine keeps its pins and outline, and the top its wires, places and
# clock tree: only the flavors of logic cells change, which the logic item
# takes as sizes.
[frozen]
start  = "build/cls_top/results/asap7/cls_top/closure/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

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

# Views of the policy engine, from its flow variant; the timing views are the
# corrected ones (flow/scripts/engine_view_ocv.tcl), as the base's are.
[[macro]]
name = "cls_engine"
lef  = "build/cls_engine/results/asap7/cls_engine/policy/cls_engine.lef"
gds  = "build/cls_engine/results/asap7/cls_engine/policy/6_final.gds"
lib  = { slow = "build/cls_engine/results/asap7/cls_engine/policy_ocv/cls_engine_slow.lib", typical = "build/cls_engine/results/asap7/cls_engine/policy_ocv/cls_engine_typ.lib", fast = "build/cls_engine/results/asap7/cls_engine/policy_ocv/cls_engine_fast.lib" }

# Budgets of the ports that the specification leaves to the design: the
# resets have the budget of their own interface, the scan chains that of the
# keys and results (bit 33, the fabric chain, that of AHB-Lite), and shift
# mode runs every clock at 10 ns with half the period each way.
[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.38]

[[timing.port]]
name      = "fabric_rst_n"
modes     = ["func"]
input_ns  = [0.0, 1.25]

[[timing.port]]
name      = "scan_in[33]"
modes     = ["func"]
input_ns  = [0.0, 1.25]

[[timing.port]]
name      = "scan_out[33]"
modes     = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.34]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[power]
workload = "test=workload"
from_ns  = "full_load_from_ns"
to_ns    = "full_load_to_ns"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched into chains after global placement"

# AHB-Lite transfer type: the slave takes NONSEQ and SEQ alike and reads only
# htrans[1], which tells a transfer from IDLE and BUSY.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ transfers alike, so htrans[0] is not read"

# Crossings between fabric_clk and core_clk (Specification, section 6.3)
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.command_request", "u_table_sequencer.ack",
          "u_table_sequencer.core_idle", "u_table_sequencer.core_reset_level"]
reason = "command request (a fabric register held until the acknowledge returns), acknowledge and the core-idle and core-reset levels, each one register into a two-stage cls_sync of the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.command_engine", "u_ahb_slave.command_table", "u_ahb_slave.command_parity",
          "u_ahb_slave.command_op", "u_ahb_slave.command_index", "u_ahb_slave.wdata*"]
reason = "COMMAND and WDATA are held while the request is high (a write to them while busy gets ERROR), and the sequencer samples them only in the state that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_table_sequencer.g_read_word[*].data", "u_table_sequencer.read_parity",
          "u_table_sequencer.read_parity_error"]
reason = "the core loads its read-data registers before it raises the acknowledge and holds them until the synchronized request falls; the fabric samples them only while the synchronized acknowledge is high"
