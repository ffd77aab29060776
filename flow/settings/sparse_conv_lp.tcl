# ============================================================================
# sparse_conv_lp.tcl : top settings of the 100 MHz low-power build
# ============================================================================

# The top keeps the grade's tree. Its partition clock pins and port budgets
# follow that tree, and a weaker one was not judged on the top.
source flow/settings/sparse_conv_111.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps 10000
