# ============================================================================
# sparse_conv.tcl : top outline, partitions, spine macros and pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set row_height       3.78
set partition_master [[ord::get_db] findMaster quadrant]
set partition_width  [micron [$partition_master getWidth]]
set partition_height [micron [$partition_master getHeight]]

set core_x0 [snap_up $ring_margin 0.48]
set core_y0 [snap_up $ring_margin $row_height]
set width   [snap_up [expr {2 * $core_x0 + 2 * $partition_width + $spine_width}] 0.48]
set height  [snap_up [expr {2 * $core_y0 + 2 * $partition_height + 2 * $strip_height \
                            + $channel_height}] $row_height]
set core_x1 [expr {$width - $core_x0}]
set core_y1 [expr {$height - $core_y0}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
make_signal_tracks
utl::info FLW 30 [format "die %.2f x %.2f um" $width $height]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# West partitions in R0 and east ones in MY, so that every spine edge faces
# the spine. Corners sit on the row grid, so the copies share the tracks.
set x_west  $core_x0
set x_east  [snap_down [expr {$core_x1 - $partition_width}] 0.48]
set y_south [snap_up [expr {$core_y0 + $strip_height}] $row_height]
set y_north [snap_down [expr {$core_y1 - $strip_height - $partition_height}] $row_height]
set partition_sites [dict create \
  u_quadrant_nw [list $x_west $y_north R0] \
  u_quadrant_ne [list $x_east $y_north MY] \
  u_quadrant_sw [list $x_west $y_south R0] \
  u_quadrant_se [list $x_east $y_south MY]]
foreach name $partition_names {
  find_macros $name
  lassign [dict get $partition_sites $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
set spine_x0 [expr {$x_west + $partition_width}]
set spine_x1 $x_east
utl::info FLW 31 [format "spine %.2f um, channel %.2f um" [expr {$spine_x1 - $spine_x0}] \
  [expr {$y_north - $y_south - $partition_height}]]

# ----------------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------------
# The event FIFO stands at the spine's north end and the window buffer at its
# south end, both turned R90 so that their pins face east, each centred in the
# spine to leave a routing channel on both sides.
set fifo   [find_macros $fifo_pattern]
set window [find_macros $window_pattern]
foreach macro [list $fifo $window] end {north south} {
  set master [$macro getMaster]
  set turned_width  [micron [$master getHeight]]
  set turned_height [micron [$master getWidth]]
  set x [snap_down [expr {($spine_x0 + $spine_x1 - $turned_width) / 2}] 0.48]
  if {$end eq "north"} {
    set y [snap_down [expr {$y_north + $partition_height - $turned_height}] 0.42]
  } else {
    set y [snap_up $y_south 0.42]
  }
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R90
  $macro setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Channels beside the FIFO
# ----------------------------------------------------------------------------
# Every wire between the north strip or the north partitions' upper ports and
# the spine's logic passes the FIFO in the two channels beside it. Left open,
# they filled with cells, and global route overflowed where they open into the
# strip and into the logic below the FIFO. A soft blockage keeps the placer
# out of them and off a band below the FIFO, and leaves room for repeaters.
set fifo_box [$fifo getBBox]
set channel_y0 [expr {[micron [$fifo_box yMin]] - $macro_halo - $channel_mouth}]
set channel_y1 [expr {$y_north + $partition_height}]
set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $spine_x0] [dbu $channel_y0] \
  [dbu $spine_x1] [dbu $channel_y1]]
$blockage setSoft
utl::info FLW 35 [format "channels beside the FIFO kept free from y %.2f to %.2f um" \
  $channel_y0 $channel_y1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/floorplan/sparse_conv_pins.tcl
