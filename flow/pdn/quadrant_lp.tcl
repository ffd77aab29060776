# ============================================================================
# quadrant_lp.tcl : power grid of the 100 MHz low-power build, as the grade
# ============================================================================

source flow/pdn/quadrant_111.tcl
