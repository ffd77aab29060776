# quadrant: the partition, hardened once and placed four times

kind = "block"
kit  = "ihp-sg13g2"

# Planned size 18,000 cells; the ceiling is twice that.
cells = 36000

[limits]
# 2% at 1.25 times the workload's power is 1.6% at that power, shared 1.1% top and 0.5% here.
ir_drop_pct = 0.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional and MBIST
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan capture at 50 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["capture"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Throughput with every neighbor active
[[goal]]
figure = "bench_cycles_per_event"
max    = 8

# Outline at RTL freeze: near square at 52% utilization as placed, banks included
# (438,691 um2 of placed cells and 1,055,785 um2 of banks; 1,699.68 x 1,697.22 um).
[[goal]]
figure = "die_area_um2"
max    = 2890000
