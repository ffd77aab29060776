# ============================================================================
# sparse_conv_lp.tcl : power grid of the 100 MHz low-power build, as the grade
# ============================================================================

source flow/pdn/sparse_conv_111.tcl
