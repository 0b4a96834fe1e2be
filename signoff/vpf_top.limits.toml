# Volume persistence filter, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000                        # planned top cells, corrected from the first synthesis (39,274)

[limits]
ir_drop_pct = 2.0                    # top share of the 3% drop; partitions take 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Ports, functional mode
[[timing.port]]
name = ["vol_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["filt_*", "spill_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_d*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput: one brick per lane in 48 cycles at 16 difference columns, 80 at 8
[[goal]]
figure = "bench_brick_cycles"
max = 80

[[goal]]
figure = "brick_column_cycles"
value = "bench_brick_cycles * bench_diff_columns"
max = 768

# Outline: eight partitions at 53% utilization, 12 um channels and the top's band
[[goal]]
figure = "die_area_um2"
max = 400000
