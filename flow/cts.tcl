# ============================================================================
# cts.tcl : clock trees of one level
# ============================================================================

source flow/util.tcl
read_corner_views $repair_corners
read_db $out/placed.odb
set_dont_use [get_lib_cells $resize_dont_use]
read_constraints func
set_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks and the root is buffered every cts_buffer_distance um.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# The tree builder clusters no net of fewer than 200 sinks. In such a gated
# tree it buffered only the last level of a compact H-tree, so one root drove
# 16 leaf buffers, and registers apart from their cluster hung on the nearest
# branch however far, on leaf nets of up to 800 um. Far registers and
# over-wide tree nets therefore get buffers of their own. Buffering every
# branch point (-branching_point_buffers_distance 50) mended the fanout too,
# but deepened every gated tree for 0.15 ns more skew at the slow corner.
if {[info exists cts_leaf_reach]} {
  buffer_far_sinks $cts_leaf_reach $cts_leaf_buffer $cts_cluster_size
}

# The tree builder can drop a buffer beyond the core near a clock pin, so any
# such cell is moved to the core's edge ahead of legalisation.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    utl::info FLW 54 "[$inst getName] moved into the core"
    $inst setLocation $x $y
  }
}

global_connect
# Tree and repair buffers beside a guide whose rows only its members use
# join that guide.
if {[info exists guide_join_distance]} { join_guides_near $guide_join_distance }
detailed_placement {*}[expr {[llength $displacement] ? [list -max_displacement $displacement] : {}}]
check_placement -verbose

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $out/cts_skew.rpt
report_clock_min_period >> $out/cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
check_supplies
write_db $out/tree.odb
