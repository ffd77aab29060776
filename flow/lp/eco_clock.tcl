# ============================================================================
# eco_clock.tcl : clock edge repair of the weak tree, then a functional round
# ============================================================================

# The release 1.4 run's partition sign-off read 163.5 ps of clock slew at the
# typical corner on 16 register clock pins, against 150 ps, all on leaves of
# sg13g2_buf_2. The slow corner's slew on those pins is 1.59 to 1.67 times
# the typical one, so every register and clock gate clock pin over
# clock_slew_repair ns at the slow corner gets a stronger driver, pass by
# pass, ahead of the functional round's electrical repair. The round then
# legalises and reroutes the resized cells and repairs setup and hold.
set clock_slew_repair 0.22
set clock_upsize {
  sg13g2_buf_1 sg13g2_buf_2  sg13g2_buf_2 sg13g2_buf_4  sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_2  sg13g2_inv_2 sg13g2_inv_4  sg13g2_inv_4 sg13g2_inv_8
}

# Only the drivers of register and clock gate clock pins are sized, never the
# trunk. Sizing the trunk buffers above the readout registers as well brought
# those 64 registers 0.31 ns earlier, and the partition's port skew in func
# read 0.534 ns against 0.5 at sign-off.
proc clock_sinks {} {
  set pins [all_registers -clock_pins]
  foreach inst [get_cells -hierarchical *] {
    if {[regexp {lgcp} [get_property $inst ref_name]]} {
      lappend pins [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
    }
  }
  return $pins
}

proc repair_clock_edges {} {
  set limit [sta::time_ui_sta $::clock_slew_repair]
  set sinks [clock_sinks]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers [dict create]
    set over 0
    foreach pin $sinks {
      if {[get_property $pin slew_max] <= $::clock_slew_repair} continue
      incr over
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    utl::info FLW 411 "clock edge pass $pass: $over clock pins over $::clock_slew_repair ns at the slow corner, [dict size $drivers] drivers"
    if {!$over} return
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      if {![dict exists $::clock_upsize $master]} {
        utl::warn FLW 412 "clock driver $name ($master) has no stronger size"
        continue
      }
      replace_cell $inst [dict get $::clock_upsize $master]
      incr resized
    }
    if {!$resized} {
      utl::error FLW 413 "clock pins stay over $::clock_slew_repair ns with no driver left to size up"
    }
  }
  utl::error FLW 414 "clock pins still over $::clock_slew_repair ns after three passes"
}

rename repair_design grade_repair_design
# Sized cells leave the parasitics half estimated and half read, which stops
# the repair (EST-0104), so the estimate and the extracted wires are read
# again, in the order of the round's start.
proc repair_design {args} {
  repair_clock_edges
  estimate_parasitics -placement
  foreach corner $::repair_corners { read_spef -corner $corner $::out/${::source}_$corner.spef }
  grade_repair_design {*}$args
}

set ::env(FLOW_MODE) func
source flow/grade/eco_partition.tcl
