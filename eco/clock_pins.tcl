# ============================================================================
# clock_pins.tcl : tree buffers beside the partitions' clk pins
# ============================================================================

source eco/util.tcl
source flow/latency.tcl
read_start
set_thread_count $route_threads
read_constraints func
set_layers
global_route -start_incremental
read_start_parasitics
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set pin_buffer  sg13g2_buf_8
set pin_reach   40.0

proc report_pins {label} {
  foreach name $::partition_names {
    set pin [get_pins $name/clk]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    set latency [clock_pin_latency $pin]
    utl::info FLW 92 [format "%s: %s/clk driven by %s, slew %.3f ns slow, latency %.3f ns slow, %.3f fast" \
      $label $name [get_full_name $driver] \
      [sta::time_sta_ui [get_property $pin slew_max]] \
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
set touched {}
set removed_fill {}
foreach name $partition_names {
  set inst  [$block findInst $name]
  set iterm [$inst findITerm clk]
  set net   [$iterm getNet]
  lassign [iterm_center $iterm] x y
  set side  [expr {abs($x - [[$inst getBBox] xMax]) < abs($x - [[$inst getBBox] xMin]) ? "east" : "west"}]
  lassign [free_site $iterm $side] left bottom orient fills
  foreach fill $fills {
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  set suffix [lindex [split $name _] end]
  set buffer eco1_clk_$suffix
  dict set touched [$net getName] 1
  insert_buffer -buffer_cell $pin_buffer -load_pins [get_pins $name/clk] \
    -buffer_name $buffer -net_name ${buffer}_net
  set new [$block findInst $buffer]
  $new setOrient $orient
  $new setLocation $left $bottom
  $new setPlacementStatus FIRM
  dict set touched ${buffer}_net 1
  utl::info FLW 94 [format "%s at (%.2f, %.2f) um, %.1f um from %s/clk, %d fill cells out" $buffer \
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

# Slew and latency as rerouted, on extracted wires with the placement
# estimate's capacitance, unscaled by corner
estimate_parasitics -placement
extract_routed
report_pins after
