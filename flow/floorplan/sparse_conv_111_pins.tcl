# ============================================================================
# sparse_conv_111_pins.tcl : pins of the 111 MHz grade, as release 1.1
# ============================================================================

source flow/floorplan/sparse_conv_pins.tcl
