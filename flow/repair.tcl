# ============================================================================
# repair.tcl : timing repair of one mode after the clock tree
# ============================================================================

source flow/util.tcl
set mode   $::env(FLOW_MODE)
set source $::env(FLOW_FROM)
set target $::env(FLOW_TO)
read_routed_checkpoint $source
read_constraints $mode
set_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired in the functional mode, and in capture, where the
# tester's 16 ns leave 3.4 ns for the port paths. Each mode then repairs its
# own hold paths: shift times the scan data pins, and capture the bypassed
# clock gates and resets.
set hold_before [sta::worst_slack_cmd min]
if {$mode eq "func"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {$mode in {func capture}} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 \
  -max_buffer_percent $hold_buffer_percent
utl::info FLW 50 [format "mode %s hold slack %.3f ns before repair" $mode \
  [sta::time_sta_ui $hold_before]]

global_connect
adopt_into_guides
# Tree and repair buffers beside a guide whose rows only its members use
# join that guide.
if {[info exists guide_join_distance]} { join_guides_near $guide_join_distance }
detailed_placement {*}[expr {[llength $displacement] ? [list -max_displacement $displacement] : {}}]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_supplies
write_db $out/$target.odb
