# Jarvis-EVT evaluator tile: the specification's limits

kind = "block"
kit = "asap7"

# planned size 25,000 cells; ceiling at twice that, since synthesis settings move the count
cells = 50000

[limits]
# 3% per rail at 1.25 times power-virus power, of which the tile holds 0.75%.
# The drop is computed at the workload's own power and scales with current: 0.75 / 1.25.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

# main clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# configuration ring clock, 200 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# input port to result port, multiplies aside
[[goal]]
figure = "bench_tile_cycles_max"
max = 6

# outline at RTL freeze: 61.02 x 122.04 um, 2:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7450
