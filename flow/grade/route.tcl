# ============================================================================
# route.tcl : global route on scaled wire values, antennas, fill, detailed route
# ============================================================================

source flow/util.tcl
source flow/port_nets.tcl
read_routed_checkpoint cts
read_constraints func
if {[info exists max_transition]} { set_max_transition $max_transition [current_design] }
set_layers
set_thread_count $route_threads

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------
# The guides have served their purpose. Diodes and repair buffers may land in
# a guide's rows, which the legaliser keeps for its members, so they go.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# ----------------------------------------------------------------------------
# Partition antennas
# ----------------------------------------------------------------------------
# The partition's abstract carries no antenna areas, so a diode is placed
# beside every partition input and beside each gate that a partition drives.
if {[llength [dict keys $black_boxes]]} {
  guard_partition_pins
  global_connect
  detailed_placement {*}[expr {[llength $displacement] ? [list -max_displacement $displacement] : {}}]
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Bank input buffers
# ----------------------------------------------------------------------------
# The banks' abstract gives no antenna area, and the strict antenna deck
# counts their own Metal2 at the pin. A diode beside the pin did not serve:
# the router joined it and the driver to the pin only through Metal5, so the
# pin's Metal4 run reached 227.4 against 220. Each signal input of the macros
# that guarded_macro_pattern names is driven by a buffer of its own beside
# the pin, so the pin's net is a few microns long and holds the buffer's
# drain, and the long net ends on a cell gate that the antenna repair sees.
# Nets from tie cells stay as they are.
if {[info exists guarded_macro_pattern]} {
  set master [[ord::get_db] findMaster $bank_input_buffer]
  set count 0
  foreach inst [macro_insts] {
    if {![string match $guarded_macro_pattern [plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} continue
      set buffer [odb::dbInst_create $block $master bank_input_$count]
      set pin_net [odb::dbNet_create $block bank_input_${count}_net]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      $buffer setLocation {*}[iterm_center $iterm]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 107 "$count buffers drive the bank inputs"
  global_connect
  detailed_placement {*}[expr {[llength $displacement] ? [list -max_displacement $displacement] : {}}]
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Crowding Metal2 slows detailed routing most, so it keeps the most reserve.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A level may hand a few overflowing gcells to the detailed router
# (route_overflow_allowed), which checks every wire against the rules itself.
set overflow_option [expr {[info exists route_overflow_allowed] ? {-allow_congestion} : {}}]
global_route -congestion_iterations 50 -verbose {*}$overflow_option \
  -congestion_report_file $out/route_congestion.rpt

# The repair reads the global routes on the layer values of the technology
# LEF scaled by the extraction's ratios (scripts/rc_correlation, global mode).
# set_layer_rc writes the values into the technology of the database, so the
# LEF's own are put back before the database is written.
set layer_values {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0 && [$layer getType] ne "CUT"} continue
  lappend layer_values $layer [list [$layer getResistance] [$layer getCapacitance] [$layer getEdgeCapacitance]]
}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "CUT"} {
    if {[$layer getResistance] > 0} {
      set_layer_rc -via $name -resistance [expr {[$layer getResistance] / 1000.0 * $grt_res_scale}]
    }
  } elseif {[$layer getRoutingLevel] > 0} {
    lassign [layer_rc [list $name]] resistance capacitance
    set_layer_rc -layer $name -resistance [expr {$resistance * $grt_res_scale}] \
      -capacitance [expr {$capacitance * $grt_cap_scale}]
  }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Setup repair on the global routes, in the functional mode
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.0 -repair_tns 100
global_connect
detailed_placement {*}[expr {[llength $displacement] ? [list -max_displacement $displacement] : {}}]
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

foreach {layer values} $layer_values {
  lassign $values resistance capacitance edge
  $layer setResistance $resistance
  $layer setCapacitance $capacitance
  $layer setEdgeCapacitance $edge
}

unset_dont_use [get_lib_cells $antenna_diode]
hold_port_nets 0
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
hold_port_nets 1
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
# Fill goes in ahead of detailed routing, which then routes around it.
filler_placement $fill_cells
global_connect
check_supplies
detailed_route -output_drc $out/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations
write_db $out/detail_routed.odb

# Each further antenna round reroutes the whole block, some 20 minutes, so
# only one is taken; the ECO stage and sign-off judge what is left.
for {set round 0} {$round < 1} {incr round} {
  check_antennas
  set nets [ant::antenna_violation_count]
  utl::info FLW 51 "antenna round $round: $nets violating nets"
  if {!$nets} break
  remove_fillers
  hold_port_nets 0
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
  hold_port_nets 1
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $out/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations
}

check_antennas -report_file $out/route_antenna.rpt
write_db $out/routed.odb
