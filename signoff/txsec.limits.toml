# TXSEC transmit encryption block: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                          # twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.4                       # 3% at 1.25 times the workload's power

[routing]
top_layer = "M7"                        # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeregfile_128x64 = 1.2, fakeregfile_64x64 = 1.2 }

# Main clock in functional and capture modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Shift clock and its four staggered group clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Any other clock is held to the main clock's limits
[[timing.clock]]
name = ["*"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Scan ports: 40% of the period of the clock they are timed against
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Ports that move during shift are sampled by the test controller
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Ingress from the queue manager, across the die
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Egress to the framer, which computes the FCS in the same cycle
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained GCMP-256 ciphertext rate, 14/U cycles a block
[[goal]]
figure = "bench_gcmp256_gbps"
min = 20.55

# Last payload word in to last tag word out
[[goal]]
figure = "bench_tag_latency_cycles"
max = 20

# Outline at RTL freeze: 46% utilization of the frozen design's 15,374 um2 of
# cells, taps and macros gives a core of about 33,420 um2 at 1.4:1, or about
# 35,050 um2 of die with the core margin; the bounds hold 45.5% to 46.5%
[[goal]]
figure = "die_area_um2"
min = 34700
max = 35400
