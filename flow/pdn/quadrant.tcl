# ============================================================================
# quadrant.tcl : partition grid, Metal1 rails to TopMetal1 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Logic band
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the partition's supply pins, which the top's
# TopMetal2 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $band_strap_width \
  -spacing $band_strap_spacing -pitch $band_strap_pitch -offset $band_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
  -pitch $tm1_strap_pitch -offset $tm1_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5
# straps cross them. The first pair lies within the short VDD! pins at the
# pin edge, which feed the periphery.
define_pdn_grid -name banks -macro -cells $macros -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width \
  -spacing $bank_strap_spacing -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen
