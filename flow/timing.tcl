# ============================================================================
# timing.tcl : placed slack of one mode at the slow corner
# ============================================================================

source flow/util.tcl
set mode $::env(FLOW_MODE)
read_checkpoint placed
read_constraints $mode
set_layers
estimate_parasitics -placement
check_constrained $mode

set report $out/timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set tns   [sta::total_negative_slack_cmd max]
set handle [open $out/timing_$mode.txt w]
puts $handle [format "%-8s %10.3f %10.3f %10.3f" $mode \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
close $handle
