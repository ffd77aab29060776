# ============================================================================
# place.tcl : electrical repair and detailed placement
# ============================================================================

source flow/util.tcl
read_checkpoint global
read_constraints func
set_layers

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# Left to the electrical repair, the synchronised reset became chains of
# single-drive buffers whose routed wires broke the slew and load limits.
# The net that the synchroniser's output feeds is distributed by location
# first, within each placement guide.
if {[info exists reset_sync_reg]} {
  set sync_net  [[[[ord::get_db_block] findInst $reset_sync_reg] findITerm Q] getNet]
  set reset_net $sync_net
  foreach iterm [$sync_net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [llength [[$output getNet] getITerms]] > [llength [$reset_net getITerms]]} {
        set reset_net [$output getNet]
      }
    }
  }
  build_buffer_tree $reset_net $reset_buffers $reset_fanout reset_tree
}

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set port_buffer sg13g2_buf_4

# The mode pins are constant in the functional mode, and repair leaves a
# constant net alone. scan_en and test_mode reach thousands of pins, so they
# are freed for the electrical repair and held again for timing repair.
set mode_pins [get_ports -quiet [list $scan_enable_port test_mode]]
foreach pin $test_mode_pins { set mode_pins [concat $mode_pins [get_pins -quiet $pin]] }
foreach pin $mode_pins { unset_case_analysis $pin }

# Every port that switches gets a buffer of its own (sign-off's electrical
# check). The port's own net is set dont_touch, so that no repair removes the
# buffer or puts another cell between it and the port.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1 &&
      [[[lindex [$net getITerms] 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
    set_dont_touch [get_nets [string map {\\ ""} [$net getName]]]
  }
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach pin $mode_pins { set_case_analysis 0 $pin }

# Setup is repaired in the functional mode, the tightest for setup, so that
# the long control paths into the lane guides start from positive slack.
repair_timing -setup -setup_margin $setup_margin
global_connect
adopt_into_guides
if {[info exists guide_join_distance]} { join_guides_near $guide_join_distance }
if {[llength $displacement]} {
  detailed_placement -max_displacement $displacement
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_macros
check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/place_$net.rpt} result]} {
    utl::error FLW 22 "power grid check failed on $net: $result"
  }
}
check_constrained func
report_area $out/placed_area.txt
write_db $out/placed.odb
write_def $out/placed.def
save_layout_image $out/placed.png
