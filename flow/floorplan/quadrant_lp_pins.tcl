# ============================================================================
# quadrant_lp_pins.tcl : pins of the 100 MHz low-power build, as the grade
# ============================================================================

source flow/floorplan/quadrant_111_pins.tcl
