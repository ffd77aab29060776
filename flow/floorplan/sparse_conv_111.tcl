# ============================================================================
# sparse_conv_111.tcl : floorplan of the 111 MHz grade, as release 1.1
# ============================================================================

source flow/floorplan/sparse_conv.tcl
