# ============================================================================
# sparse_conv.tcl : top grid, ring taps, partitions and spine macros
# ============================================================================

# ----------------------------------------------------------------------------
# Ring, straps and rails
# ----------------------------------------------------------------------------
# TopMetal2 straps run across the full die and are fed from both ring sides.
# TopMetal1 straps serve the spine and the strips. Over the partitions, their
# own TopMetal1 pins take the straps' place.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
  -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width \
  -pitch $tm2_strap_pitch -offset $tm2_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells quadrant
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------------
# Turned R90, the macros' Metal4 supply pins run east to west, so TopMetal1
# straps cross them with stacked vias. One VDD strap lies over the short VDD!
# pins along the pin edge, now the east edge.
foreach cell $macros {
  set turned_width [micron [[[ord::get_db] findMaster $cell] getHeight]]
  set pin_band     [expr {$turned_width - $pin_band_depth / 2 - $macro_strap_width / 2}]
  set offset       [expr {fmod($pin_band, $macro_strap_pitch)}]
  define_pdn_grid -name $cell -macro -cells $cell -grid_over_boundary
  add_pdn_stripe -grid $cell -layer TopMetal1 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $offset -starts_with POWER
  add_pdn_connect -grid $cell -layers {Metal4 TopMetal1}
  add_pdn_connect -grid $cell -layers {TopMetal1 TopMetal2}
}

pdngen

# ----------------------------------------------------------------------------
# Ring taps
# ----------------------------------------------------------------------------
# Each tap is a supply pin on the ring's upright side, where the supply
# enters. The list of taps is written out as the IR analysis sources.
set block  [ord::get_db_block]
set centre [[$block getDieArea] xCenter]
set sources [open $out/ring_taps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] ne "RING" || [$box isVia]} continue
      if {[$box getDX] > [$box getDY]} continue
      dict set sides [expr {[$box xMax] < $centre ? "west" : "east"}] $box
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach {side y} $ring_taps {
    set box [dict get $sides $side]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [dbu [expr {$y - $tap_length / 2}]] \
      [$box xMax] [dbu [expr {$y + $tap_length / 2}]]
    $pin setPlacementStatus FIRM
    puts $sources [format "%-4s %-10s %9.2f %9.2f" $net_name [[$box getTechLayer] getName] \
      [micron [expr {([$box xMin] + [$box xMax]) / 2}]] $y]
  }
}
close $sources
