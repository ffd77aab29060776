# ============================================================================
# quadrant_111_pins.tcl : pins of the 111 MHz grade, as release 1.1
# ============================================================================

source flow/floorplan/quadrant_pins.tcl
