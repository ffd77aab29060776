# ============================================================================
# eco_guarded.tcl : the ECO round of eco.tcl, kept going past a resizer error
# ============================================================================

# At the top, the capture round's setup repair stopped with RSZ-0074 (no tree
# from the global routes of a net that global route had taken round a
# partition), which ended the whole stage. Here a repair that stops with an
# error keeps the changes that it made before, says so, and the round goes on
# to legalise and route them.
foreach command {repair_design repair_timing} {
  rename $command eco_unguarded_$command
  proc $command {args} [format {
    if {[catch {eco_unguarded_%1$s {*}$args} message]} {
      utl::warn FLW 67 "%1$s stopped, its changes so far stand: $message"
    }
  } $command]
}
source flow/eco.tcl
