# ============================================================================
# liberty.tcl : hand-off Liberty view of one level, mode and corner
# ============================================================================

source flow/util.tcl
source flow/handoff/views.tcl
set_thread_count $::env(HANDOFF_THREADS)
set handoff $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set view    ${top_module}_${mode}_$corner

# One mode and corner a session, on the sign-off parasitics of that corner,
# which carry its capacitance scale
read_handoff_views $corner $mode
read_db $out/final.odb
set ::clock_tree_built 1
set spef $handoff/${top_module}_$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Check margins and clock slew
# ----------------------------------------------------------------------------
# write_timing_model sets the derates aside while it times the model, and
# the level above does not derate check arcs, so a level's own clock and
# data paths would reach the level above without their 5% OCV. It also times
# every port with an ideal edge, while the top drives the partition's clock
# pin with 0.15 to 0.40 ns at the slow corner, which moves the internal clock
# tree by up to 0.17 ns. Each input's setup and hold margin is therefore
# measured here with the derates, from a zero input delay on an ideal launch,
# over a grid of clock and data slews, and each clocked output's earliest
# and latest delay over the clock slews. Both go into the view as tables
# below. The partition is measured always, the top where its settings ask for
# it (handoff_port_margins), one clock at a time, so that each arc gets the
# margin against its own related pin. The axes reach past the slews that the
# top gives the partition's pins at the slow corner (0.40 ns at clk, 1.70 ns
# at scan_in).
set clock_slews {0.0 0.1 0.2 0.35 0.5 0.8}
set data_slews  {0.0 0.1 0.2 0.4 0.7 1.1 1.6 2.2}
set ocv_margins  {}
set output_delay {}
set port_margins [expr {![dict size $black_boxes]
                        || ([info exists handoff_port_margins] && $handoff_port_margins)}]
set clock_names  {}
set static_names {}
set mode_pins    {}
if {$port_margins} {
  set long_period 100.0
  set clock_ports [get_ports -quiet {clk rclk tck}]
  set data_inputs [get_ports -quiet [all_inputs]]
  foreach port $clock_ports {
    lappend clock_names [get_full_name $port]
    set data_inputs [lsearch -all -inline -not -exact $data_inputs $port]
  }
  set outputs [get_ports -quiet [all_outputs]]

  # Mode pins as the mode's constraints hold them, which the level above
  # holds at the partition's pins as well. With test_mode low, rst_n reaches
  # only the reset synchronizer, and in shift and capture its bypass to the
  # clock gates. The top's mbist view keeps the hold on its MBIST enable
  # register, and the partition's is lifted below. The constraints are
  # checked against these values below.
  set test_modes [expr {$mode in {shift capture}}]
  foreach name [concat [lmap port [get_ports -quiet test_mode] {get_full_name $port}] $test_mode_pins] {
    dict set mode_pins $name $test_modes
  }
  if {$mode ne "shift"} { dict set mode_pins scan_en 0 }
  if {$mode eq "mbist" && [dict size $black_boxes]} { dict set mode_pins u_mbist.bist_en_q_reg/Q 1 }
  dict for {name value} $mode_pins {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      set_case_analysis $value [get_pins $name]
      continue
    }
    set_case_analysis $value $port
    set data_inputs [lsearch -all -inline -not -exact $data_inputs $port]
  }

  # The level above bounds the resets from the pin with the clock latency
  # ignored, and outside shift and capture the static scan_in as well, so
  # their setup margins leave out the clock tree. In shift and capture
  # scan_in carries data and keeps its clocked margin.
  set static_inputs [get_ports *rst_n]
  if {$mode ni {shift capture}} { lappend static_inputs {*}[get_ports {scan_in[*]}] }
  set static_names [lmap port $static_inputs {get_full_name $port}]

  # Every clock at once, so that no register is left unclocked, and each
  # pass cuts the paths of the others. A static input's bound would
  # otherwise reach the registers of an absent clock as unclocked endpoints.
  foreach clock_port $clock_ports {
    create_clock -name [get_full_name $clock_port] -period $long_period $clock_port
  }
  set_propagated_clock [all_clocks]
  foreach clock_port $clock_ports {
    set clock  [get_full_name $clock_port]
    set others [lsearch -all -inline -not -exact $clock_names $clock]
    if {[llength $others]} {
      set_false_path -from [get_clocks $others]
      set_false_path -to   [get_clocks $others]
    }

    # Clocked outputs, without derates as in the model, from their slack
    # against a zero output delay
    set_output_delay 0.0 -clock $clock $outputs
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach port $outputs {
        foreach rf {rise fall} {
          set late  [get_property $port slack_max_$rf]
          set early [get_property $port slack_min_$rf]
          if {$late eq "" || abs($late) > 1e20} continue
          dict lappend output_delay [list [get_full_name $port] $clock cell_$rf] [expr {$long_period - $late}]
          dict lappend output_delay [list [get_full_name $port] $clock early_$rf] $early
        }
      }
    }
    unset_output_delay -clock $clock $outputs

    # Inputs with the derates. The static bound reaches only this clock's
    # registers, since without a -to it also ends at every pin whose fanout
    # case analysis blocks, which no arc of the model holds.
    set_max_delay $long_period -ignore_clock_latency -from $static_inputs -to [get_clocks $clock]
    set_timing_derate -early 0.95
    set_timing_derate -late  1.05
    set_input_delay 0.0 -clock $clock $data_inputs
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_port
      foreach data_slew $data_slews {
        set_input_transition $data_slew $data_inputs
        foreach port $data_inputs {
          set name [get_full_name $port]
          foreach rf {rise fall} {
            set setup [get_property $port slack_max_$rf]
            set hold  [get_property $port slack_min_$rf]
            if {$setup ne "" && abs($setup) < 1e20} {
              dict lappend ocv_margins [list $name $clock setup_rising ${rf}_constraint] [expr {$long_period - $setup}]
            }
            if {$hold ne "" && abs($hold) < 1e20} {
              dict lappend ocv_margins [list $name $clock hold_rising ${rf}_constraint] [expr {-$hold}]
            }
          }
        }
      }
    }
    unset_input_delay -clock $clock $data_inputs
    unset_timing_derate
    unset_path_exceptions -from $static_inputs -to [get_clocks $clock]
    if {[llength $others]} {
      unset_path_exceptions -from [get_clocks $others]
      unset_path_exceptions -to   [get_clocks $others]
    }
    set_input_transition 0.0 [concat $clock_port $data_inputs]
  }
  foreach clock [all_clocks] { delete_clock $clock }
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
# write_timing_model counts the port driver into every arc, so the view is
# written from the mode's constraints without it.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
read_constraints $mode
rename set_driving_cell {}
rename constraints_driving_cell set_driving_cell

# Outside shift and capture the constraints cut the scan ports, which the
# level above still bounds from its own static scan_in pins, so the cuts are
# lifted and the view keeps their arcs.
if {$mode ni {shift capture}} {
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  if {[dict size $black_boxes]} { unset_path_exceptions -hold -from [get_ports {scan_in[*]}] }
}

# The partition's mbist constraints also hold its BIST entry register, which
# the level above leaves free, so that hold is lifted. The port and mode pin
# holds must be the ones that the margins were measured with.
if {![dict size $black_boxes] && $mode eq "mbist"} { unset_case_analysis [get_pins u_bist.enable_q_reg/Q] }
if {$port_margins} {
  foreach port [all_inputs] {
    set name  [get_full_name $port]
    set held  [sta::pin_case_logic_value [sta::get_port_pin $port]]
    set timed [expr {[dict exists $mode_pins $name] ? [dict get $mode_pins $name] : "X"}]
    if {$held ne $timed} {
      utl::error FLW 100 "$mode holds $name at $held, but its margins were measured with $timed"
    }
  }
  dict for {name timed} $mode_pins {
    if {[llength [get_ports -quiet $name]]} continue
    set held [sta::pin_case_logic_value [get_pins $name]]
    if {$held ne $timed} {
      utl::error FLW 103 "$mode holds $name at $held, but its margins were measured with $timed"
    }
  }
}

write_timing_model -library_name $view -cell_name $top_module $handoff/$view.lib

# ----------------------------------------------------------------------------
# Tables into the view
# ----------------------------------------------------------------------------
# Each check of a measured pin becomes a table over its related clock's slew
# and the data slew, and each clocked output a table over the clock slew and
# the load, the model's values moved by the change in the measured delay. A
# Liberty arc holds one delay, which the model takes from the latest path,
# and the earliest path to an output is up to 0.05 ns shorter at the slow
# corner, enough to hide a hold miss at the top. A second view,
# LEVEL_MODE_CORNER_min.lib, therefore carries the earliest delays, to be read
# with read_liberty -min.
proc slew_axis {values} {
  return "\"[join [lmap value $values {format %.5f $value}] {, }]\""
}

# The model lists a pin's arcs in an order that varies with the clocks the
# session made before, so the arcs of a pin are put in the order of their
# related pin, which keeps the view repeatable.
proc sort_arcs {lines} {
  set sorted {}
  set arcs {}
  set arc {}
  foreach line $lines {
    if {[llength $arc]} {
      lappend arc $line
      if {$line eq "      \}"} {
        set related ""
        regexp {related_pin\s*:\s*"(\S+)"} [join $arc \n] -> related
        lappend arcs [list $related $arc]
        set arc {}
      }
      continue
    }
    if {$line eq "      timing() \{"} {
      set arc [list $line]
      continue
    }
    foreach entry [lsort -index 0 $arcs] { lappend sorted {*}[lindex $entry 1] }
    set arcs {}
    lappend sorted $line
  }
  return $sorted
}

proc table_rows {values width} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $width} {
    set row [lrange $values $start [expr {$start + $width - 1}]]
    lappend rows "\"[join [lmap value $row {format %.5f $value}] {, }]\""
  }
  return [join $rows ", \\\n"]
}

if {[dict size $ocv_margins]} {
  set points [expr {[llength $clock_slews] * [llength $data_slews]}]
  dict for {key values} $ocv_margins {
    if {[llength $values] != $points} { error "$key was timed at [llength $values] of $points slew points" }
  }
  dict for {key values} $output_delay {
    if {[llength $values] != [llength $clock_slews]} {
      error "$key was timed at [llength $values] of [llength $clock_slews] clock slews"
    }
  }

  set lib_file $handoff/$view.lib
  set handle [open $lib_file]
  set lines [split [read $handle] \n]
  close $handle
  regexp {lu_table_template\(template_1\)\s*\{[^\}]*index_1\("([^"]*)"\)} [join $lines \n] -> model_loads
  set pin ""
  set type ""
  set related ""
  set group ""
  set table ""
  set checks 0
  set placed {}
  set clocked 0
  set result {}
  set early_result {}
  foreach line $lines {
    if {[regexp {^library \((\S+)\)} $line -> library]} {
      lappend result $line
      lappend early_result "library (${library}_min) \{"
      continue
    }
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
      set templates {}
      lappend templates "${indent}lu_table_template(handoff_check) \{"
      lappend templates "$indent  variable_1 : related_pin_transition;"
      lappend templates "$indent  variable_2 : constrained_pin_transition;"
      lappend templates "$indent  index_1([slew_axis $clock_slews]);"
      lappend templates "$indent  index_2([slew_axis $data_slews]);"
      lappend templates "$indent\}"
      lappend templates "${indent}lu_table_template(handoff_clocked) \{"
      lappend templates "$indent  variable_1 : input_net_transition;"
      lappend templates "$indent  variable_2 : total_output_net_capacitance;"
      lappend templates "$indent  index_1([slew_axis $clock_slews]);"
      lappend templates "$indent  index_2(\"$model_loads\");"
      lappend templates "$indent\}"
      lappend result {*}$templates
      lappend early_result {*}$templates
    }
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} { set type "" ; set related "" }
    regexp {related_pin\s*:\s*"(\S+)"} $line -> related
    regexp {timing_type\s*:\s*(\S+);} $line -> type

    # Checks. A static input's setup is a bound from the pin, the same for
    # both clock edges.
    set check_type $type
    if {$pin in $static_names && $type eq "setup_falling"} { set check_type setup_rising }
    if {[regexp {^(\s*)(rise_constraint|fall_constraint)\(scalar\)} $line -> indent name]
        && [dict exists $ocv_margins [list $pin $related $check_type $name]]} {
      set group $name
      lappend result "$indent$group\(handoff_check) \{"
      lappend early_result "$indent$group\(handoff_check) \{"
      continue
    }
    if {$group ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
      set values "${indent}values([table_rows [dict get $ocv_margins [list $pin $related $check_type $group]] [llength $data_slews]]);"
      lappend result $values
      lappend early_result $values
      dict set placed [list $pin $related $check_type $group] 1
      set group ""
      incr checks
      continue
    }

    # Clocked outputs
    if {$related in $clock_names && $type in {rising_edge falling_edge}
        && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\)} $line -> indent name]} {
      set table $name
      if {![dict exists $output_delay [list $pin $related cell_rise]]} {
        error "no clocked delay measured at $pin against $related"
      }
      lappend result "$indent$table\(handoff_clocked) \{"
      lappend early_result "$indent$table\(handoff_clocked) \{"
      continue
    }
    if {$table ne "" && [regexp {^(\s*)index_1\(("[^"]*")\);} $line -> indent loads]} {
      set loads [split [string trim $loads \"] ,]
      set axes [list "${indent}index_1([slew_axis $clock_slews]);" \
        "${indent}index_2(\"[join [lmap load $loads {string trim $load}] {, }]\");"]
      lappend result {*}$axes
      lappend early_result {*}$axes
      continue
    }
    if {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent row]} {
      set row [lmap value [split $row ,] {string trim $value}]
      set values {}
      set early_values {}
      set rf [lindex [split $table _] end]
      if {$table in {cell_rise cell_fall}} {
        set delays [dict get $output_delay [list $pin $related cell_$rf]]
        set base [lindex $delays 0]
        foreach delay $delays early [dict get $output_delay [list $pin $related early_$rf]] {
          foreach value $row {
            lappend values [expr {$value + $delay - $base}]
            lappend early_values [expr {$value + $early - $base}]
          }
        }
      } else {
        foreach delay [dict get $output_delay [list $pin $related cell_[lindex [split $table _] 0]]] {
          foreach value $row { lappend values $value }
        }
        set early_values $values
      }
      lappend result "${indent}values([table_rows $values [llength $row]]);"
      lappend early_result "${indent}values([table_rows $early_values [llength $row]]);"
      set table ""
      incr clocked
      continue
    }
    lappend result $line
    lappend early_result $line
  }
  # A pin with measured setup margins but no setup arc in the model would be
  # left out of the level above's timing. A single edge may lack its arc:
  # with test_mode low, the falling rst_n ends at the synchronizer's reset
  # pins, which check only its rise.
  set measured {}
  foreach key [dict keys $ocv_margins] {
    lassign $key pin clock type edge
    if {$type ne "setup_rising"} continue
    dict lappend measured [list $pin $clock] [dict exists $placed $key]
  }
  dict for {arc found} $measured {
    lassign $arc pin clock
    if {1 ni $found} { utl::error FLW 101 "$view.lib has no setup arc against $clock for the measured pin $pin" }
    if {0 in $found} { utl::info FLW 102 "$view.lib: $pin has a setup arc against $clock for one edge only" }
  }

  # Only the partition's view has a companion, which the top reads for min
  # analysis.
  set handle [open $lib_file w]
  puts -nonewline $handle [join [sort_arcs $result] \n]
  close $handle
  if {![dict size $black_boxes]} {
    set handle [open $handoff/${view}_min.lib w]
    puts -nonewline $handle [join [sort_arcs $early_result] \n]
    close $handle
  }
  utl::info FLW 95 "$checks checks and $clocked clocked tables of $view.lib carry OCV and slew"
}
