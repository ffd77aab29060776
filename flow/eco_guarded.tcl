# ============================================================================
# eco_guarded.tcl : the ECO round of eco.tcl, kept going past a resizer error
# ============================================================================

# Rebuffering a routed net builds its new tree from the net's routes, and
# stops the whole stage with RSZ-0074 where those reach only some of its pins
# (net246, the event_valid fanout into the FIFO, reached 1 of 8 in capture).
# Here a repair that stops with an error keeps the changes that it made
# before, says so, and the round goes on to legalise and route them. A setup
# repair that stops is run once more with sizing moves alone, which leave
# every net's topology as routed.
foreach command {repair_design repair_timing} {
  rename $command eco_unguarded_$command
  proc $command {args} [format {
    if {[catch {eco_unguarded_%1$s {*}$args} message]} {
      utl::warn FLW 67 "%1$s stopped, its changes so far stand: $message"
      if {"%1$s" eq "repair_timing" && "-setup" in $args} {
        set sizing [concat $args -skip_buffering -skip_buffer_removal -skip_gate_cloning]
        if {[catch {eco_unguarded_repair_timing {*}$sizing} message]} {
          utl::warn FLW 72 "sizing-only setup repair stopped too: $message"
        }
      }
    }
  } $command]
}
source flow/eco.tcl
