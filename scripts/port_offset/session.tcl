# ============================================================================
# session.tcl : port timing of one mode in the ECO's order
# ============================================================================

# The flow's settings ask for more threads than the run allows, so every
# request is capped at PORT_THREADS.
rename set_thread_count port_offset_thread_count
proc set_thread_count {count} {
  port_offset_thread_count [expr {min($count, $::env(PORT_THREADS))}]
}

source flow/util.tcl
set mode   $::env(PORT_MODE)
set order  $::env(PORT_ORDER)
set result $::env(PORT_RESULT)
set spefs  [dict create slow $::env(PORT_SPEF_SLOW) fast $::env(PORT_SPEF_FAST)]

# Standard cell Liberty from PORT_CELL_DIR, where named
if {[info exists ::env(PORT_CELL_DIR)] && $::env(PORT_CELL_DIR) ne ""} {
  proc cell_liberty {corner} {
    lassign [dict get $::corner_suffix $corner] cells macros
    return $::env(PORT_CELL_DIR)/sg13g2_stdcell_$cells.lib
  }
}

# One corner a session, as sign-off times, where PORT_CORNERS names it
if {[info exists ::env(PORT_CORNERS)] && $::env(PORT_CORNERS) ne ""} { set repair_corners $::env(PORT_CORNERS) }
read_routed_checkpoint final

proc read_parasitics {} {
  foreach corner $::repair_corners { read_spef -corner $corner [dict get $::spefs $corner] }
}

# ----------------------------------------------------------------------------
# Analysis order
# ----------------------------------------------------------------------------
# new: the grade ECO's order, constraints read on extracted wires and the
# wires read once more. old: constraints ahead of any parasitics.
switch $order {
  new {
    read_parasitics
    read_constraints $mode
    read_parasitics
  }
  old {
    read_constraints $mode
    read_parasitics
  }
  default { utl::error FLW 901 "unknown order $order" }
}

# Unannotated nets
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
  utl::error FLW 902 "no annotation count in the parasitics report"
}

# ----------------------------------------------------------------------------
# Facts by corner, in the sign-off's line format
# ----------------------------------------------------------------------------
proc emit {handle args} { puts $handle [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc name {object} { if {$object ni {NULL {}}} { sta::get_full_name $object } }

set means {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [sta::get_name $clock]] label pins clock_means
  dict set means $label $clock_means
}

foreach corner $repair_corners {
  set handle [open $result/$corner.tsv w]
  emit $handle unannotated $missing

  # Chosen registers and their latency on the wires now read
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set latency ""
    if {[dict exists $found $clock $corner]} { set latency [ns [dict get $found $clock $corner]] }
    emit $handle reference $clock [name $pin] $latency
  }

  # Mean arrival
  dict for {clock clock_means} $means {
    if {[dict exists $clock_means $corner]} { emit $handle mean $clock [ns [dict get $clock_means $corner]] }
  }

  # Worst path to each endpoint, by path group
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000] {
      emit $handle slack $side [$end check_role] [[$end pin] is_top_level_port] [ns [$end slack]] \
        [name [$end pin]] [name [get_property $end startpoint]]
    }
  }
  emit $handle end
  close $handle
}
