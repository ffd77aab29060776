# ============================================================================
# boundary.tcl : slack at the partition pins, flat or on views
# ============================================================================

# SETTINGS_SUFFIX and SDC_DIR select a grade's settings and constraints, such
# as _111 and constraints/grade_111.
set settings_suffix [expr {[info exists ::env(SETTINGS_SUFFIX)] ? $::env(SETTINGS_SUFFIX) : ""}]
set sdc_dir         [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
source flow/settings/common.tcl
source flow/settings/sparse_conv$settings_suffix.tcl

set form          $::env(BOUNDARY_FORM)
set top_out       $::env(FLAT_TOP_OUT)
set partition_out $::env(FLAT_QUADRANT_OUT)
set views         $::env(BOUNDARY_VIEWS)
set out           $::env(FLAT_SESSION_DIR)
set corner        $::env(FLAT_CORNER)
set mode          $::env(SIGNOFF_MODE)
set corner_name   [lindex [dict get $corner_suffix $corner] 0]
file mkdir $out

proc ns {value} {
  if {$value eq "" || abs($value) > 1e20} { return - }
  return [format %.4f $value]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The partition is read as its netlist and parasitics in the flat form, and
# as its Liberty view of the mode in the other.
if {$form ni {flat view}} { error "BOUNDARY_FORM is $form, not flat or view" }
set top_netlist       $top_out/layout/final.v
set top_spef          $top_out/parasitics/$corner_name.spef
set partition_netlist $partition_out/layout/final.v
set partition_spef    $partition_out/parasitics/$corner_name.spef
set partition_view    $views/quadrant_${mode}_$corner.lib
set partition_early   $views/quadrant_${mode}_${corner}_min.lib
set libraries [list [cell_liberty $corner] {*}[macro_liberty $corner $all_macros]]
set inputs [list $top_netlist $top_spef {*}$libraries]
if {$form eq "flat"} {
  lappend inputs $partition_netlist $partition_spef
} else {
  lappend inputs $partition_view $partition_early
}
foreach file $inputs {
  if {![file readable $file]} { error "missing input $file" }
}

define_corners $corner
foreach file $libraries { read_liberty $file }

# The view's clocked outputs carry their latest delays, and its companion
# their earliest, for hold.
if {$form eq "view"} {
  read_liberty -max $partition_view
  read_liberty -min $partition_early
}
sta::redirect_string_begin
if {$form eq "flat"} { read_verilog $partition_netlist }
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
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
proc read_parasitics {file {instance ""}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  if {$instance eq ""} {
    set status [catch {read_spef $file} message]
  } else {
    set status [catch {read_spef -path $instance $file} message]
  }
  sta::set_path_divider /
  if {$status} { error "read_spef $file: $message" }
}

read_parasitics $top_spef
if {$form eq "flat"} {
  foreach name $partition_names { read_parasitics $partition_spef $name }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_ROLE)   [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built    1
set sdc_file              $sdc_dir/$top_module.sdc
sta::redirect_string_begin
set sdc_error [catch {uplevel #0 [list source $sdc_file]} sdc_message]
set sdc_text [sta::redirect_string_end]
puts $sdc_text
if {$sdc_error} { error "$sdc_file: $sdc_message" }
if {[regexp -nocase -line {^.*warning.*(not found|no valid objects|matched no|no objects|matches nothing).*$} \
       $sdc_text line]} {
  error "$sdc_file: $line"
}
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Port delays against the flat form's references
# ----------------------------------------------------------------------------
# The port delays are placed against the register nearest the mean clock
# arrival of the registers that the session sees. The flat form sees the
# partition's registers, whose clk tree is 0.13 to 0.16 ns later at the slow
# corner, and the view form the top's only. The view form therefore moves each
# port delay by the difference between the two references, late for a launch
# and early for a capture, so that both forms time the partition against the
# same port timing.
set references {}
set handle [open $out/references.tsv w]
puts $handle [join {clock pin early_ns late_ns} \t]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin   $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "no clock arrival at the reference [get_full_name $pin]" }
  dict set references $clock [list $early $late]
  puts $handle [join [list $clock [get_full_name $pin] $early $late] \t]
}
close $handle

set offsets {}
if {$form eq "view"} {
  set flat_file $::env(BOUNDARY_FLAT_DIR)/references.tsv
  if {![file readable $flat_file]} { error "missing $flat_file of the flat form" }
  set handle [open $flat_file]
  set lines [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  foreach line $lines {
    if {[llength [split $line \t]] != 4} { error "$flat_file: unparsed line '$line'" }
    lassign [split $line \t] clock pin early late
    if {![dict exists $references $clock]} { error "$flat_file: clock $clock has no reference in the view form" }
    lassign [dict get $references $clock] view_early view_late
    dict set offsets $clock [list [expr {$early - $view_early}] [expr {$late - $view_late}]]
  }
  if {[dict size $offsets] != [dict size $references]} { error "the forms reference different clocks" }

  # A port that carries delays against two clocks can't be moved, because
  # each new delay would merge with the other one. Such a port must not reach
  # the partition.
  set partition_pins [get_pins -quiet [lmap name $partition_names {string cat $name /*}]]
  write_sdc -no_timestamp $out/constraints.sdc
  set handle [open $out/constraints.sdc]
  set lines [split [read $handle] \n]
  close $handle
  set port_clocks {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]*)\}\]\s*$} \
           $line -> kind clock port]} {
      dict lappend port_clocks [list $kind $port] $clock
    }
  }
  set moved 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\](.*)-reference_pin \[get_pins \{([^\}]*)\}\]\s*\[get_ports \{([^\}]*)\}\]\s*$} \
            $line -> kind value clock flags reference port]} {
      if {[string match *-reference_pin* $line]} { error "constraints.sdc: unparsed line '$line'" }
      continue
    }
    lassign [dict get $offsets $clock] early late
    if {abs($early) < 1e-6 && abs($late) < 1e-6} continue
    set flags [string map {-add_delay {}} $flags]
    set clocks [llength [lsort -unique [dict get $port_clocks [list $kind $port]]]]
    if {$clocks > 1} {
      if {$kind eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -through $partition_pins -path_delay min_max]
      } else {
        set paths [find_timing_paths -through $partition_pins -to [get_ports $port] -path_delay min_max]
      }
      if {[llength $paths]} { error "$port has delays against $clocks clocks and reaches the partition" }
      continue
    }
    # A launch takes the late reference, a capture the early one.
    set sides [lmap side [regexp -all -inline -- {-(?:max|min)\M} $flags] {string range $side 1 end}]
    if {![llength $sides]} { set sides {max min} }
    set flags [string map {-max {} -min {}} $flags]
    foreach side $sides {
      if {$kind eq "input"} {
        set shift [expr {$side eq "max" ? $late : $early}]
      } else {
        set shift [expr {$side eq "max" ? -$early : -$late}]
      }
      set_${kind}_delay [expr {$value + $shift}] -clock [get_clocks $clock] -$side {*}$flags \
        -reference_pin [get_pins $reference] [get_ports $port]
      incr moved
    }
  }
}

# ----------------------------------------------------------------------------
# Slack at the partition pins
# ----------------------------------------------------------------------------
# On the view, a partition pin is a leaf pin with its own slack. In the flat
# form the same paths pass through the leaf pins on the net that the port
# names inside the partition: its loads for an input, its driver for an
# output. A driver that also feeds the partition's own logic would mix in
# paths that the view does not hold, so it is reported.
proc leaf_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {$value eq "" || abs($value) > 1e20} continue
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}

set handle [open $out/pins.tsv w]
puts $handle [join {pin direction setup_ns hold_ns leaves} \t]
set shared {}
set count 0
foreach name $partition_names {
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq ""} { set port [lindex [split [get_full_name $pin] /] end] }
    if {$port in {clk VDD VSS}} continue
    set direction [get_property $pin direction]
    if {$form eq "view"} {
      set leaves [list $pin]
    } else {
      set net [get_nets -quiet $name/$port]
      if {![llength $net]} { error "no net $name/$port inside the partition" }
      set leaves {}
      set inner_loads 0
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf is_hierarchical]} continue
        set leaf_direction [get_property $leaf direction]
        if {$direction eq "input" && $leaf_direction eq "input"} { lappend leaves $leaf }
        if {$direction eq "output" && $leaf_direction eq "output"} { lappend leaves $leaf }
        if {$direction eq "output" && $leaf_direction eq "input"} { incr inner_loads }
      }
      if {![llength $leaves]} { error "no leaf pin behind [get_full_name $pin]" }
      if {$inner_loads} { lappend shared [get_full_name $pin] }
    }
    puts $handle [join [list [get_full_name $pin] $direction [ns [leaf_slack $leaves max]] \
      [ns [leaf_slack $leaves min]] [llength $leaves]] \t]
    incr count
  }
}
close $handle

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set handle [open $out/summary.txt w]
puts $handle [format "%-18s %s" form $form]
puts $handle [format "%-18s %s" mode $mode]
puts $handle [format "%-18s %s" corner $corner_name]
if {$form eq "view"} { puts $handle [format "%-18s %s" view [file tail $partition_view]] }
puts $handle [format "%-18s %d" partition_pins $count]
puts $handle [format "%-18s %d" shared_drivers [llength $shared]]
dict for {clock offset} $offsets {
  puts $handle [format "%-18s %s early %+.4f late %+.4f" reference_offset $clock {*}$offset]
}
if {$form eq "view"} { puts $handle [format "%-18s %d" moved_delays $moved] }
foreach name $shared { puts $handle [format "%-18s %s" shared $name] }
puts $handle [format "%-18s %s" setup_wns_ns [ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
puts $handle [format "%-18s %s" hold_wns_ns [ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
puts $handle [format "%-18s %s" complete yes]
close $handle
