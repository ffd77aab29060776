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

# Test pins gather around the channel between the partition rows, through
# which their wires reach the spine.
set north_row  [[lindex [find_macros u_quadrant_nw] 0] getBBox]
set south_row  [[lindex [find_macros u_quadrant_sw] 0] getBBox]
set channel    [expr {([micron [$north_row yMin]] + [micron [$south_row yMax]]) / 2}]
set west_range [expr {$channel - $west_pin_span / 2}]-[expr {$channel + $west_pin_span / 2}]

set_io_pin_constraint -pin_names [ports_of $north_pins] -region top:*
set_io_pin_constraint -pin_names [ports_of $south_pins] -region bottom:*
set_io_pin_constraint -pin_names [ports_of $west_pins]  -region left:$west_range
place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 1.26
