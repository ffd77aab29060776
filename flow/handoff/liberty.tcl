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

# ----------------------------------------------------------------------------
# Check margins with OCV
# ----------------------------------------------------------------------------
# write_timing_model sets the derates aside while it times the model, and
# the level above does not derate check arcs, so the partition's own clock
# and data paths would reach the top without their 5% OCV. Each input's
# setup and hold margin is therefore measured here with the derates, from a
# zero input delay on an ideal launch, and written into the view below. The
# top, with three clocks and nothing above it, keeps the margins as written.
set ocv_margins {}
if {![dict size $black_boxes]} {
  set long_period 100.0
  create_clock -name clk -period $long_period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set data_inputs [lsearch -all -inline -not -exact [get_ports -quiet [all_inputs]] [get_ports clk]]
  set_input_delay 0.0 -clock clk $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold  [get_property $port slack_min_$rf]
      if {$setup ne "" && abs($setup) < 1e20} {
        dict set ocv_margins $name setup_rising ${rf}_constraint [expr {$long_period - $setup}]
      }
      if {$hold ne "" && abs($hold) < 1e20} {
        dict set ocv_margins $name hold_rising ${rf}_constraint [expr {-$hold}]
      }
    }
  }
  unset_input_delay -clock clk $data_inputs
  unset_timing_derate
  delete_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Margins into the view
# ----------------------------------------------------------------------------
# Only the clk-related setup and hold values of pins that the measurement
# timed are replaced. rst_n keeps its bound from the constraints.
if {[dict size $ocv_margins]} {
  set lib_file $handoff/${top_module}_$corner.lib
  set handle [open $lib_file]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set type ""
  set related ""
  set constraint ""
  set replaced 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} { set type "" ; set related "" }
    regexp {related_pin\s*:\s*"(\S+)"} $line -> related
    regexp {timing_type\s*:\s*(\S+);} $line -> type
    regexp {^\s*(rise_constraint|fall_constraint)} $line -> constraint
    if {$pin ne "rst_n" && $related eq "clk" && [regexp {^(\s*values\(")[^"]*("\);)} $line -> head tail]
        && [dict exists $ocv_margins $pin $type $constraint]} {
      set line [format "%s%.5f%s" $head [dict get $ocv_margins $pin $type $constraint] $tail]
      set constraint ""
      incr replaced
    }
    lappend result $line
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $result \n]
  close $handle
  utl::info FLW 95 "$replaced setup and hold values of ${top_module}_$corner.lib carry OCV"
}
