# ============================================================================
# pdn.tcl : power grid of one level
# ============================================================================

source flow/util.tcl
read_checkpoint floorplan
read_constraints func

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
source flow/pdn/$::env(FLOW_LEVEL).tcl

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/pdn_$net.rpt} result]} {
    utl::error FLW 21 "power grid check failed on $net: $result"
  }
}
check_macros
check_constrained func
write_db $out/pdn.odb
