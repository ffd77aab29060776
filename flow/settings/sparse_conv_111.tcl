# ============================================================================
# sparse_conv_111.tcl : top settings of the 111 MHz grade
# ============================================================================

source flow/settings/sparse_conv.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps 9000
set kept_registers {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Buffer that drives each partition's clk pin from beside it
set partition_pin_buffer sg13g2_buf_8
# Buffer that drives each partition's scan_in pin from beside it, so that
# the hold delay of that pin lies on a short net
set scan_pin_buffer sg13g2_buf_2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_threads 8
# Global-route wire values against extraction on the grade's first routed top
# (scripts/rc_correlation, global mode): capacitance 1.73 and resistance 0.86
# times the technology LEF's, over 6,608 nets
set grt_cap_scale 1.73
set grt_res_scale 0.86
