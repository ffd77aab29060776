# ============================================================================
# port_nets.tcl : hold or free the nets between ports and their buffers
# ============================================================================

# Placement sets each port's own net dont_touch, so that no repair removes
# the port's buffer. Diodes and rerouting must still reach those nets.
proc hold_port_nets {hold} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$hold} {
      if {[dict exists $::port_nets_freed [$net getName]]} { $net setDoNotTouch 1 }
    } elseif {[$net isDoNotTouch]} {
      dict set ::port_nets_freed [$net getName] 1
      $net setDoNotTouch 0
    }
  }
}
set port_nets_freed {}
