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

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# Latency balancing in the tree builder can leave a delay buffer on more clock
# pins than the kit's fanout of 8 (delaybuf_5_tck drove 15 of the tck tree's
# 16 buffers). Ahead of the functional round's electrical repair, each such
# net's pins are split into groups of at most 8, each behind a buffer at its
# centre, and the net loses its wires.
proc split_clock_fanout {} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_split_buffer]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [concat [iterm_center $iterm] [list $iterm]] }
    }
    if {[llength $loads] > $::cts_cluster_size} { lappend wide [list $net $loads] }
  }
  set count 0
  foreach item $wide {
    lassign $item net loads
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set groups [split_groups $loads $::cts_cluster_size]
    foreach group $groups {
      drive_group $net $master clkbuf_eco_$count $group
      incr count
    }
    utl::info FLW 78 "[$net getName]: [llength $loads] clock pins split over [llength $groups] buffers"
  }
}

# The split changes the netlist under the parasitics read from the SPEF, so
# they are set up again as the round set them (EST-0104 otherwise).
rename repair_design eco_guarded_repair_design
proc repair_design {args} {
  split_clock_fanout
  estimate_parasitics -placement
  foreach corner $::repair_corners { read_spef -corner $corner $::out/${::source}_$corner.spef }
  eco_guarded_repair_design {*}$args
}

source flow/eco.tcl
