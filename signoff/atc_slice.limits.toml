kind = "block"
kit = "asap7"
cells = 48000                       # twice the 24,000-cell estimate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.32                  # 0.4% at 1.25 times full load

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.5 }   # 6 mW at the tag macros' 0.575 accesses a cycle

[[goal]]
figure = "die_area_um2"
max = 20800                         # partition outline for 53% utilization, fixed at RTL freeze
