# Volume persistence filter, lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                        # planned partition cells, corrected from the first synthesis (49,570)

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

# Outline: 53% utilization of standard cells, taps and the twelve SRAMs
[[goal]]
figure = "die_area_um2"
max = 36700
