# ============================================================================
# estimate.tcl : workload power of a placed checkpoint
# ============================================================================
# Typical corner, placement parasitics, and the pin activity that a sign-off
# run recorded on the workload. Pins that the run did not record, such as new
# tree buffers, take the activity that the tool propagates from the clocks.
# Environment: FLOW_LEVEL, BUILD_DIR, SDC_DIR as for a flow stage,
# ESTIMATE_FROM (checkpoint name) and SIGNOFF_RUN (a sign-off run folder).

source flow/util.tcl
set activity $::env(SIGNOFF_RUN)/activity/activity.tcl
foreach file [list $out/$::env(ESTIMATE_FROM).odb $activity] {
  if {![file exists $file]} { utl::error FLW 400 "missing $file" }
}
read_views typ
read_db $out/$::env(ESTIMATE_FROM).odb
read_constraints func
set_propagated_clock [all_clocks]
set_layers
estimate_parasitics -placement
namespace eval ::so {}
source $activity

set parts [dict create macros 0.0 clock_cells 0.0 registers 0.0 other 0.0]
set count [dict create macros 0 clock_cells 0 registers 0 other 0]
foreach inst [sta::network_leaf_instances] {
  set cell  [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set name  [get_full_name $inst]
  if {[regexp {^RM_} $cell]} {
    set part macros
  } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name] || [regexp {lgcp} $cell]} {
    set part clock_cells
  } elseif {[regexp {^sg13g2_(s?dfr|sdf|dl[lh])} $cell]} {
    set part registers
  } else {
    set part other
  }
  dict set parts $part [expr {[dict get $parts $part] + $power}]
  dict incr count $part
}
set total 0.0
dict for {part power} $parts {
  puts [format "ESTIMATE %-12s %6d %8.3f mW" $part [dict get $count $part] [expr {$power * 1e3}]]
  set total [expr {$total + $power}]
}
puts [format "ESTIMATE %-12s %6s %8.3f mW" total "" [expr {$total * 1e3}]]
