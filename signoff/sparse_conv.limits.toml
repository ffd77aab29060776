# sparse_conv: the top, with four quadrant partitions

kind = "block"
kit  = "ihp-sg13g2"

# Planned size 10,000 cells of the top's own; the ceiling is twice that.
cells = 20000

[limits]
# 2% at 1.25 times the workload's power is 1.6% at that power, shared 1.1% here and 0.5% in the partition.
ir_drop_pct = 1.1

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
# Gray pointers, TAP and MBIST flags, and asynchronous resets
max_delay_ns = 10.0

# Core clock, functional and MBIST
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# Readout clock, functional and MBIST
[[timing.clock]]
name           = ["rclk"]
modes          = ["func", "mbist"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

# Scan shift at 25 MHz on both tester clocks
[[timing.clock]]
name           = ["clk", "rclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture at 50 MHz on both tester clocks
[[timing.clock]]
name           = ["clk", "rclk"]
modes          = ["capture"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Test access clock in every mode
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# Event port, north edge
[[timing.port]]
name      = ["event_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Feature port, south edge
[[timing.port]]
name      = ["feature_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Frame bus in, north edge
[[timing.port]]
name     = ["frame_in*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 5.5]

# Frame bus out, south edge
[[timing.port]]
name      = ["frame_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 5.0]

# TAP, west edge, in every mode
[[timing.port]]
name      = ["tms", "tdi", "tdo", "tdo_en"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every port in the test modes, scan ports included, at the tester's timing
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drive and load of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput of the busiest partition with every neighbor active
[[goal]]
figure = "bench_cycles_per_event"
max    = 8
