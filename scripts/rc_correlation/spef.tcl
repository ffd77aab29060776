# ============================================================================
# spef.tcl : estimated and extracted parasitics of one routed database
# ============================================================================

source flow/util.tcl
read_views slow
read_db $::env(RC_ODB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Unscaled estimate from the technology LEF
lassign [layer_rc {Metal2 Metal3}] resistance capacitance
set handle [open $::env(RC_OUT)/estimate_rc.txt w]
puts $handle "$resistance $capacitance"
close $handle
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

# The placement estimate, or with RC_SOURCE=global the estimate on the
# technology LEF's layer values over routes that global route finds again
if {[info exists ::env(RC_SOURCE)] && $::env(RC_SOURCE) eq "global"} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing -spef_file $::env(RC_OUT)/estimate.spef
} else {
  estimate_parasitics -placement -spef_file $::env(RC_OUT)/estimate.spef
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(RC_OUT)/extracted.spef
