# ============================================================================
# sparse_conv_lp_pins.tcl : pins of the 100 MHz low-power build, as the grade
# ============================================================================

source flow/floorplan/sparse_conv_111_pins.tcl
