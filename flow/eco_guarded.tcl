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

# ----------------------------------------------------------------------------
# Clock round
# ----------------------------------------------------------------------------
# The tree balanced rclk against clk, and the output gate's registers against
# the rest, on estimated wires. Extracted, rclk came 0.32 ns late and the
# feature registers 0.29 ns early at the slow corner (routed at 77e718a),
# which broke the clock-tree budget between the two clocks and, at the chip
# level, the feature outputs' hold. Ahead of the timing rounds, buffers leave
# rclk's balance chain at the pin, and join the gates named in
# eco_delayed_gates, while each step brings the registers closer to the mean
# of clk's registers at the slow corner.
#
# The gates named here drive registers that drive output ports straight. The
# chip times those ports against the mean clock arrival over both levels, so
# registers clocked early lose output hold there.
set eco_delayed_gates {u_window.output_clk}

proc mean_latency {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set found 0
    dict for {key value} [clock_pin_latency $pin] {
      if {[lindex $key 1] eq $corner} {
        set sum [expr {$sum + $value}]
        set found 1
      }
    }
    if {!$found} { utl::error FLW 80 "[get_full_name $pin] has no clock arrival at the $corner corner" }
  }
  return [expr {$sum / [llength $pins]}]
}

# Registers that the mode leaves unclocked (held clock gates) are left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {![dict size [clock_pin_latency $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

# Clock pins below a net, through its buffers
proc sinks_below {name} {
  set pins {}
  set nets [list [get_nets $name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc latency_table {label groups} {
  foreach {name pins} $groups {
    utl::info FLW 81 [format "%s: %-24s %4d pins, slow %.3f ns, fast %.3f ns" $label $name [llength $pins] \
      [mean_latency $pins slow] [mean_latency $pins fast]]
  }
}

proc clock_round {} {
  set source $::env(FLOW_FROM)
  set target $::env(FLOW_TO)
  read_routed_checkpoint $source
  set_thread_count $::route_threads
  read_constraints func
  set_propagated_clock [all_clocks]
  set_layers
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $::repair_corners { read_spef -corner $corner $::out/${source}_$corner.spef }
  sta::worst_slack_cmd max
  set block [ord::get_db_block]

  # Latencies as routed
  set clk_pins  [register_clock_pins clk]
  set rclk_pins [register_clock_pins rclk]
  set groups [list clk $clk_pins rclk $rclk_pins]
  foreach name $::eco_delayed_gates {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 82 "no clock net $name" }
    set pins [sinks_below $name]
    if {![llength $pins]} { utl::error FLW 83 "$name drives no clock pin" }
    lappend groups $name $pins
  }
  latency_table before $groups
  set reference [mean_latency $clk_pins slow]

  # rclk's balance chain, from the pin
  set chain {}
  set net [[$block findBTerm rclk] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match balance_rclk* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  if {[llength $chain] < 2} { utl::error FLW 84 "rclk has [llength $chain] balance buffers at its pin" }
  set steps {}
  foreach inst [lrange $chain 0 end-1] next [lrange $chain 1 end] {
    set from [get_pins [$inst getName]/A]
    set to   [get_pins [$next getName]/A]
    lappend steps [expr {[mean_latency $to slow] - [mean_latency $from slow]}]
  }
  set step [tcl::mathfunc::min {*}$steps]
  utl::info FLW 85 [format "%d balance buffers on rclk, %.3f to %.3f ns each at the slow corner" \
    [llength $chain] $step [tcl::mathfunc::max {*}$steps]]

  # Buffers out of the chain
  set gap [expr {[mean_latency $rclk_pins slow] - $reference}]
  set removed 0
  while {$removed < [llength $steps] && abs($gap - [lindex $steps $removed]) < abs($gap)} {
    set gap [expr {$gap - [lindex $steps $removed]}]
    incr removed
  }
  utl::info FLW 86 [format "rclk: %d balance buffers out, %.3f ns from clk expected" $removed $gap]
  set touched {}

  # Buffers at the gates, each about one chain step
  set count 0
  foreach {name pins} [lrange $groups 4 end] {
    set gap [expr {[mean_latency $pins slow] - $reference}]
    set added 0
    while {abs($gap + $step) < abs($gap)} {
      set gap [expr {$gap + $step}]
      incr added
    }
    utl::info FLW 87 [format "%s: %d buffers at the gate, %.3f ns from clk expected" $name $added $gap]
    for {set index 0} {$index < $added} {incr index} {
      set before [lmap inst [$block getInsts] { $inst getName }]
      insert_buffer -buffer_cell $::balance_buffer -net $name -buffer_name eco_delay_$count
      incr count
      foreach inst [$block getInsts] {
        if {[$inst getName] ni $before} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
          }
        }
      }
    }
  }

  # Balance buffers out, by hand, once insert_buffer is done
  foreach inst [lrange $chain 0 $removed-1] {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set touched [$input getName] 1
  }

  # Legalise the new buffers alone
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_delay_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_connect
  detailed_placement {*}[expr {[llength $::displacement] ? [list -max_displacement $::displacement] : {}}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  # Reroute
  hold_port_nets 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 88 "[dict size $touched] clock nets rerouted"
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  detailed_route -output_drc $::out/${target}_drc.rpt -verbose 1 -droute_end_iter $::route_iterations
  check_antennas -report_file $::out/${target}_antenna.rpt
  check_supplies
  hold_port_nets 1
  write_db $::out/$target.odb

  # Latencies as rerouted, on extracted wires with sign-off's capacitance
  # scale by corner, as flow/extract.tcl writes them for the next round
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  set spef $::out/${target}_clock.spef
  write_spef $spef
  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 89 "$spef has no capacitance unit of 1 PF to scale"
    }
    set handle [open $spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $spef
  }
  file delete $spef
  sta::worst_slack_cmd max
  latency_table after $groups
}

if {$::env(FLOW_MODE) eq "clock"} {
  source flow/util.tcl
  source flow/port_nets.tcl
  source flow/latency.tcl
  clock_round
  exit
}

source flow/eco.tcl
