# ============================================================================
# floorplan.tcl : outline, macros, pins and scan cells of one level
# ============================================================================

source flow/util.tcl

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_views slow
read_verilog $out/synth.v
link_design $top_module
set_dont_use [get_lib_cells $resize_dont_use]
read_constraints func

# ----------------------------------------------------------------------------
# Scan cells
# ----------------------------------------------------------------------------
# scan_replace crashes once the power grid exists, so the swap is done here.
set block [ord::get_db_block]
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master]} { lappend plain [$inst getName] [dict get $scan_twin $master] }
}

# The swap replaces instances, so they are found again by name.
scan_replace
set scan_flops {}
foreach {name twin} $plain {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $twin} {
    utl::error FLW 15 "$name is not a $twin after the swap"
  }
  lappend scan_flops $inst
}
utl::info FLW 16 "[llength $scan_flops] flops swapped for their scan twins"

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} { utl::error FLW 17 "no net $scan_enable_port" }
foreach inst $scan_flops { [$inst findITerm SCE] connect $scan_enable }

# ----------------------------------------------------------------------------
# Outline, tracks, macros, pins
# ----------------------------------------------------------------------------
source flow/floorplan/$::env(FLOW_LEVEL).tcl
check_macros

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# Scan data is tied low until the chains are stitched. The synthesized tie
# cells are then regrouped within the guides, eight loads to a tie.
lassign $tie_high tie_high_cell tie_high_port
lassign $tie_low tie_low_cell tie_low_port
set tie_low_master [[ord::get_db] findMaster $tie_low_cell]
set tie_low_net [odb::dbNet_create $block scan_data_low]
set tie [odb::dbInst_create $block $tie_low_master scan_data_low]
[$tie findITerm $tie_low_port] connect $tie_low_net
foreach inst $scan_flops { [$inst findITerm SCD] connect $tie_low_net }

# Flops kept off the chains (the TAP's) hold their scan enable low, so that
# scan_en reaches only chain flops.
foreach inst $scan_flops {
  foreach pattern $scan_skipped {
    if {[string match $pattern [$inst getName]]} { [$inst findITerm SCE] connect $tie_low_net }
  }
}
tie_in_groups $tie_high_cell $tie_high_port $tie_group_size
tie_in_groups $tie_low_cell $tie_low_port $tie_group_size

# Every cell is released for global placement, so that the grid check sees
# only the fixed macros.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
connect_supplies
check_supplies
check_constrained func
report_area $out/floorplan_area.txt
write_db $out/floorplan.odb
