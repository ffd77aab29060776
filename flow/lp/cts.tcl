# ============================================================================
# cts.tcl : clock trees of the 100 MHz build, weak buffers
# ============================================================================

# The grade's tree script runs unchanged, with the tree builder asked for
# buffers against their full load limit (at its default derate of 0.01 it
# took sg13g2_buf_8 for 1,205 of the grade partition's 1,402 clock cells) and
# for the settings' trunk buffer.
rename clock_tree_synthesis grade_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  set extra [list -sink_buffer_max_cap_derate $::cts_buffer_derate]
  if {[info exists ::cts_tree_buffer]} { lappend extra -tree_buf $::cts_tree_buffer }
  grade_clock_tree_synthesis {*}$args {*}$extra
}

source flow/grade/cts.tcl
