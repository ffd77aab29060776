# ============================================================================
# quadrant.tcl : partition settings by stage
# ============================================================================

set top_module  quadrant
set rtl_groups  {common quadrant}
# The selected weights stay nets of their own, so that the guides can stop there
set kept_wires  {w:u_config.lane_weight}
set black_boxes {}
set macros      {RM_IHPSG13_1P_1024x64_c2_bm_bist}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Square outline; QUADRANT_SIDE overrides it once the cell area is measured.
set side          [expr {[info exists ::env(QUADRANT_SIDE)] ? $::env(QUADRANT_SIDE) : 1700.0}]
set core_margin   2.4
set bank_pattern  {*u_bank*}
set bank_halo     10.0
set bank_gap      20.0
set lane_depth    180.0
set pin_layers    {Metal3}
# Lane b owns bank b, the banks taken in name order
set lane_patterns {
  {lane\[0\].u_lane.*} {lane\[1\].u_lane.*} {lane\[2\].u_lane.*} {lane\[3\].u_lane.*}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven placement stops in its rebuffering (RSZ-2008) once the lane
# guides hold their logic cones, so it is left off.
set place_bins    {}
set skip_io_pass  1
set timing_driven 0
set displacement  {}
# Every weight register feeds all four lanes. With each lane's weight
# multiplexer adopted into its lane guide, the 864 weight nets crossed the
# band to all four guides and crowded the middle of it. The multiplexers now
# stay out of the guides, and only the 192 selected weights cross.
set guide_stops   {u_config.lane_weight*}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Every chain ends in a lockup latch that drives its scan_out.
set scan_skipped   {}
set scan_retime    {}
set scan_end_latch 1

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_signal_layer Metal2
set max_signal_layer Metal5

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.44
# Metal5 runs along the rails, so its straps lie over row centres and the
# rails reach TopMetal1 by stacks between them. A strap over a rail cuts that
# rail's stack, and straps of 2.2 um left the rails beside them without one
# (PDN-0178); 1.2 um straps leave every rail its stack.
set band_strap_width   1.2
set band_strap_spacing 2.58
set band_strap_pitch   37.8
set band_strap_offset  1.29
set tm1_strap_width    6.0
set tm1_strap_pitch    60.0
set tm1_strap_offset   20.0
set bank_strap_width   3.0
set bank_strap_spacing 5.0
set bank_strap_pitch   42.0
set bank_strap_offset  6.0

# ----------------------------------------------------------------------------
# Mode pins held by case analysis that the electrical repair must still buffer
# ----------------------------------------------------------------------------
set test_mode_pins {}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
