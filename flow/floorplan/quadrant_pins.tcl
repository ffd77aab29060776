# ============================================================================
# quadrant_pins.tcl : partition pins on the spine edge
# ============================================================================

# Every pin is on the east (spine) edge, within the height of the logic band
# between the banks' halos. Pin constraints live only in the session, so the
# placement stage sources this file again before it moves the pins.
set band_y0 0
set band_y1 1e9
set centre [expr {[micron [[[ord::get_db_block] getCoreArea] yCenter]]}]
foreach bank [find_macros $bank_pattern] {
  set box [$bank getBBox]
  if {[micron [$box yMax]] < $centre} {
    set band_y0 [expr {max($band_y0, [micron [$box yMax]] + $bank_halo)}]
  } else {
    set band_y1 [expr {min($band_y1, [micron [$box yMin]] - $bank_halo)}]
  }
}
set_io_pin_constraint -pin_names [get_ports *] -region right:$band_y0-$band_y1
place_pins -hor_layers $pin_layers -ver_layers {Metal2 Metal4} -min_distance 1.26
