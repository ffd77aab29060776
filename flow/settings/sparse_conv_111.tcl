# ============================================================================
# sparse_conv_111.tcl : top settings of the 111 MHz grade
# ============================================================================

source flow/settings/sparse_conv.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Standard cells are timed with the Liberty that sign-off reads, revision
# 0.1.3 in the flow scripts' platform, not the kit's 0.1.4, whose pin
# capacitances differ. With the kit's, flat timing read the partition's
# weight select path 0.13 ns slower than sign-off, and the top's port slack
# sat up to 0.067 ns off sign-off's.
proc cell_liberty {corner} {
  lassign [dict get $::corner_suffix $corner] cells macros
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
}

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

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The top's timing views carry port margins measured with the derates and
# the clock tree, as the partition's do (flow/handoff/liberty.tcl)
set handoff_port_margins 1
