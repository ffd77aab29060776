# ============================================================================
# sdc.tcl : hand-off constraints of one level and mode
# ============================================================================

source flow/util.tcl
source flow/handoff/views.tcl
set_thread_count $::env(HANDOFF_THREADS)
set handoff $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)
set written $handoff/${top_module}_$mode.sdc
set slack   $handoff/${top_module}_$mode.slack

# Both timing corners with their sign-off parasitics, so that the reference
# registers of the port delays lie nearest the mean at each corner
read_handoff_views {slow fast} $mode
read_db $out/final.odb
set ::clock_tree_built 1
foreach corner {slow fast} {
  set spef $handoff/${top_module}_$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

proc slack_summary {} {
  return [format "setup %.4f %.4f hold %.4f %.4f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
# The port delays refer to registers that the sign-off helper picks from the
# built trees. write_sdc gives them as plain reference pins, so the written
# file needs no helper.
if {![info exists ::env(HANDOFF_CHECK)]} {
  read_constraints $mode
  write_sdc -no_timestamp -digits 4 $written
  set handle [open $slack w]
  puts $handle [slack_summary]
  close $handle
  utl::info FLW 91 "$mode: [slack_summary]"
  exit
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The written file alone, in a session that never loads the helper, must give
# the same slack as the constraints it came from.
if {[llength [info commands at_mean_arrival]]} { utl::error FLW 92 "the sign-off helper is loaded" }
set sdc_file $written
read_constraints $mode
set handle [open $slack]
set expected [string trim [read $handle]]
close $handle
set found [slack_summary]
if {$found ne $expected} {
  utl::error FLW 93 "$written gives {$found}, the constraints gave {$expected}"
}
utl::info FLW 94 "$written stands alone: $found"
