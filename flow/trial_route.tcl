# ============================================================================
# trial_route.tcl : pin access and global route of the turned macros
# ============================================================================

source flow/util.tcl
read_checkpoint placed
read_constraints func
set_layers

# ----------------------------------------------------------------------------
# Pin access
# ----------------------------------------------------------------------------
# The pin access step counts macro pins without an access point. Pins off the
# routing grid are listed, since a turned macro cannot be snapped to it.
set turned [concat [find_macros $fifo_pattern] [find_macros $window_pattern]]
utl::teeStringBegin
pin_access
set text [utl::teeStringEnd]
if {![regexp {#macroNoAp\s*=\s*(\d+)} $text -> no_access]} {
  utl::error FLW 41 "pin access printed no count of macro pins without access"
}

set report [open $out/trial_route.rpt w]
foreach macro $turned {
  set name [plain_name $macro]
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { incr pins }
  }
  set off_grid 0
  foreach line [split $text \n] {
    if {[string first "Term [$macro getName]/" $line] >= 0 &&
        [string first "no pins on routing grid" $line] >= 0} { incr off_grid }
  }
  puts $report [format "%-28s %-4s %4d connected signal pins, %4d off the routing grid" $name \
    [$macro getOrient] $pins $off_grid]
}
puts $report "macro pins without an access point (all macros): $no_access"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer $route_adjustment
}
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 20 -verbose \
  -congestion_report_file $out/trial_congestion.rpt
set text [utl::teeStringEnd]
set table 0
foreach line [split $text \n] {
  if {[regexp {^Layer\s+Resource} $line]} { set table 1 }
  if {$table} { puts $report $line }
  if {$table && [regexp {^Total} $line]} { set table 0 }
}

set routed 0
set unrouted {}
foreach macro $turned {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getGuides]]} { incr routed } else { lappend unrouted [$net getName] }
  }
}
puts $report [format "%d nets on the turned macros routed globally, %d not %s" $routed \
  [llength $unrouted] [lrange $unrouted 0 7]]
close $report
puts [exec cat $out/trial_route.rpt]

if {$no_access || [llength $unrouted]} {
  utl::error FLW 40 "turned macros: $no_access pins without access, [llength $unrouted] nets unrouted"
}
