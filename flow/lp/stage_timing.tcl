# ============================================================================
# stage_timing.tcl : slack of one mode and corner at a checkpoint
# ============================================================================

source flow/util.tcl

foreach name {FLOW_MODE FLOW_CORNER FLOW_CHECKPOINT FLOW_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 301 "stage timing needs $name"
  }
}
set mode       $::env(FLOW_MODE)
set corner     $::env(FLOW_CORNER)
set checkpoint $::env(FLOW_CHECKPOINT)
set parasitics $::env(FLOW_PARASITICS)
if {![dict exists $corner_suffix $corner]} {
  utl::error FLW 302 "unknown corner $corner, not one of [dict keys $corner_suffix]"
}
if {$parasitics ni {extracted placement}} {
  utl::error FLW 303 "FLOW_PARASITICS is extracted or placement, not $parasitics"
}

# A failed session must leave no row of an earlier run behind.
set session ${checkpoint}_${mode}_$corner
file delete $out/stage_$session.txt $out/stage_$session.rpt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Standard cells are timed with the Liberty revision that sign-off reads (the
# flow scripts' platform), whatever the level's settings name. The kit's
# revision reads the grade partition's setup slack about 0.3 ns lower.
if {![info exists ::env(FLOW_HOME)]} { utl::error FLW 304 "FLOW_HOME is not set" }
proc cell_liberty {corner} {
  lassign [dict get $::corner_suffix $corner] cells macros
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
}

set database $out/$checkpoint.odb
set inputs [list $database $sdc_file $tech_lef $cell_lef [cell_liberty $corner] \
  {*}[macro_liberty $corner $macros]]
foreach name $macros { lappend inputs $sram_lef/$name.lef }
foreach name [dict keys $black_boxes] { lappend inputs $partition/$name.lef $partition/${name}_$corner.lib }

# Routed checkpoints are timed on the SPEF copy of this corner that
# flow/extract.tcl writes, scaled as sign-off scales its extraction.
set spef $out/${checkpoint}_$corner.spef
if {$parasitics eq "extracted"} { lappend inputs $spef }
foreach file $inputs {
  if {![file readable $file]} { utl::error FLW 305 "stage timing input $file is missing" }
}
if {$parasitics eq "extracted"} {
  if {[file mtime $spef] < [file mtime $database]} {
    utl::error FLW 306 "$spef is older than $database, so it is not this checkpoint's extraction"
  }
  set handle [open $spef]
  set design ""
  for {set line 0} {$line < 20 && [gets $handle text] >= 0} {incr line} {
    regexp {^\*DESIGN\s+"?([^"]+)"?} $text -> design
  }
  close $handle
  if {$design ne $top_module} {
    utl::error FLW 307 "$spef holds design '$design', not $top_module"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# One corner a session, as sign-off times. With both corners in one session
# the SDC helper picks one port reference register for both, where sign-off
# picks one at each corner.
read_corner_views [list $corner]
read_db $database
set_dont_use [get_lib_cells $resize_dont_use]

# Before the tree the clocks stay ideal.
set tree_built [expr {$checkpoint ne "placed"}]
if {$tree_built} { set ::clock_tree_built 1 }

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The ECO's order: wires first, so that the SDC helper picks its port
# reference register on them, then the constraints, then the wires again,
# since a load set by the constraints is timed wrongly until they are read.
# Read ahead of the wires, the grade partition's reference register moved
# and its fast hold slack read 0.013 ns low.
proc read_wires {} {
  if {$::parasitics eq "extracted"} {
    read_spef -corner $::corner $::spef
  } else {
    estimate_parasitics -placement
  }
}

set_layers
read_wires
read_constraints $mode
read_wires

if {$tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}
# Checks as sign-off's sessions time them
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
check_constrained $mode

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $out/stage_$session.rpt

utl::teeStringBegin
report_parasitic_annotation
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error FLW 308 "no count of unannotated drivers in the parasitics report"
}

set handle [open $report w]
puts $handle "checkpoint $checkpoint, mode $mode, corner $corner, parasitics $parasitics"
puts $handle "cell Liberty [cell_liberty $corner]"
if {$parasitics eq "extracted"} { puts $handle "SPEF $spef" }
puts $handle [string trim $annotation]
close $handle
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Only extracted wires give sign-off's figures. Placement estimates carry a
# mark of their own in the last column.
set basis [expr {$parasitics eq "extracted" ? "extracted" : "estimate"}]
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set tns   [sta::total_negative_slack_cmd max]

# A mode with no timed path reads an infinite slack.
foreach value [list $setup $hold $tns] {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    utl::error FLW 309 "no slack in mode $mode at $corner: $value"
  }
}

set handle [open $out/stage_$session.txt w]
puts $handle [format "%-8s %10.3f %10.3f %10.3f  %-5s %s" $mode \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] $corner $basis]
close $handle
utl::info FLW 310 "stage timing $session written, $unannotated unannotated drivers"
