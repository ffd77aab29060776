# ============================================================================
# quadrant.tcl : partition outline, banks, lane guides and spine pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Width on the site grid and height on whole rows, so that the copies at the
# top land on the same tracks whether placed in R0 or MY.
set row_height 3.78
set width      [snap_down $side 0.48]
set height     [snap_down $side $row_height]
set margin_x   [snap_up $core_margin 0.48]
set margin_y   $row_height
set core_x0    $margin_x
set core_y0    $margin_y
set core_x1    [expr {$width - $margin_x}]
set core_y1    [expr {$height - $margin_y}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
make_signal_tracks

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Two banks along the north edge in R0 and two along the south edge in MX, so
# that every pin edge faces the logic band. They stand flush with the west
# edge, leaving the east column for the shared control next to the pins.
set banks [find_macros $bank_pattern]
if {[llength $banks] != 4} { utl::error FLW 20 "expected 4 banks, found [llength $banks]" }
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]

set x_west  [snap_up $core_x0 0.48]
set x_east  [snap_up [expr {$x_west + $bank_width + $bank_gap}] 0.48]
set y_north [snap_down [expr {$core_y1 - $bank_height}] 0.42]
set y_south [snap_up $core_y0 0.42]
set bank_sites [list \
  [list $x_west $y_north R0] [list $x_east $y_north R0] \
  [list $x_west $y_south MX] [list $x_east $y_south MX]]

foreach bank $banks site $bank_sites {
  lassign $site x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
  $bank setPlacementStatus FIRM
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

# ----------------------------------------------------------------------------
# Lane guides
# ----------------------------------------------------------------------------
# Each lane stays in a strip against its own bank's pin edge, deep enough to
# hold the lane's cells at the guide fill.
set band_y0 [expr {$y_south + $bank_height + $bank_halo}]
set band_y1 [expr {$y_north - $bank_halo}]
foreach pattern $lane_patterns bank $banks lane {0 1 2 3} {
  set x           [micron [[$bank getBBox] xMin]]
  set x1          [micron [[$bank getBBox] xMax]]
  set orientation [$bank getOrient]
  set cells       [guide_cells [list $pattern]]
  set depth       [expr {max($lane_depth, [cell_area $cells] / (($x1 - $x) * $guide_fill))}]
  set depth       [snap_up $depth $row_height]
  if {$orientation eq "R0"} {
    set box [list $x [expr {$band_y1 - $depth}] $x1 $band_y1]
  } else {
    set box [list $x $band_y0 $x1 [expr {$band_y0 + $depth}]]
  }
  guide_region lane_$lane $box $cells
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/floorplan/quadrant_pins.tcl
