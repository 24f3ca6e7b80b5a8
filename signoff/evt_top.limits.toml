# Jarvis-EVT top: the specification's limits

kind = "block"
kit = "asap7"

# the top's own logic, planned at 16,000 cells and corrected at the first
# synthesis to about 118,000 (write queues, result buffers and registered
# spine crossings, no function cut); ceiling at twice that
cells = 236000

[limits]
# 3% per rail at 1.25 times power-virus power, of which the top holds 2.25%
# from the bumps to the tiles' pins and the top's cells: 2.25 / 1.25.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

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

# host port: the neighbour sits mid-die
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
against = "mean"

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"

# every port, clocks too, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload at the peak rate of 4 operations per cycle, less fill and drain
[[goal]]
figure = "bench_sustained_ops_per_cycle"
min = 3.95

# power virus: every port at its peak rate, less fill and drain
[[goal]]
figure = "bench_virus_ops_per_cycle"
min = 3.95

# wake-up loop within 11 cycles in the cases that the specification bounds
[[goal]]
figure = "bench_wakeup_cycles_first_entry"
max = 11

[[goal]]
figure = "bench_wakeup_cycles_second_entry"
max = 11

[[goal]]
figure = "bench_wakeup_cycles_third_entry"
max = 11

[[goal]]
figure = "bench_wakeup_cycles_shared_bank"
max = 11

[[goal]]
figure = "bench_wakeup_cycles_shared_bank_second_entry"
max = 11

# outline at RTL freeze: 266.65 x 526.23 um, eight tiles, spine and channels
[[goal]]
figure = "die_area_um2"
max = 140400
