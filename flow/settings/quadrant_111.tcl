# ============================================================================
# quadrant_111.tcl : partition settings of the 111 MHz grade
# ============================================================================

source flow/settings/quadrant.tcl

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
# Lane registers that keep a copy in each lane: the event's stamp ahead of
# the elapsed time and decay, and its offset and polarity ahead of the
# weight selection. The stages before them stay shared, so each lane's copy
# is loaded over a whole cycle.
set kept_registers {{*u_lane.tag_stamp\[2\]*} {*u_lane.tag_select\[3\]*}}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven global placement on a copy of the slow Liberty with a fanout
# limit of 64, with virtual timing passes (flow/grade/global_place.tcl)
set timing_driven        1
set timing_fanout_limit  64
set timing_keep_overflow 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Banks whose clock pins move ahead of the registers that take their read
# data, and by how much (ns)
set bank_clock_pattern {lane*.u_lane.u_bank.macro}
set bank_clock_lead    0.4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Largest transition on any net from the route stage on (ns), the last step
# of the slow Liberty's tables below its own limit of 2.51 ns. Set on
# placement, the repair's buffers were moved apart again by the guides'
# legalisation, and the tree stage read -1.410 ns against -0.306 ns.
set max_transition 1.26
# The partition and the top route side by side on the machine's cores.
set route_threads 8
# Macros whose signal inputs get a buffer each beside the pin before global
# route, and the buffer
set guarded_macro_pattern {lane*.u_lane.u_bank.macro}
set bank_input_buffer     sg13g2_buf_1
# Global-route wire values against extraction on the grade's first routed
# partition (scripts/rc_correlation, global mode): capacitance 1.53 and
# resistance 0.78 times the technology LEF's, over 18,984 nets
set grt_cap_scale 1.53
set grt_res_scale 0.78

