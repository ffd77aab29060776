# ============================================================================
# liberty.tcl : hand-off Liberty view of one level and corner
# ============================================================================

source flow/util.tcl
set_thread_count $::env(HANDOFF_THREADS)
set handoff $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)

# One corner a session, on the sign-off parasitics of that corner, which carry
# its capacitance scale.
read_views $corner
read_db $out/final.odb
set ::clock_tree_built 1
set spef $handoff/${top_module}_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# write_timing_model counts the port driver into every arc, so the view is
# written from the constraints without it.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell

# The functional mode cuts the scan ports and holds scan_en and test_mode,
# which would leave the view without their arcs in shift and capture, so the
# cuts and the holds are lifted. The top's own test_mode comes from its TAP.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
unset_case_analysis [get_ports scan_en]
if {[dict size $black_boxes]} {
  unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
  unset_case_analysis [get_pins u_tap.test_mode_q_reg/Q]
} else {
  unset_case_analysis [get_ports test_mode]
}

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
  $handoff/${top_module}_$corner.lib
