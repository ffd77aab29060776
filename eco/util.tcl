# ============================================================================
# util.tcl : start database and reroute of the release 1.1 ECOs
# ============================================================================

source flow/util.tcl
source flow/port_nets.tcl

# The release 1.0 final database, copied as start.odb, with both repair
# corners' views. flow/extract.tcl has extracted it in a session of its own,
# with sign-off's capacitance scale for each corner.
proc read_start {} {
  read_corner_views $::repair_corners
  read_db $::out/start.odb
  set_dont_use [get_lib_cells $::resize_dont_use]
  set ::clock_tree_built 1
}

proc read_start_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::repair_corners { read_spef -corner $corner $::out/start_$corner.spef }
}

# Only the named nets lose their wires, and the router takes up those with
# the guides of the incremental global route, started by the caller. Every
# other net keeps its wires as routed in release 1.0.
proc reroute_nets {names} {
  set block [ord::get_db_block]
  hold_port_nets 0
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 90 "no net $name to reroute" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 91 "$destroyed nets lose their wires"
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $::out/eco_drc.rpt -verbose 1 -droute_end_iter $::route_iterations
  check_antennas -report_file $::out/eco_antenna.rpt
  check_supplies
  hold_port_nets 1
}
