# ============================================================================
# repair.tcl : repair rounds after the tree, with power recovery
# ============================================================================

if {$::env(FLOW_MODE) ne "power"} {
  source flow/repair.tcl
  exit
}

source flow/util.tcl
read_routed_checkpoint $::env(FLOW_FROM)
read_constraints func
set_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# Cells on paths with more than the margin of setup slack at the slow corner
# go down in size, so that the 1 ns that the clock gives over the grade is
# spent on drive strength. Hold is repaired in the rounds after this one.
set before [sta::worst_slack_cmd max]
repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
utl::info FLW 401 [format "power recovery: setup slack %.3f ns before, %.3f ns after" \
  [sta::time_sta_ui $before] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

global_connect
adopt_into_guides
if {[info exists guide_join_distance]} { join_guides_near $guide_join_distance }
detailed_placement {*}[expr {[llength $displacement] ? [list -max_displacement $displacement] : {}}]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_supplies
write_db $out/$::env(FLOW_TO).odb
