# ============================================================================
# global_place.tcl : grade global placement with timing-driven passes
# ============================================================================

source flow/util.tcl

# The placer holds each guide's cells inside it, so at the first timing pass
# (overflow 0.63) the cells that outside loads pull away lie stacked on one
# point at the guide's inner corners, up to 24 of them. The resizer's
# rebuffering cannot put a buffer inside such a stack, and a net with more
# than the Liberty's default fanout limit of 8 loads in one stops it
# (RSZ-2008). This session reads a copy of the slow Liberty with a higher
# default limit, and the timing passes restore the netlist, so no cell made
# under that limit is kept. place.tcl repairs against the kit's Liberty.
if {$timing_driven && [info exists timing_fanout_limit]} {
  set handle [open [cell_liberty slow]]
  set text [read $handle]
  close $handle
  if {![regsub {default_max_fanout\s*:\s*[0-9.]+\s*;} $text \
        "default_max_fanout : $timing_fanout_limit ;" text]} {
    utl::error FLW 103 "no default_max_fanout in [cell_liberty slow]"
  }
  set placement_liberty $out/global_place_slow.lib
  set handle [open $placement_liberty w]
  puts -nonewline $handle $text
  close $handle
  proc cell_liberty {corner} { return $::placement_liberty }
}
read_checkpoint pdn
read_constraints func
set_layers

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A first pass gives the pins a place near their cells, then the full pass
# runs against the placed pins. The first pass leaves the pins out where
# that is stable.
set options [list -density $place_density]
if {$place_bins ne ""} { lappend options -bin_grid_count $place_bins }
if {$skip_io_pass} {
  global_placement -skip_io {*}$options
} else {
  global_placement {*}$options
}
source flow/floorplan/$::env(FLOW_LEVEL)_pins.tcl
if {$timing_driven} {
  lappend options -timing_driven
  if {[info exists timing_keep_overflow]} {
    lappend options -keep_resize_below_overflow $timing_keep_overflow
  }
}
global_placement {*}$options -routability_driven

# Scan chains
source flow/grade/scan.tcl

# Cells added by placement need their supplies and the guide of their loads.
global_connect
adopt_into_guides
place_ties_at_loads

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_macros
check_supplies
check_constrained func
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_area $out/global_area.txt
write_db $out/global.odb
