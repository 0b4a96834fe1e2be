# Volume persistence filter, lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                        # twice the planned 25,000 cells of one partition

[limits]
ir_drop_pct = 1.0                    # partition share of the 3% drop; the top takes 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.5                 # each SRAM while accessed

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
