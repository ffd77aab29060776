# ============================================================================
# quadrant_lp.tcl : partition settings of the 100 MHz low-power build
# ============================================================================

source flow/settings/quadrant_111.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps 10000

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Weak buffers throughout, chosen against their full load limit rather than a
# hundredth of it. The grade's tree drew 8.4 mW of a 38.6 mW estimate on its
# own placement at 10.0 ns, 1,205 of its cells sg13g2_buf_8; this one drew
# 5.5 mW. The root and trunk buffers drive branches of up to 200 um.
set cts_buffer_derate   1.0
set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4}
set cts_root_buffer     sg13g2_buf_4
set cts_tree_buffer     sg13g2_buf_4
set cts_leaf_buffer     sg13g2_buf_2
set cts_buffer_distance 200

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Power recovery after the functional round on every path with slack, keeping
# 0.3 ns of setup slack at the slow corner for routing and the ECO
set recover_power_percent 100
set recover_setup_margin  0.3
