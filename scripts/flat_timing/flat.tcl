# ============================================================================
# flat.tcl : flat timing of the top and its partitions
# ============================================================================

# SETTINGS_SUFFIX and SDC_DIR select a grade's settings and constraints, such
# as _111 and constraints/grade_111.
set settings_suffix [expr {[info exists ::env(SETTINGS_SUFFIX)] ? $::env(SETTINGS_SUFFIX) : ""}]
set sdc_dir         [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
source flow/settings/common.tcl
source flow/settings/sparse_conv$settings_suffix.tcl

set top_out       $::env(FLAT_TOP_OUT)
set partition_out $::env(FLAT_QUADRANT_OUT)
set out           $::env(FLAT_SESSION_DIR)
set corner        $::env(FLAT_CORNER)
set mode          $::env(SIGNOFF_MODE)
set tree_built    $::env(FLAT_CLOCK_TREE)
set spoil         [expr {[info exists ::env(SPOIL)] && $::env(SPOIL) ni {"" 0}}]
set corner_name   [lindex [dict get $corner_suffix $corner] 0]
set role          [dict get {slow slow typ typical fast fast} $corner]
set tie_cells     [list [lindex $tie_high 0] [lindex $tie_low 0]]
set failures      {}
file mkdir $out
set results [open $out/result.txt w]

proc fail {reason} {
  lappend ::failures $reason
  puts "FLAT-FAIL $reason"
}

proc result {key value} {
  puts $::results [format "%-24s %s" $key $value]
}

proc ns {seconds} { return [format %.3f [sta::time_sta_ui $seconds]] }

proc write_report {name text} {
  set handle [open $::out/$name w]
  puts $handle $text
  close $handle
}

proc is_tie {instance} {
  set cell [get_cells -quiet $instance]
  return [expr {[llength $cell] && [get_property $cell ref_name] in $::tie_cells}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_netlist       $top_out/layout/final.v
set partition_netlist $partition_out/layout/final.v
set top_spef          $top_out/parasitics/$corner_name.spef
set partition_spef    $partition_out/parasitics/$corner_name.spef
set libraries [list [cell_liberty $corner] {*}[macro_liberty $corner $all_macros]]
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef {*}$libraries] {
  if {![file readable $file]} { error "missing input $file" }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
define_corners $corner
foreach file $libraries { read_liberty $file }

# The partition is read as its netlist, never as its Liberty view. The
# linker only warns about a cell it can't find and makes it a black box, so
# any such warning stops the session.
sta::redirect_string_begin
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top_module
set link_text [sta::redirect_string_end]
puts $link_text
if {[regexp -nocase -line {^warning.*not found.*$} $link_text line]} {
  error "the netlists do not link: $line"
}

foreach name $partition_names {
  set instance [get_cells -quiet $name]
  if {![llength $instance] || [get_property $instance ref_name] ne "quadrant"} {
    error "the top has no quadrant instance $name"
  }
  set leaves [llength [get_cells -quiet $name/*]]
  if {$leaves == 0} { error "$name holds no cells: the partition netlist did not link" }
  puts "FLAT-INFO $name holds $leaves instances"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each SPEF names its own hierarchy divider, which the reader must use while
# it reads that file. The reader's warnings are returned for judging.
proc read_parasitics {file {instance ""}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  sta::redirect_string_begin
  if {$instance eq ""} {
    set status [catch {read_spef $file} message]
  } else {
    set status [catch {read_spef -path $instance $file} message]
  }
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$status} { error "read_spef $file: $message" }
  return $text
}

# The parasitics are read once. A second read_spef adds its capacitance to
# the first in this sta (a net's wire load doubled), and the SDC sets its
# loads before it asks for an arrival, so no reduced model goes stale.
set warnings [list "" [read_parasitics $top_spef]]

# SPOIL=1 leaves the last partition without parasitics, a run that must fail.
set annotated $partition_names
if {$spoil} {
  puts "FLAT-INFO SPOIL: no parasitics for [lindex $annotated end]"
  set annotated [lrange $annotated 0 end-1]
}
foreach name $annotated {
  lappend warnings $name [read_parasitics $partition_spef $name]
}

# A tie net that carries its tie cell's name reads as that cell's pins
# (sg13g2_tiehi_3:2), so the reader drops some of its nodes. The net is a
# constant, and those warnings are only counted.
set spef_ties 0
set spef_faults {}
foreach {instance text} $warnings {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  foreach line [split $text \n] {
    if {![string match -nocase *warning* $line]} continue
    if {[regexp {pin (\S+):\S+ not found} $line -> name] && [is_tie $prefix$name]} {
      incr spef_ties
    } else {
      lappend spef_faults "$prefix: $line"
    }
  }
}
write_report spef_warnings.rpt [join [concat "tie-net nodes dropped: $spef_ties" $spef_faults] \n]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_ROLE)   $role
set ::clock_tree_built    $tree_built
set sdc_file              $sdc_dir/$top_module.sdc

# OpenSTA only warns when an SDC object matches nothing, so the warnings are
# captured and judged.
sta::redirect_string_begin
set sdc_error [catch {uplevel #0 [list source $sdc_file]} sdc_message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$sdc_error} { error "$sdc_file: $sdc_message" }
set unmatched {}
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {warning.*(not found|no valid objects|matched no|no objects|matches nothing)} $line]} {
    lappend unmatched $line
  }
}
write_report sdc_warnings.rpt $sdc_text

if {$tree_built} {
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics fails unless nothing loads it, and a driver
# whose loads the parasitics miss fails unless it is a tie cell.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set section ""
set driver ""
set annotation_faults {}
set annotation_ties 0
set annotation_unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^( +)(\S.*)$} $line -> indent name]} continue
  if {[string length $indent] > 1} {
    if {$driver ne ""} { lappend annotation_faults "  $name" }
    continue
  }
  set pin [get_pins -quiet $name]
  set instance [file dirname $name]
  set driver ""
  if {$section eq "none"} {
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    set loads [expr {[llength $pin] ? 0 : 1}]
    if {[llength $net]} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {$other ne $pin && [get_property $other direction] ne "output"} { incr loads }
      }
    }
    if {$loads} { lappend annotation_faults "$name (no parasitics)" } else { incr annotation_unloaded }
  } elseif {[is_tie $instance]} {
    incr annotation_ties
  } else {
    set driver $name
    lappend annotation_faults "$name (loads without parasitics below)"
  }
}
set annotation_drivers [llength [lsearch -all -not $annotation_faults "  *"]]
write_report annotation.rpt [join [list $annotation \
  "tie drivers, constant: $annotation_ties" \
  "drivers without loads: $annotation_unloaded" \
  "drivers that fail: $annotation_drivers" {*}$annotation_faults] \n]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Outside shift and capture the SDC cuts every path from scan_in, so an
# endpoint whose whole fan-in starts at scan_in ports (a chain's first scan
# data pin, at either level) is explained.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set check_text [sta::redirect_string_end]
sta::redirect_string_begin
check_setup -verbose
write_report check_setup.rpt [sta::redirect_string_end]
set explained {}
set unexplained {}
foreach line [split $check_text \n] {
  if {![string match "  *" $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  set cut 0
  if {$mode ni {shift capture} && [llength $pin]} {
    set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
    set cut [llength $starts]
    foreach start $starts {
      set start_name [get_full_name $start]
      if {![regexp {^scan_in\[\d+\]$} $start_name] || ![llength [get_ports -quiet $start_name]]} {
        set cut 0
        break
      }
    }
  }
  if {$cut} { lappend explained $name } else { lappend unexplained $name }
}
write_report unconstrained.rpt [join [list $check_text \
  "explained by the scan_in cut: [llength $explained]" {*}[lmap name $explained { string cat "  " $name }] \
  "unexplained: [llength $unexplained]" {*}[lmap name $unexplained { string cat "  " $name }]] \n]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns        [ns [sta::worst_slack_cmd max]]
set setup_tns        [ns [sta::total_negative_slack_cmd max]]
set setup_violations [sta::endpoint_violation_count max]
set hold_wns         [ns [sta::worst_slack_cmd min]]
set hold_tns         [ns [sta::total_negative_slack_cmd min]]
set hold_violations  [sta::endpoint_violation_count min]

set format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
report_checks -path_delay max -group_path_count 3 -sort_by_slack {*}$format > $out/paths.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack {*}$format >> $out/paths.rpt

# Paths across the partition boundary, through any partition pin
set boundary_pins [get_pins [lmap name $partition_names { string cat $name /* }]]
set boundary {}
set handle [open $out/boundary_worst.txt w]
foreach side {max min} check {setup hold} {
  dict set boundary $side {- - -}
  set ends [find_timing_paths -through $boundary_pins -path_delay $side \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 4] {
    set row [list [ns [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
    if {[dict get $boundary $side] eq {- - -}} { dict set boundary $side $row }
    puts $handle [format "%-5s %9s  %s -> %s" $check {*}$row]
  }
}
close $handle
report_checks -through $boundary_pins -path_delay max -group_path_count 3 -sort_by_slack \
  {*}$format > $out/boundary_paths.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 3 -sort_by_slack \
  {*}$format >> $out/boundary_paths.rpt

# ----------------------------------------------------------------------------
# Clock latency by level
# ----------------------------------------------------------------------------
# Each register's latency is the midpoint of its early and late arrival, as
# the SDC's port budgets take it. A partition's offset is its mean against
# the mean of the top's own registers on the same clock. Ideal clocks leave
# the table empty, since their arrivals through an unbuffered net mean
# nothing.
set handle [open $out/latency.txt w]
puts $handle [format "%-6s %-14s %6s %9s %9s %9s %9s %9s" \
  clock group flops min_ns mean_ns max_ns skew_ns offset_ns]
set offsets {}
set latencies [expr {$tree_built ? [::clock_arrival::latencies] : {}}]
if {!$tree_built} { puts $handle "clocks ideal, no latency measured" }
dict for {clock pins} $latencies {
  set groups {}
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    set group top
    foreach partition $partition_names {
      if {[string match $partition/* $name]} { set group $partition }
    }
    dict lappend groups $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set top_mean ""
  set all {}
  foreach group [concat top $partition_names] {
    if {![dict exists $groups $group]} continue
    set values [dict get $groups $group]
    lappend all {*}$values
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$group eq "top"} { set top_mean $mean }
    set offset [expr {$top_mean eq "" ? "-" : [format %.3f [expr {$mean - $top_mean}]]}]
    if {$group ne "top"} { dict set offsets $clock $group $offset }
    puts $handle [format "%-6s %-14s %6d %9.3f %9.3f %9.3f %9.3f %9s" \
      $clock $group [llength $values] $low $mean $high [expr {$high - $low}] $offset]
  }
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts $handle [format "%-6s %-14s %6d %9s %9s %9s %9.3f %9s" $clock flat [llength $all] - - - $skew -]
}
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $unmatched]} { fail "[llength $unmatched] SDC object(s) match nothing" }
if {[llength $spef_faults]} { fail "[llength $spef_faults] SPEF object(s) not in the netlist" }
if {$annotation_drivers} { fail "$annotation_drivers driver(s) with loads outside the parasitics" }
if {[llength $unexplained]} { fail "[llength $unexplained] unconstrained endpoint(s) or unclocked register(s)" }
if {$setup_wns < 0} { fail "setup slack $setup_wns ns" }
if {$hold_wns < 0} { fail "hold slack $hold_wns ns" }

result mode              $mode
result corner            $corner_name
result clocks            [expr {$tree_built ? "propagated" : "ideal"}]
result setup_wns_ns      $setup_wns
result setup_tns_ns      $setup_tns
result setup_violations  $setup_violations
result hold_wns_ns       $hold_wns
result hold_tns_ns       $hold_tns
result hold_violations   $hold_violations
result boundary_setup    [dict get $boundary max]
result boundary_hold     [dict get $boundary min]
result sdc_unmatched     [llength $unmatched]
result spef_faults       [llength $spef_faults]
result spef_tie_nodes    $spef_ties
result annotation_faults $annotation_drivers
result unconstrained     [llength $unexplained]
result scan_in_cut       [llength $explained]
dict for {clock groups} $offsets {
  dict for {group offset} $groups { result "offset_$clock.$group" $offset }
}
result verdict           [expr {[llength $failures] ? "FAIL" : "PASS"}]
foreach reason $failures { result reason $reason }
close $results

# A judged failure exits with 3, so that run.sh tells it from a crash.
if {[llength $failures]} { exit 3 }
