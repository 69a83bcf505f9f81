#------------------------------------------------------------------------------
# cls_top.toml  Sign-off configuration of the top level
#------------------------------------------------------------------------------
include = ["signoff/cls_top.limits.toml", "signoff/cls_top.bumps.toml"]
design  = "designs/cls_top.json"
patience = 4

# The layout is that of the closure ECOs on the routed top: flavor swaps
# (flow variant eco, flow/scripts/flavor_eco.tcl), then sized cells and port
# hold buffers with their wires routed again (flow variant closure,
# flow/scripts/top_timing_eco.tcl).
[files]
synth = "build/cls_top/results/asap7/cls_top/base/1_synth.v"
odb   = "build/cls_top/results/asap7/cls_top/closure/6_final.odb"
gds   = "build/cls_top/results/asap7/cls_top/closure/6_final.gds"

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

# The engine's timing views are the corrected ones (flow/scripts/engine_view_ocv.tcl):
# derated, and timed at the edges that this top gives the engine's inputs.
[[macro]]
name = "cls_engine"
lef  = "build/cls_engine/results/asap7/cls_engine/base/cls_engine.lef"
gds  = "build/cls_engine/results/asap7/cls_engine/base/cls_engine.gds"
lib  = { slow = "build/cls_engine/results/asap7/cls_engine/ocv/cls_engine_slow.lib", typical = "build/cls_engine/results/asap7/cls_engine/ocv/cls_engine_typ.lib", fast = "build/cls_engine/results/asap7/cls_engine/ocv/cls_engine_fast.lib" }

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
