# ==============================================================================
# sparse_conv_111.toml
# Sign-off configuration of the top level, 111 MHz grade
# ==============================================================================

include = "signoff/sparse_conv.limits.toml"
design  = "designs/sparse_conv_111.json"

# The top holds both levels' RTL, over 80,000 cells, so every tool's time-out
# is multiplied. The mutant check's proofs keep their own CPU limits of 20 s
# and 28 s under it.
patience = 10

[files]
synth = "build/sparse_conv_111/synth.v"
odb   = "build/sparse_conv_111/final.odb"
gds   = "build/sparse_conv_111/final.gds"

# ==============================================================================
# Grade
# ==============================================================================

# The grade's own target, beside the specification's limits above
[[goal]]
figure = "period_ns"
max    = 9.0

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/grade_111/sparse_conv.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_111/sparse_conv.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/grade_111/sparse_conv.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/grade_111/sparse_conv.sdc"]

# ==============================================================================
# Crossings
# ==============================================================================

# Test modes first: test_mode bypasses the reset synchronizers, so the tester
# drives every flop's reset straight from the pins.
[[crossing]]
scheme = "other"
from   = ["rst_n", "rrst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester keeps the resets static during shift and capture"

# Each partition releases rst_n through its own synchronizer, which the
# partition's sign-off checks.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_quadrant_*"]
modes  = ["func", "mbist"]
reason = "each partition synchronizes rst_n inside, where its own sign-off checks the synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rrst_n"]
modes  = ["func", "mbist"]
reason = "each reset is released through a two-flop synchronizer in its own clock"

# IEEE 1149.1 asks for trst_n to act on the TAP at once, so it has no
# synchronizer. Its release must keep clear of a tck edge, which the tester's
# timing gives.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "the TAP reset acts directly, as IEEE 1149.1 asks, and the tester releases it clear of a tck edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray*", "u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_write_reset.stage2_reg"]
to     = ["u_fifo.u_flush_sync.stage1_reg"]
reason = "the FIFO's write-side reset, synchronized into clk to flush the read side at a clk edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.mbist_start_reg", "u_mbist.done_reg", "u_mbist.fail_reg"]
reason = "MBIST start, done and fail flags between tck and clk"

[[crossing]]
scheme = "qualified"
from   = ["u_tap.mbist_inject*", "u_mbist.bank_fail*", "u_mbist.fifo_fail_reg", "u_mbist.buffer_fail_reg"]
reason = "inject is stable before start is seen, and the fail flags are held from done until start falls"

# In functional modes the chains carry nothing and the SDC cuts the scan
# inputs, which the crossing search then takes as asynchronous.
[[crossing]]
scheme = "static"
from   = ["scan_in*"]
modes  = ["func", "mbist"]
reason = "the tester or the board holds the scan inputs static outside shift and capture"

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
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "quadrant"
lef    = "build/quadrant_111/quadrant.lef"
gds    = "build/quadrant_111/final.gds"
lib    = { slow = "build/quadrant_111/quadrant_slow.lib", typical = "build/quadrant_111/quadrant_typ.lib", fast = "build/quadrant_111/quadrant_fast.lib" }
report = "build/signoff/quadrant_111/report.json"

# ==============================================================================
# Power
# ==============================================================================

[power]
workload = "test=workload"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Core-ring taps, three on the west side and two on the east, on the ring's
# upright TopMetal1 segments, where the power grid stage places them
# (ring_taps.txt); the east side follows the die's width
sources.VDD = [
    ["TopMetal1",   21.00,  900.0],
    ["TopMetal1",   21.00, 1800.0],
    ["TopMetal1",   21.00, 2700.0],
    ["TopMetal1", 3898.68, 1200.0],
    ["TopMetal1", 3898.68, 2400.0],
]
sources.VSS = [
    ["TopMetal1",   46.00,  900.0],
    ["TopMetal1",   46.00, 1800.0],
    ["TopMetal1",   46.00, 2700.0],
    ["TopMetal1", 3873.68, 1200.0],
    ["TopMetal1", 3873.68, 2400.0],
]

# ==============================================================================
# Decks
# ==============================================================================

# The command leaves the extra rules out only above 10,000 cells of the
# level's own. The top counts under that (about 9,300 in release 1.1), so the
# setting has no effect and the extra rules run here too, as each run's note
# states.
[decks]
extra_rules = false
