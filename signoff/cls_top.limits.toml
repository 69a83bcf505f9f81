# Menaggio-CLS top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                       # twice the top's own 12,000-cell estimate

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% budget

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "key*"
modes = ["func"]
input_ns = [0.0, 0.38]

[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 1.6 Tb/s of 64-byte frames (84 bytes with preamble and gap) is 2,380.95 Mpps
[[goal]]
figure = "bench_lookup_mpps"
min = 2380

[[goal]]
figure = "bench_max_latency_cycles"
max = 19

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: eight engines at their 52% outline in one row with
# the top's strips and channels as frozen
[[goal]]
figure = "die_area_um2"
max = 261600
