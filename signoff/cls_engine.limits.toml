# Menaggio-CLS engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                       # twice the 20,000-cell estimate

[limits]
ir_drop_pct = 1.0                   # the engine's share of the 3% budget

[routing]
top_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: 52% of the core outside the macros at the finished
# engine's cell area (3,949 um2), with 14,747 um2 of SRAMs and the die margins
[[goal]]
figure = "die_area_um2"
max = 22540
