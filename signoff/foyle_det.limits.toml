# Foyle-DET burst detector, specification limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size 32,000 cells; the bar is twice that, since synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. The first entry that matches binds.
# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Time reference, 16.384 MHz, asynchronous to the core clock
[[timing.clock]]
name = "tref_clk"
modes = ["func"]
period_ns = 61.035
uncertainty_ns = [0.05, 1.831]

# Core clock, 110 MHz. A catch-all, so that the faster revision's configuration can tighten its period.
[[timing.clock]]
name = "*"
period_ns = 9.090
uncertainty_ns = [0.05, 0.273]

# Ports. Budgets are shares of the period of the delay's clock.
# West edge: symbols and configuration
[[timing.port]]
name = "in_*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"

# East edge: reports and status
[[timing.port]]
name = "out_*"
modes = ["func"]
output_pct = [0.0, 45.0]
load_ff = 20.0

# Clock inputs
[[timing.port]]
name = ["clk", "tref_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# South edge in both modes, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput: one symbol grid every 1,024 cycles
[[goal]]
figure = "bench_cycles_per_symbol"
max = 1024

# Reports leave exactly 2,048 cycles after the window's last symbol enters
[[goal]]
figure = "bench_min_report_latency_cycles"
min = 2048

[[goal]]
figure = "bench_max_report_latency_cycles"
max = 2048

# Each cancel iteration takes at most 24 cycles
[[goal]]
figure = "bench_max_cancel_cycles"
max = 24

# Die outline at 53% utilization, about 1.6:1, fixed at RTL freeze: 2,671.68 x 1,670.76 um
[[goal]]
figure = "die_area_um2"
min = 4441000
max = 4486000
