# ==============================================================================
# quadrant_eco1.toml
# Sign-off configuration of the partition's release 1.1 ECO
# ==============================================================================

include = "signoff/quadrant.limits.toml"
design  = "designs/quadrant.json"

[files]
synth = "build/quadrant/synth.v"
odb   = "build/quadrant_eco1/final.odb"
gds   = "build/quadrant_eco1/final.gds"

# ==============================================================================
# ECO
# ==============================================================================

# The antenna ECO moves wires of the nets at the bank macros' pins to higher
# metal and adds no cell, so everything below the routing is held.
[frozen]
start  = "build/quadrant/final.odb"
keep   = ["ports", "logic", "base_layers", "pins", "pin_order", "outline"]
reason = "the ECO changes only the routing of nets at the bank macros' pins"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/quadrant.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/quadrant.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/quadrant.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/quadrant.sdc"]

# ==============================================================================
# Port budgets
# ==============================================================================

[timing]
max_delay_ns = 10.0

# Every functional port is registered on both sides of the boundary. The top's
# spine register gives under 0.5 ns of clock-to-output at the slow corner, and
# the spine wire to the pin about 1 ns, so 40% of the period on each side
# covers them with the skew between the levels' trees.
[[timing.port]]
name       = ["event_*", "time_*", "readout_*", "bist_*"]
modes      = ["func", "shift", "capture", "mbist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The tester's 16 ns at the top's west pins, plus about 1 ns of wire to the
# spine edge, where scan_in enters the first flop of each chain.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift", "capture"]
input_ns = [0.0, 17.0]

# The tester's 16 ns at the top's pin, plus about 2 ns for the top's buffer
# tree. scan_en is held by case analysis in every mode.
[[timing.port]]
name     = ["scan_en"]
modes    = ["shift", "capture"]
input_ns = [0.0, 18.0]

# The lockup latch launches on the falling edge, so half the period is shared.
# A quarter of the period goes to the wire across the top and the top's
# rising-edge scan flop beside the west pins, a quarter stays here.
[[timing.port]]
name       = ["scan_out*"]
modes      = ["shift", "capture"]
output_pct = [0.0, 25.0]

# clk is the clock, rst_n is an asynchronous input bounded by max_delay_ns,
# and test_mode is held by case analysis in every mode, so none of them takes
# a budget.

# Drive and load, as at the top's ports
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ==============================================================================
# Crossings
# ==============================================================================

# Test modes first: test_mode bypasses the reset synchronizer, so the tester
# drives every flop's reset straight from the pin.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizer, and the tester keeps the reset static during shift and capture"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the reset is released through a two-flop synchronizer"


# ==============================================================================
# Allowed structures
# ==============================================================================

# The flow adds a negative-level lockup latch where a chain leaves the level
# or changes clock, so that the next flop's hold is met from the other edge.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, added by the flow's chain stitching"

# ==============================================================================
# Inserted logic
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow adds and stitches the scan chains after synthesis"

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The top's own macros, for the bench only
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ==============================================================================
# Power
# ==============================================================================

[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
