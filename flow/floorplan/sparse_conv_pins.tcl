# ============================================================================
# sparse_conv_pins.tcl : top pins by interface and edge
# ============================================================================

# The pixel array lies north, the output interface south and the tester west.
# Pin constraints live only in the session, so the placement stage sources
# this file again before it moves the pins.
proc ports_of {patterns} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} { utl::error FLW 32 "no port matches $pattern" }
    lappend found {*}$ports
  }
  return $found
}

# ----------------------------------------------------------------------------
# Frame stages
# ----------------------------------------------------------------------------
# Each stage is fixed as an array on the spine's axis, bit b in column b / rows
# and on the row nearest its pins first, so that the bus runs straight down the
# spine. Left to the placer, the stages followed the pins along the whole edge
# and the bus crossed the partitions.
set north_row   [[lindex [find_macros u_quadrant_nw] 0] getBBox]
set south_row   [[lindex [find_macros u_quadrant_sw] 0] getBBox]
set spine_x0    [micron [$north_row xMax]]
set spine_x1    [micron [[[lindex [find_macros u_quadrant_ne] 0] getBBox] xMin]]
set spine_axis  [expr {($spine_x0 + $spine_x1) / 2}]

set stage_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_frame_\w+)\.q\[(\d+)\]_reg$} [plain_name $inst] -> stage bit]} {
    dict set stage_flops $stage $bit $inst
  }
}
foreach {stage side} $frame_stages {
  set flops   [dict get $stage_flops $stage]
  set columns [expr {([dict size $flops] + $frame_stage_rows - 1) / $frame_stage_rows}]
  set x0      [expr {$spine_axis - $columns * $frame_stage_pitch / 2}]
  set x1      [expr {$spine_axis + $columns * $frame_stage_pitch / 2}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [dbu $x0] || [$box xMax] < [dbu $x1]} continue
    if {$side eq "north" && [$box yMin] >= [$north_row yMax]} { lappend rows [list [$box yMin] $row] }
    if {$side eq "south" && [$box yMax] <= [$south_row yMin]} { lappend rows [list [$box yMin] $row] }
  }
  set rows [lsort -integer -index 0 [expr {$side eq "north" ? "-decreasing" : "-increasing"}] $rows]
  set rows [lrange $rows 0 [expr {$frame_stage_rows - 1}]]
  if {[llength $rows] < $frame_stage_rows} { utl::error FLW 34 "the $side strip has [llength $rows] rows" }
  dict for {bit inst} $flops {
    lassign [lindex $rows [expr {$bit % $frame_stage_rows}]] y row
    set x [snap_down [expr {$x0 + ($bit / $frame_stage_rows) * $frame_stage_pitch}] 0.48]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $x] $y
    $inst setPlacementStatus FIRM
  }
  utl::info FLW 33 [format "%s: %d flops fixed in %d columns from x %.2f um" $stage [dict size $flops] \
    $columns $x0]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Bus pins stand over the spine and the span on either side of it, above and
# below their stage's array.
set bus_range [expr {$spine_x0 - $bus_pin_span}]-[expr {$spine_x1 + $bus_pin_span}]

# Test pins gather around the channel between the partition rows, through
# which their wires reach the spine.
set channel    [expr {([micron [$north_row yMin]] + [micron [$south_row yMax]]) / 2}]
set west_range [expr {$channel - $west_pin_span / 2}]-[expr {$channel + $west_pin_span / 2}]

set_io_pin_constraint -pin_names [ports_of $north_pins] -region top:$bus_range
set_io_pin_constraint -pin_names [ports_of $south_pins] -region bottom:$bus_range
set_io_pin_constraint -pin_names [ports_of $west_pins]  -region left:$west_range
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 1.26
