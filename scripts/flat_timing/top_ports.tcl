# ============================================================================
# top_ports.tcl : slack at the top ports, flat or on views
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
set flat_dir      $::env(BOUNDARY_FLAT_DIR)
set corner        $::env(FLAT_CORNER)
set mode          $::env(SIGNOFF_MODE)
set corner_name   [lindex [dict get $corner_suffix $corner] 0]
set wrapper       ${top_module}_wrapper
file mkdir $out

proc ns {value} {
  if {$value eq "" || abs($value) > 1e20} { return - }
  return [format %.4f $value]
}

proc write_file {name text} {
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}

proc read_file {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

# OpenSTA only warns when a name matches nothing, so the warnings of a
# command are captured and any such warning stops the session.
proc run_judged {what script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts $text
  if {$status} { error "$what: $message" }
  if {[regexp -nocase -line {^.*warning.*(not found|no valid objects|matched no|no objects|matches nothing).*$} \
         $text line]} {
    error "$what: $line"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The flat form reads both netlists and their parasitics, the view form the
# top's Liberty view of the mode inside a wrapper that the flat form wrote,
# with the port constraints that the flat form derived.
if {$form ni {flat view}} { error "BOUNDARY_FORM is $form, not flat or view" }
set top_netlist       $top_out/layout/final.v
set top_spef          $top_out/parasitics/$corner_name.spef
set partition_netlist $partition_out/layout/final.v
set partition_spef    $partition_out/parasitics/$corner_name.spef
set top_view          $views/${top_module}_${mode}_$corner.lib
set wrapper_netlist   $flat_dir/wrapper.v
set port_constraints  $flat_dir/ports.sdc
if {$form eq "flat"} { set port_constraints $out/ports.sdc }
if {$form eq "flat"} {
  set libraries [list [cell_liberty $corner] {*}[macro_liberty $corner $all_macros]]
  set inputs [list $top_netlist $top_spef $partition_netlist $partition_spef {*}$libraries]
} else {
  set libraries [list [cell_liberty $corner]]
  set inputs [list $top_view $wrapper_netlist $port_constraints {*}$libraries]
}
foreach file $inputs {
  if {![file readable $file]} { error "missing input $file" }
}

define_corners $corner
foreach file $libraries { read_liberty $file }
if {$form eq "view"} {
  read_liberty $top_view
  set view_library [file rootname [file tail $top_view]]
  if {![llength [get_lib_cells -quiet $view_library/$top_module]]} {
    error "$top_view holds no cell $top_module in a library $view_library"
  }
}

sta::redirect_string_begin
if {$form eq "flat"} {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design $top_module
} else {
  read_verilog $wrapper_netlist
  link_design $wrapper
}
set link_text [sta::redirect_string_end]
puts $link_text
if {[regexp -nocase -line {^warning.*(not found|no port|not a port).*$} $link_text line]} {
  error "the netlists do not link: $line"
}

# ----------------------------------------------------------------------------
# Flat form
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

if {$form eq "flat"} {
  foreach name $partition_names {
    set instance [get_cells -quiet $name]
    if {![llength $instance] || [get_property $instance ref_name] ne "quadrant"} {
      error "the top has no quadrant instance $name"
    }
  }
  read_parasitics $top_spef
  foreach name $partition_names { read_parasitics $partition_spef $name }

  set ::env(SIGNOFF_CORNER) $corner_name
  set ::env(SIGNOFF_ROLE)   [dict get {slow slow typ typical fast fast} $corner]
  set ::clock_tree_built    1
  set sdc_file              $sdc_dir/$top_module.sdc
  run_judged $sdc_file [list source $sdc_file]
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}

# ----------------------------------------------------------------------------
# Port constraints, flat form
# ----------------------------------------------------------------------------
# The committed port delays name a register as reference pin, in the flat
# form one of the partition's, which the view does not hold. Each is moved
# onto its clock by that register's clock arrival, so that both forms see
# the same times at every port. OpenSTA takes the late arrival of a
# reference pin for every max check and the early one for every min check,
# launch and capture alike, and removes no common clock path against it.
# Constraints on inner pins are left out, since the view holds their effect
# in its arcs.
proc port_command {line references} {
  regexp {^\S+} $line command
  if {$command in {current_design}} { return {} }
  if {$command ni {create_clock set_propagated_clock set_clock_uncertainty set_timing_derate
                   set_case_analysis set_driving_cell set_load set_input_transition
                   set_input_delay set_output_delay set_max_delay set_min_delay
                   set_false_path set_multicycle_path set_clock_groups}} {
    error "ports.sdc: unparsed line '$line'"
  }
  if {$command in {set_input_delay set_output_delay}
      && [regexp {^(set_(?:input|output)_delay)\s+(\S+)\s+(.*)-reference_pin \[get_pins \{([^\}]*)\}\]\s*(\[get_ports \{[^\}]*\}\])\s*$} \
            $line -> command value flags reference port]} {
    if {![dict exists $references $reference]} { error "no clock arrival at the reference $reference" }
    lassign [dict get $references $reference] early late
    set sides [lmap side [regexp -all -inline -- {-(?:max|min)\M} $flags] {string range $side 1 end}]
    if {![llength $sides]} { set sides {max min} }
    set flags [string trim [regsub -all -- {-(?:max|min)\M} $flags {}]]
    set moved {}
    foreach side $sides {
      set shift [expr {$side eq "max" ? $late : $early}]
      if {$command eq "set_output_delay"} { set shift [expr {-$shift}] }
      lappend moved [format "%s %.4f %s -%s %s" $command [expr {$value + $shift}] $flags $side $port]
    }
    return $moved
  }
  if {[string match *-reference_pin* $line]} { error "ports.sdc: unparsed line '$line'" }
  if {![regexp {get_pins|get_cells|get_nets} $line]} { return [list $line] }
  if {$command eq "set_case_analysis"} { return [list "# inner: $line"] }
  if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    error "ports.sdc: unparsed line '$line'"
  }

  # An exception keeps its ports and clocks. One that names only inner pins
  # at any of its points constrains no path that the view holds.
  set object {\[get_\w+ \{[^\}]*\}\]}
  set option "-(?:from|to|through)\\s+(\\\[list(?:\\s+$object)+\\s*\\\]|$object)"
  set ranges {}
  foreach {whole objects} [regexp -all -inline -indices -- $option $line] {
    set ranges [linsert $ranges 0 $objects]
  }
  foreach range $ranges {
    lassign $range first last
    set kept [port_objects [string range $line $first $last]]
    if {$kept eq ""} { return [list "# inner: $line"] }
    set line [string replace $line $first $last $kept]
  }
  if {[regexp {get_pins|get_cells|get_nets} $line]} { error "ports.sdc: unparsed line '$line'" }
  return [list $line]
}

proc port_objects {text} {
  set kept {}
  foreach {all kind name} [regexp -all -inline {\[get_(\w+) \{([^\}]*)\}\]} $text] {
    if {$kind in {ports clocks}} { lappend kept "\[get_$kind {$name}\]" }
  }
  if {[llength $kept] <= 1} { return [join $kept] }
  return "\[list [join $kept { }]\]"
}

if {$form eq "flat"} {
  set references {}
  set handle [open $out/references.tsv w]
  puts $handle [join {clock pin early_ns late_ns} \t]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin   $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "no clock arrival at the reference [get_full_name $pin]" }
    dict set references [get_full_name $pin] [list $early $late]
    puts $handle [join [list $clock [get_full_name $pin] $early $late] \t]
  }
  close $handle
  if {![dict size $references]} { error "the constraints chose no reference register" }

  write_sdc -no_timestamp $out/constraints.sdc
  set commands {}
  set command ""
  foreach line [split [read_file $out/constraints.sdc] \n] {
    if {$command eq "" && ([string match #* $line] || [string trim $line] eq "")} continue
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1] " "
      continue
    }
    lappend commands [string trim "$command$line"]
    set command ""
  }
  if {$command ne ""} { error "constraints.sdc ends inside a command" }

  set kept {}
  set inner {}
  foreach command $commands {
    foreach line [port_command $command $references] {
      if {[string match "# inner:*" $line]} { lappend inner $line } else { lappend kept $line }
    }
  }
  write_file $out/ports.sdc [join [concat $kept $inner] \n]\n

  # Wrapper with every port of the top wired to the view's pin of that name
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses [list $base $direction] $bit
    } else {
      dict set buses [list $name $direction] {}
    }
  }
  set declarations {}
  set connections {}
  dict for {key bits} $buses {
    lassign $key base direction
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
  }
  write_file $out/wrapper.v [join [list "module $wrapper ([join [lmap key [dict keys $buses] {lindex $key 0}] {, }]);" \
    {*}$declarations "  $top_module u_$top_module (" [join $connections ",\n"] "  );" "endmodule"] \n]\n
} else {
  run_judged $port_constraints [list source $port_constraints]
}

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Slack at the top ports
# ----------------------------------------------------------------------------
# An input's slack is the worst of the paths that it starts, an output's that
# of its own check. Clock ports carry no data and are left out. OpenSTA gives
# a port held by case analysis its input delay as slack, so such a port is
# written as untimed.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_clocks {}
foreach line [split [read_file $port_constraints] \n] {
  if {[regexp {^set_(?:input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]*)\}\]$} \
         $line -> clock port]} {
    dict set port_clocks $port $clock 1
  }
}

set handle [open $out/pins.tsv w]
puts $handle [join {port direction setup_ns hold_ns clocks} \t]
set count 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  if {$port in $clock_ports} continue
  set object [get_ports $port]
  set clocks [expr {[dict exists $port_clocks $port] ? [join [lsort [dict keys [dict get $port_clocks $port]]] ,] : "-"}]
  set setup [ns [get_property $object slack_max]]
  set hold  [ns [get_property $object slack_min]]
  if {[sta::pin_case_logic_value [sta::get_port_pin $object]] in {0 1}} { lassign {- -} setup hold }
  puts $handle [join [list $port [get_property $object direction] $setup $hold $clocks] \t]
  incr count
}
close $handle

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set handle [open $out/summary.txt w]
puts $handle [format "%-18s %s" form $form]
puts $handle [format "%-18s %s" mode $mode]
puts $handle [format "%-18s %s" corner $corner_name]
if {$form eq "view"} { puts $handle [format "%-18s %s" view [file tail $top_view]] }
puts $handle [format "%-18s %d" top_ports $count]
if {$form eq "flat"} {
  dict for {pin arrival} $references {
    puts $handle [format "%-18s %s early %.4f late %.4f" reference $pin {*}$arrival]
  }
  puts $handle [format "%-18s %d" port_constraints [llength $kept]]
  puts $handle [format "%-18s %d" inner_constraints [llength $inner]]
}
puts $handle [format "%-18s %s" setup_wns_ns [ns [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
puts $handle [format "%-18s %s" hold_wns_ns [ns [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
puts $handle [format "%-18s %s" complete yes]
close $handle
