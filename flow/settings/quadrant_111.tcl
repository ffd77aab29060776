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
# Routing
# ----------------------------------------------------------------------------
# The partition and the top route side by side on the machine's cores.
set route_threads 8
