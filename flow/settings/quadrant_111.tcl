# ============================================================================
# quadrant_111.tcl : partition settings of the 111 MHz grade
# ============================================================================

source flow/settings/quadrant.tcl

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
# The partition and the top route side by side on the machine's cores.
set route_threads 8
# Macros whose signal inputs get a diode each before global route
set guarded_macro_pattern {lane*.u_lane.u_bank.macro}
# Global-route wire values against extraction on the grade's first routed
# partition (scripts/rc_correlation, global mode): capacitance 1.53 and
# resistance 0.78 times the technology LEF's, over 18,984 nets
set grt_cap_scale 1.53
set grt_res_scale 0.78
