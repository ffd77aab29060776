# ============================================================================
# quadrant_lp.tcl : floorplan of the 100 MHz low-power build, as the grade
# ============================================================================

source flow/floorplan/quadrant_111.tcl
