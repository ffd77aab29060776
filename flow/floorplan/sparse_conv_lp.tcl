# ============================================================================
# sparse_conv_lp.tcl : floorplan of the 100 MHz low-power build, as the grade
# ============================================================================

source flow/floorplan/sparse_conv_111.tcl
