# ============================================================================
# clock_pins.tcl : tree buffers beside the partitions' clk pins
# ============================================================================

source eco/util.tcl
source flow/latency.tcl
read_start
set_thread_count $route_threads
read_constraints func
set_propagated_clock [all_clocks]
set_layers
global_route -start_incremental
read_start_parasitics
sta::worst_slack_cmd max
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set pin_buffer  sg13g2_buf_8
set pin_reach   40.0

# A new buffer takes its clock from the net ahead of the pin's old driver
# (1) or from the old driver (0). The north-west partition hangs from a leaf
# buffer of the centre, and its new buffer takes that buffer's input net, as
# a trial of both on the release 1.0 database chose. The north-east
# partition's buffer is driven by its old leaf buffer: taking the leaf's input
# net instead brought its pin to 1.503 ns at the slow corner in the own clock
# check, 0.314 ns ahead of the top's registers less the partition's view (at
# most 0.30 ns). The south partitions' balance buffers stay and drive the new
# ones.
set pin_taps {u_quadrant_nw 1 u_quadrant_ne 0 u_quadrant_sw 0 u_quadrant_se 0}

proc report_pins {label} {
  foreach name $::partition_names {
    set pin [get_pins $name/clk]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    set latency [clock_pin_latency $pin]
    if {![dict exists $latency {clk slow}]} { utl::error FLW 98 "$name/clk has no latency of clk: [dict keys $latency]" }
    utl::info FLW 92 [format "%s: %s/clk driven by %s, slew %.3f ns slow, latency %.3f ns slow, %.3f fast" \
      $label $name [get_full_name $driver] \
      [get_property $pin slew_max] \
      [dict get $latency {clk slow}] [dict get $latency {clk fast}]]
  }
}
report_pins before

# ----------------------------------------------------------------------------
# Buffer sites
# ----------------------------------------------------------------------------
# Each buffer goes in the row nearest the pin, at the first run of sites
# outside the partition that holds only fill, and that fill is taken out.
set master [[ord::get_db] findMaster $pin_buffer]
set width  [$master getWidth]
set reach  [dbu $pin_reach]
set rows   [$block getRows]

proc fill_cell {inst} { return [string match sg13g2_fill_* [[$inst getMaster] getName]] }

proc free_site {iterm side} {
  lassign [iterm_center $iterm] x y
  set partition [[$iterm getInst] getBBox]
  set near {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "UNPLACED"} continue
    set bbox [$inst getBBox]
    if {abs([$bbox xMin] - $x) > 2 * $::reach || abs([$bbox yMin] - $y) > 2 * $::reach} continue
    lappend near $inst
  }
  set candidates {}
  foreach row $::rows {
    set box [$row getBBox]
    if {abs([$box yMin] + [$box dy] / 2 - $y) > $::reach} continue
    set site_width [[$row getSite] getWidth]
    for {set step 0} {$step * $site_width <= $::reach} {incr step} {
      if {$side eq "east"} {
        set left [expr {[$partition xMax] + $step * $site_width}]
      } else {
        set left [expr {[$partition xMin] - $::width - $step * $site_width}]
      }
      set left [expr {[$box xMin] + (($left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$left < [$box xMin] || $left + $::width > [$box xMax]} continue
      lappend candidates [list [expr {abs($left - $x) + abs([$box yMin] - $y)}] $left [$box yMin] [$row getOrient]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance left bottom orient
    set right [expr {$left + $::width}]
    set top   [expr {$bottom + [$::master getHeight]}]
    set fills {}
    set blocked 0
    foreach inst $near {
      set bbox [$inst getBBox]
      if {[$bbox xMax] <= $left || [$bbox xMin] >= $right || [$bbox yMax] <= $bottom || [$bbox yMin] >= $top} continue
      if {[fill_cell $inst]} { lappend fills $inst } else { set blocked 1; break }
    }
    if {!$blocked} { return [list $left $bottom $orient $fills] }
  }
  utl::error FLW 93 "no free site within $::pin_reach um of [[$iterm getInst] getName]/clk"
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 99 "[$net getName] has no driver"
}

proc pin_driver {name} {
  return [driver_of [[[$::block findInst $name] findITerm clk] getNet]]
}

set touched {}
set removed_fill {}
set removed_cells {}
foreach name $partition_names {
  set net [[[$block findInst $name] findITerm clk] getNet]
  dict set touched [$net getName] 1
  set buffer eco1_clk_[lindex [split $name _] end]
  insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins $name/clk] \
    -buffer_name $buffer -net_name ${buffer}_net
  dict set touched [[[[$block findInst $name] findITerm clk] getNet] getName] 1

  # A driver left with no load goes.
  if {![dict get $pin_taps $name]} continue
  set input [[pin_driver $name] findITerm A]
  set old [driver_of $net]
  set upstream [[$old findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  dict set touched [$upstream getName] 1
  if {[llength [$net getITerms]] == 1} {
    lappend removed_cells [$old getName]
    dict unset touched [$net getName]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
  }
}
utl::info FLW 100 "drivers taken out: [join $removed_cells { }]"



# Fill goes once every buffer is in, since taking out cells upsets the
# estimator's state (EST-0104).
foreach name $partition_names {
  set inst   [$block findInst $name]
  set iterm  [$inst findITerm clk]
  set buffer [pin_driver $name]
  $buffer setPlacementStatus UNPLACED
  lassign [iterm_center $iterm] x y
  set side [expr {abs($x - [[$inst getBBox] xMax]) < abs($x - [[$inst getBBox] xMin]) ? "east" : "west"}]
  lassign [free_site $iterm $side] left bottom orient fills
  foreach fill $fills {
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  $buffer setOrient $orient
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  utl::info FLW 94 [format "%s at (%.2f, %.2f) um, %.1f um from %s/clk, %d fill cells out" [$buffer getName] \
    [micron $left] [micron $bottom] [micron [expr {abs($left - $x) + abs($bottom - $y)}]] $name [llength $fills]]
}
utl::info FLW 95 "fill taken out: [join $removed_fill { }]"
check_placement -verbose

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
filler_placement $fill_cells
reroute_nets [dict keys $touched]
write_db $out/eco.odb

# Slew and latency as rerouted, on extracted wires with sign-off's
# capacitance scale by corner, as flow/extract.tcl writes them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $out/eco_pins.spef
write_spef $spef
set handle [open $spef]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    utl::error FLW 101 "$spef has no capacitance unit of 1 PF to scale"
  }
  set handle [open $spef w]
  puts -nonewline $handle $scaled
  close $handle
  read_spef -corner $corner $spef
}
file delete $spef
sta::worst_slack_cmd max
report_pins after
