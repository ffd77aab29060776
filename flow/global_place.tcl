# ============================================================================
# global_place.tcl : global placement with the pins placed from it
# ============================================================================

source flow/util.tcl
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
if {$timing_driven} { lappend options -timing_driven }
global_placement {*}$options -routability_driven

# Scan chains
source flow/scan.tcl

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
